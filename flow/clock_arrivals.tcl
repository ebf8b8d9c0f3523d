# Clock arrivals of the final layout on the sign-off's parasitics

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set results $::env(RESULTS_DIR)
set spef_dir $::env(ARRIVAL_SPEF_DIR)

# Read the final layout at both corners
define_corners ss ff
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $results/final.odb

# Read each corner's parasitics into its own corner
# One file read for both corners left the fast corner's figures a few ps off.
foreach {corner file} {ss SS.spef ff FF.spef} {
  if {![file exists $spef_dir/$file]} {
    error "clock arrivals: no parasitics in $spef_dir/$file"
  }
  read_spef -corner $corner $spef_dir/$file
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write each sink's arrival for the region table
write_clock_arrivals $::env(ARRIVAL_REPORT)
