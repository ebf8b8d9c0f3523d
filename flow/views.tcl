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

# Extract and write the parasitics, then time with them
# The timer does not see an extraction until its SPEF is read back, and a
# model written before that has no wire delay in it.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design_name}_$corner.spef
read_spef $views/${design_name}_$corner.spef

# Write the timing model
write_timing_model $views/${design_name}_$corner.lib
puts "views: wrote ${design_name}_$corner.spef and ${design_name}_$corner.lib"

# Write the abstract, netlist and functional constraints once
# Fillers and taps have no Liberty view and no function, so the netlist
# leaves them to the DEF and GDS.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  write_verilog -remove_cells [concat $filler_cells $tap_cell] $views/$design_name.v
  write_sdc $views/${design_name}_func.sdc
  puts "views: wrote $design_name.lef, $design_name.v and ${design_name}_func.sdc"

  # Write the shift-mode constraints
  # The first mode named takes the place of the functional one and drops its
  # constraints, so the shift file holds none of them.
  set_mode shift
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $views/${design_name}_shift.sdc
  puts "views: wrote ${design_name}_shift.sdc"
}
