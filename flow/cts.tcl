# Clock trunk, regional gates and trees

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the stitched placement at both corners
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
read_db $results/5_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give an instance's box in microns
proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 50 "no instance $name"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Find the landmarks of the floorplan
# The channel of quadrant q runs between its west column (slots 0 and 1) and
# its east column (slots 2 and 3). The gap between the south and north rows
# of quadrants is where the channels open, and where the trunk runs east.
# Taps sit on the west side of each mouth, where the trunk arrives.
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {double([$port_box yMax]) / $dbu}]
foreach quadrant {0 1 2 3} {
  set west_x [lindex [box_of u_quadrant_$quadrant.u_ram_0.u_macro] 2]
  set channel_x($quadrant) [expr {$west_x + $channel_side}]
}
set south_top [lindex [box_of u_quadrant_0.u_ram_1.u_macro] 3]
set north_bottom [lindex [box_of u_quadrant_2.u_ram_0.u_macro] 1]
set gap_y [expr {($south_top + $north_bottom) / 2}]
set directory_east [lindex [box_of u_directory.u_tag_2.u_macro] 2]
set fifo_west [lindex [box_of u_fifo_0.u_macro] 0]
set fifo_east [lindex [box_of u_fifo_3.u_macro] 2]
set fifo_top [lindex [box_of u_fifo_0.u_macro] 3]
set fifo_x [expr {($fifo_west + $fifo_east) / 2}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
puts [format "cts: port at %.1f um, mid gap at %.1f um, channels at %.1f and %.1f um" \
  $port_x $gap_y $channel_x(0) $channel_x(1)]

# Plan the trunk
# Each node is a buffer whose output net is a trunk segment. The trunk runs
# from the corner past the FIFO to the directory, then east along the gap to
# the mouths of the channels, with one branch north to ingress and snoop.
set strip_x [expr {$directory_east + 8.0}]
set north_y [expr {$gap_y + 0.6 * ($core_top - $gap_y)}]
set nodes {
  root       {port}
  south      {root}
  centre     {south}
  north      {centre}
  mouth_west {centre}
  mouth_east {mouth_west}
}
set node_at(root) [list $port_x [expr {$port_y + 3.0}]]
set node_at(south) [list $fifo_x [expr {$fifo_top + 6.0}]]
set node_at(centre) [list $strip_x $gap_y]
set node_at(north) [list $strip_x $north_y]
set node_at(mouth_west) [list $channel_x(0) $gap_y]
set node_at(mouth_east) [list $channel_x(1) $gap_y]

# Place the gates at their taps
# Each quadrant gate sits at its channel's mouth on the gap, the scanner gate
# beside the directory and the egress gate above the FIFO.
set gate_at(u_gate_quadrant_0) [list mouth_west $channel_x(0) [expr {$gap_y - $gate_offset}]]
set gate_at(u_gate_quadrant_2) [list mouth_west $channel_x(2) [expr {$gap_y + $gate_offset}]]
set gate_at(u_gate_quadrant_1) [list mouth_east $channel_x(1) [expr {$gap_y - $gate_offset}]]
set gate_at(u_gate_quadrant_3) [list mouth_east $channel_x(3) [expr {$gap_y + $gate_offset}]]
set gate_at(u_gate_scan) [list centre [expr {$directory_east + 4.0}] [expr {$gap_y + 3.0}]]
set gate_at(u_gate_egress) [list south $fifo_x [expr {$fifo_top + 3.0}]]

# Take every sink off the clock port
set core_net [[$block findBTerm clk_core] getNet]
set ungated {}
set gate_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend ungated $iterm
  }
}
if {[llength $gate_pins] != 6} {
  utl::error FLW 51 "clk_core reaches [llength $gate_pins] clock gates, not 6"
}
foreach iterm [concat $ungated $gate_pins] {
  $iterm disconnect
}

