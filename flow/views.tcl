# Hand-off views of one corner

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

# Read the final layout at this corner alone
# With both corners loaded, the fast view takes the slow corner's delays and
# hides hold misses at the top, so each corner has a session of its own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
foreach lib $libs {
  read_liberty $lib
}
read_db $results/final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract and write the parasitics
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design_name}_$corner.spef

# Write the timing model
write_timing_model $views/${design_name}_$corner.lib
puts "views: wrote ${design_name}_$corner.spef and ${design_name}_$corner.lib"

# Write the abstract, constraints and netlist once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  write_sdc $views/$design_name.sdc
  write_verilog $views/$design_name.v
  puts "views: wrote $design_name.lef, $design_name.sdc and $design_name.v"
}
