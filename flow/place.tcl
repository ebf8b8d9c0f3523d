# Global placement

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the power grid
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/3_pdn.odb

# Read the constraints and fail on any that match nothing
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no objects|no matches)} $sdc_messages]
if {$unmatched > 0} {
  utl::error FLW 20 "$unmatched constraints match nothing"
}

# Fail on an unconstrained endpoint
with_output_to_variable setup_gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
puts $setup_gaps
if {[string trim $setup_gaps] ne ""} {
  utl::error FLW 21 "the constraints leave endpoints or clocks open"
}

# Check the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 23 "$name is not fixed"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 24 "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 25 "$name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 26 "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
puts "place: [llength $macros] macros fixed on the grid inside the core, none overlapping"

# Set wire values and layers
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Keep room beside the bank pins for hold buffers
# Every input of these macros needs about five hold buffers once the clock
# tree is built, so the placer may fill a strip along each pin edge only in
# part. The strips start past the halo's taps and end caps, and are removed
# again before legalization, which would count the taps in them as misplaced.
set room {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {double([$box xMax]) / $dbu + $macro_halo + 1.0}]
    set x1 [expr {$x0 + $pin_edge_keepout}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu - $macro_halo - 1.0}]
    set x0 [expr {$x1 - $pin_edge_keepout}]
  }
  lappend room [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_edge_density]
}

# Hold each quadrant's registers and read muxes in its channel
# Left free, the timing-driven placer drew part of a quadrant's snoop and
# eviction read registers west toward the global read mux, which made the
# quadrant's clock tree deep and late. With only the read registers held,
# the write stages went west instead, so every register behind the
# quadrant's gate is held, and the cycle after the read registers carries
# the route to the mux. The placer keeps other cells out of a region, so
# the logic that starts and ends in the quadrant is held too.
set held_regions {}
foreach quadrant {0 1 2 3} {
  set gate_clock [get_pins -of_objects [get_cells u_gate_quadrant_$quadrant.*] -filter "direction == output"]
  set macros {}
  set registers {}
  foreach sink [get_fanout -from $gate_clock -endpoints_only -only_cells] {
    if {[[[$block findInst [get_full_name $sink]] getMaster] isBlock]} {
      lappend macros $sink
    } else {
      lappend registers $sink
    }
  }

  # Check that the snoop and eviction read registers are among them
  set read_data [get_pins -of_objects $macros -filter "direction == output"]
  set readers [get_fanout -from $read_data -endpoints_only -only_cells]
  set expected [expr {2 * [llength $read_data] / [llength $macros]}]
  set held 0
  foreach reader $readers {
    if {[lsearch -exact $registers $reader] >= 0} {
      incr held
    }
  }
  if {$held != $expected} {
    utl::error FLW 28 "quadrant $quadrant has $held read registers behind its gate, not $expected"
  }

  # Find the logic that both starts and ends in the quadrant
  set outputs [get_pins -of_objects [concat $macros $registers] -filter "direction == output"]
  set downstream {}
  foreach cell [get_fanout -from $outputs -only_cells] {
    dict set downstream [get_full_name $cell] 1
  }
  set members {}
  foreach register $registers {
    dict set members [get_full_name $register] 1
  }
  set logic 0
  foreach cell [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $downstream $name] && ![dict exists $members $name] &&
        ![[[$block findInst $name] getMaster] isBlock]} {
      dict set members $name 1
      incr logic
    }
  }

  # Find the channel between the two macro columns
  set boxes {}
  foreach macro $macros {
    lappend boxes [[$block findInst [get_full_name $macro]] getBBox]
  }
  set middle 0
  foreach box $boxes {
    incr middle [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set middle [expr {$middle / [llength $boxes]}]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set x1 [$die xMax]
  set y0 [$die yMax]
  set y1 [$die yMin]
  foreach box $boxes {
    if {[$box xMax] < $middle} {
      set x0 [expr {max($x0, [$box xMax])}]
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
    }
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {$x0 + $halo}]
  set x1 [expr {$x1 - $halo}]

  # Hold the cells in a region over the channel
  set region [odb::dbRegion_create $block quadrant_$quadrant]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach name [dict keys $members] {
    $region addInst [$block findInst $name]
  }
  lappend held_regions $region
  puts [format "place: quadrant %d holds %d registers (%d read registers) and %d logic cells in x %.1f to %.1f um, y %.1f to %.1f um" \
    $quadrant [llength $registers] $held $logic [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Place, timed at the slow corner
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $room {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# Buffer every port, so that no port meets logic directly
buffer_ports

repair_design
detailed_placement
check_placement

# Release the quadrant regions
# The tree builder's buffers and the later repairs need the channels too,
# and the legalizer would push them out of a region.
foreach region $held_regions {
  odb::dbRegion_destroy $region
}

# Add the spare-cell islands of a grade that has them
if {[info exists spare_islands_script]} {
  source $spare_islands_script
}

# Join new cells to the supplies and check the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
if {$open_supplies > 0} {
  utl::error FLW 22 "$open_supplies supply pins are unconnected"
}

# Report timing at the slow corner
set summary [open $reports/4_place_timing.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    utl::error FLW 27 "no timed path on $name"
  }
  set slack [get_property [lindex $worst 0] slack]
  set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
  puts [format "place: %s worst setup slack %.1f ps at %s" $name $slack $endpoint]
  puts $summary [format "worst setup slack %s %.1f ps" $name $slack]
}
puts $summary [format "total negative slack %.1f ps" [total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/4_place_paths.rpt
report_design_area

# Save the placement
write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog $results/4_place.v

# Estimate congestion
# The clock nets are left out, since the tree builder replaces them.
global_route -congestion_report_file $reports/4_place_congestion.rpt -allow_congestion \
  -skip_large_fanout_nets 1000 -verbose