# Place a new cell where the plan puts it
proc place_cell {master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Build the trunk buffers, parents first
set trunk_nets {}
foreach {name parent} $nodes {
  lassign $node_at($name) x y
  set master [expr {$name eq "root" ? $trunk_root_buffer : $trunk_buffer}]
  set inst [place_cell $master clock_trunk_$name $x $y]
  [$inst findITerm A] connect [expr {$parent eq "port" ? $core_net : $node_net($parent)}]
  set net [odb::dbNet_create $block clock_trunk_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set node_net($name) $net
  lappend trunk_nets $net
}

# Hang each ungated sink on the nearest tap
foreach {name parent} $nodes {
  set taken($name) {}
}
foreach iterm $ungated {
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set best ""
  set best_distance Inf
  foreach {name parent} $nodes {
    if {$name eq "root"} continue
    lassign $node_at($name) node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lappend taken($best) $iterm
}
set tap_nets {}
set tap_cells {}
foreach {name parent} $nodes {
  if {[llength $taken($name)] == 0} continue
  lassign $node_at($name) x y
  set inst [place_cell $tap_buffer clock_tap_$name [expr {$x + 2.0}] $y]
  [$inst findITerm A] connect $node_net($name)
  set net [odb::dbNet_create $block clock_tap_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $taken($name) {
    $iterm connect $net
  }
  lappend tap_nets $net
  lappend tap_cells $inst
  puts "cts: tap $name drives [llength $taken($name)] ungated sinks"
}

# Move the gates to their taps
set gated_nets {}
set gate_master [$db findMaster $gate_cell]
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  regexp {^(u_gate_[a-z_0-9]+)\.} [$inst getName] -> gate
  lassign $gate_at($gate) node x y
  $inst swapMaster $gate_master
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect $node_net($node)
  lappend gated_nets [[$inst findITerm GCLK] getNet]
  lappend tap_cells $inst
  puts "cts: $gate at tap $node, [llength [[[$inst findITerm GCLK] getNet] getITerms]] pins behind it"
}

# Legalize the trunk, taps and gates
detailed_placement
check_placement

# Route the trunk wide on the top signal layers
# The kit's width table on M6 and M7 has no double width. The next legal
# step above the minimum of 0.032 um is 0.16 um, with the wide-metal spacing.
create_ndr -name clock_trunk -width [list M6 $trunk_width M7 $trunk_width] \
  -spacing [list M6 $trunk_spacing M7 $trunk_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
run_hook trunk_layers

# Build the trees below the taps and the other two clocks
set tree_nets {}
foreach net [concat $tap_nets $gated_nets] {
  lappend tree_nets [$net getName]
}
foreach port {clk_cfg clk_media} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
estimate_parasitics -placement

# Find the sinks below a net, through the tree's buffers
proc sinks_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Measure the mean late arrival of the sinks behind each tap at SS
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set value [clock_arrival [get_pins [string map {\\ {}} $pin]] ss]
    if {$value ne ""} {
      set total [expr {$total + [lindex $value 2]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Put buffers in front of one pin to delay its clock
proc pad_pin {iterm count prefix} {
  global pad_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_buffer]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set name "${prefix}_[incr ::pad_count]"
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation [expr {$x - 1000 * ($step + 1)}] $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
}
set ::pad_count 0

# Balance the taps against the latest one
# Each tap's mean arrival is raised toward the latest tap's by buffers in
# front of its tap buffer or gate, since the tree builder balances each tap's
# tree only within itself. Each round adds what half a buffer short of the
# gap allows, so that no tap overtakes the latest.
foreach cell $tap_cells {
  set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
  set below([$cell getName]) [sinks_below [[$cell findITerm $output] getNet]]
}
foreach port {clk_cfg clk_media} {
  set below($port) [sinks_below [[$block findBTerm $port] getNet]]
}
for {set round 1} {$round <= 5} {incr round} {
  set latest 0.0
  foreach cell $tap_cells {
    set mean([$cell getName]) [mean_arrival $below([$cell getName])]
    set latest [expr {max($latest, $mean([$cell getName]))}]
  }
  set core_mean 0.0
  set core_count 0
  foreach cell $tap_cells {
    set count [llength $below([$cell getName])]
    set core_mean [expr {$core_mean + $mean([$cell getName]) * $count}]
    incr core_count $count
  }
  set core_mean [expr {$core_mean / $core_count}]
  set padded 0
  foreach cell $tap_cells {
    set name [$cell getName]
    set short [expr {$latest - $mean($name)}]
    puts [format "cts: round %d, %s mean arrival %.1f ps, %.1f ps before the latest" $round $name $mean($name) $short]
    set count [expr {int(floor(($short - $clock_pad_step / 2.0) / $clock_pad_step))}]
    if {$count > 0} {
      set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      pad_pin [$cell findITerm $input] $count clock_pad
      incr padded $count
    }
  }
  # Bring the other two clocks to the mean of clk_core
  # clk_cfg is timed with clk_core. In shift mode one clock drives all three
  # pins, so the crossings between clk_media and clk_core are timed too.
  # These trees may end up to half a buffer past the mean, which stays far
  # below the latest tap.
  foreach port {clk_cfg clk_media} {
    set port_mean [mean_arrival $below($port)]
    set short [expr {$core_mean - $port_mean}]
    puts [format "cts: round %d, %s mean arrival %.1f ps, clk_core mean %.1f ps" $round $port $port_mean $core_mean]
    set count [expr {int(round($short / $clock_pad_step))}]
    if {$count > 0} {
      foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          pad_pin $iterm $count clock_pad_$port
        }
      }
      incr padded $count
    }
  }
  if {$padded == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# Keep the trunk as built
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach {name parent} $nodes {
  set_dont_touch [get_cells clock_trunk_$name]
}

# Time the tree with propagated clocks and the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load, then setup, then hold at both corners
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew -scene ss
report_clock_skew -scene ff
write_clock_arrivals $reports/6_cts_arrivals.txt
write_slacks cts $reports/6_cts_slack.rpt
report_checks -path_delay max -scene ss -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/6_cts_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/6_cts_paths.rpt
report_design_area

# Save the tree
write_db $results/6_cts.odb
write_def $results/6_cts.def
write_verilog $results/6_cts.v
