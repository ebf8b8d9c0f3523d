# Scan shift hold by ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the routed design at both corners in shift mode
# The earlier stages repair hold in the functional mode alone, where the
# media crossings are bounded by maximum delays. In shift mode one clock
# drives all three pins, and the synchronizers' first stages get hold checks
# that only this stage repairs.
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
read_db $results/7_route.odb

# Time the routed wires
# The timer sees the extraction only once its SPEF is read back, and the
# constraints follow the wires so that the port budgets count from the mean
# clock arrival of the routed tree.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/8_eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/8_eco_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
write_slacks "eco before, shift" $reports/8_eco_before_slack.rpt

# Note the cells that are there before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set old([$inst getName]) 1
}

# Keep the repair off the functional paths that the routing stage listed
set guard_file $results/7_route_setup_guard.txt
if {![file exists $guard_file]} {
  utl::error FLW 120 "no list of guarded nets in $guard_file"
}
set guard [open $guard_file]
set guarded {}
foreach line [split [string trim [read $guard]] \n] {
  set kind [lindex [split $line] 0]
  set name [string range $line [string length "$kind "] end]
  switch $kind {
    net { set object [get_nets -quiet $name] }
    cell { set object [get_cells -quiet $name] }
    default { utl::error FLW 122 "unknown line in $guard_file: $line" }
  }
  if {$object eq ""} {
    utl::error FLW 121 "guarded $kind $name is not in the routed design"
  }
  lappend guarded $object
}
close $guard
set_dont_touch $guarded
puts "eco: [llength $guarded] nets and cells of functional paths guarded"

# Repair hold with the routed wires, then legalize only the new cells
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $guarded
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists old([$inst getName])]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] hold buffers added in shift mode"

# Take the wires off every net that a new cell touches, and route them again
set touched 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets unrouted"
global_route -end_incremental
detailed_route -output_drc $reports/8_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
run_hook finish_route
puts "eco: $violations violations after detailed routing"

# Fill again and check the wiring
filler_placement $filler_cells
check_placement
global_connect
run_hook check_wiring
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $results/8_eco.odb
write_def $results/8_eco.def

# Time shift mode again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/8_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/8_eco.spef
}
write_slacks "eco after, shift" $reports/8_eco_slack.rpt
report_checks -path_delay min -scene ff -group_path_count 3 -digits 1 > $reports/8_eco_shift_hold.rpt
puts "eco: $violations router violations, $wiring_faults wiring faults"
