# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the placement
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin
# Walk up through buffers and clock gates. An inverter on the way would
# turn the edge, and none is expected before the tree is built.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 40 "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  return ""
}

# Sort the scan flops by clock domain
# Spare flops stay out of the chains, so that a later fix in the metal
# layers can take them without breaking a chain.
# A synchronizer's first stage (meta, stage) travels with its second stage
# (q, rst) as one unit, first stage ahead, so that no chain ends on it.
set units_of [dict create clk_core {} clk_cfg {} clk_media {}]
set flops 0
set first_stages {}
set second_stage_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
  if {[info exists spare_prefix] && [string match ${spare_prefix}* $name]} continue
  incr flops
  if {[regexp {^(.*u_sync[^.]*)\.meta(.*)$} $name -> prefix rest]} {
    dict set second_stage_of $name "$prefix.q$rest"
    lappend first_stages $name
  } elseif {[regexp {^(.*u_reset_sync[^.]*)\.stage(.*)$} $name -> prefix rest]} {
    dict set second_stage_of $name "$prefix.rst$rest"
    lappend first_stages $name
  }
}
set paired {}
foreach first $first_stages {
  set second [dict get $second_stage_of $first]
  if {[$block findInst $second] eq "NULL"} {
    utl::error FLW 41 "synchronizer stage $first has no second stage $second"
  }
  dict set paired $second 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
  if {[info exists spare_prefix] && [string match ${spare_prefix}* $name]} continue
  if {[dict exists $paired $name]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $units_of $clock]} {
    utl::error FLW 42 "flop $name has no clock port ($clock)"
  }
  set members [list $inst]
  if {[dict exists $second_stage_of $name]} {
    set second [$block findInst [dict get $second_stage_of $name]]
    if {[clock_root [$second findITerm CLK]] ne $clock} {
      utl::error FLW 43 "synchronizer stages of $name sit on different clocks"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  dict lappend units_of $clock [list [expr {$x / $dbu}] [expr {$y / $dbu}] $edge $members]
}
puts "scan stitch: $flops scan flops, [llength $first_stages] synchronizer first stages kept ahead of their second stage"

# Order units along columns, alternately up and down
proc snake_order {units column_width} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $unit]
  }
  # Sort along the column first, since lsort is stable
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut a domain's ordered units into balanced chains
proc cut_chains {ordered count} {
  set total 0
  foreach unit $ordered {
    incr total [llength [lindex $unit 3]]
  }
  set chains {}
  set current {}
  set taken 0
  set index 0
  foreach unit $ordered {
    set size [llength [lindex $unit 3]]
    set goal [expr {round(double($total) * ($index + 1) / $count)}]
    if {$taken + $size > $goal && [llength $current] > 0 && $index < $count - 1} {
      lappend chains $current
      set current {}
      incr index
    }
    lappend current $unit
    incr taken $size
  }
  lappend chains $current
  return $chains
}

proc distance {unit point} {
  return [expr {abs([lindex $unit 0] - [lindex $point 0]) + abs([lindex $unit 1] - [lindex $point 1])}]
}

# Give every chain a falling-edge head near the scan pins
# The scan input reaches the head in half a cycle. A chain whose falling-edge
# flops all lie far out trades its nearest one for a near one of another
# chain that has several, so that lengths stay equal.
proc bring_heads_near {chains origin reach} {
  set count [llength $chains]
  for {set taker 0} {$taker < $count} {incr taker} {
    set nearest -1
    set nearest_distance Inf
    set position 0
    foreach unit [lindex $chains $taker] {
      if {[lindex $unit 2] eq "L" && [llength [lindex $unit 3]] == 1} {
        set d [distance $unit $origin]
        if {$d < $nearest_distance} {
          set nearest $position
          set nearest_distance $d
        }
      }
      incr position
    }
    if {$nearest < 0 || $nearest_distance <= $reach} continue
    set traded 0
    for {set giver 0} {$giver < $count && !$traded} {incr giver} {
      set near {}
      set position 0
      foreach unit [lindex $chains $giver] {
        if {[lindex $unit 2] eq "L" && [llength [lindex $unit 3]] == 1 && [distance $unit $origin] <= $reach} {
          lappend near $position
        }
        incr position
      }
      if {[llength $near] < 2} continue
      set given [lindex $near 0]
      set taker_units [lindex $chains $taker]
      set giver_units [lindex $chains $giver]
      set unit [lindex $giver_units $given]
      lset giver_units $given [lindex $taker_units $nearest]
      lset taker_units $nearest $unit
      lset chains $taker $taker_units
      lset chains $giver $giver_units
      set traded 1
    }
    if {!$traded} {
      puts "scan stitch: chain piece $taker keeps a head [format %.0f $nearest_distance] um from the scan pins"
    }
  }
  return $chains
}

# Order a chain: falling-edge flops first, nearest to the scan pins first
# The rising-edge part follows in snake order, entered from its nearer end.
proc order_chain {chain origin} {
  set falling {}
  set rising {}
  foreach unit $chain {
    if {[lindex $unit 2] eq "L"} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  set point $origin
  set head_part {}
  while {[llength $falling] > 0} {
    set best 0
    set best_distance Inf
    set position 0
    foreach unit $falling {
      set d [distance $unit $point]
      if {$d < $best_distance} {
        set best $position
        set best_distance $d
      }
      incr position
    }
    set unit [lindex $falling $best]
    set falling [lreplace $falling $best $best]
    lappend head_part $unit
    set point $unit
  }
  if {[llength $rising] > 1 && [distance [lindex $rising end] $point] < [distance [lindex $rising 0] $point]} {
    set rising [lreverse $rising]
  }
  set members {}
  foreach unit [concat $head_part $rising] {
    lappend members {*}[lindex $unit 3]
  }
  return $members
}

# Find the middle of the scan pins
set scan_x 0.0
set scan_y 0.0
set scan_pins 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set scan_x [expr {$scan_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set scan_y [expr {$scan_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr scan_pins
}
set scan_origin [list [expr {$scan_x / $scan_pins}] [expr {$scan_y / $scan_pins}]]

set chains {}
foreach {clock count} {clk_core 14 clk_cfg 1 clk_media 1} {
  set ordered [snake_order [dict get $units_of $clock] $scan_column_width]
  set pieces [bring_heads_near [cut_chains $ordered $count] $scan_origin $scan_head_reach]
  foreach piece $pieces {
    lappend chains [list $clock [order_chain $piece $scan_origin]]
  }
}
if {[llength $chains] != 16} {
  utl::error FLW 44 "made [llength $chains] chains, not 16"
}

# Find the driver of a scan output port
proc port_buffer {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Stitch each chain from its scan input to its scan output
# The scan inputs get a buffer beside their pin. The scan outputs already
# have one, tied low in synthesis, which now takes the tail flop's output.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set summary [open $results/scan_chains.txt w]
puts $summary [format "%-5s %-9s %6s  %-60s %-60s %s" chain clock length head tail inversions]
set order_file [open $results/scan_chains_order.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock members
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"

  # Drive the head from the scan input through a buffer
  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_bterm connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set pin_box [$in_bterm getBBox]
  $in_buffer setLocation [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$in_buffer findITerm Y] connect $previous

  # Link each flop's scan input to the output before it
  foreach inst $members {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
    puts $order_file "$index [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  }

  # Drive the scan output from the tail
  set out_buffer [port_buffer $block $out_port]
  if {$out_buffer eq ""} {
    utl::error FLW 45 "$out_port has no driving buffer"
  }
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $previous

  # Every flop drives its next stage from QN, so the chain inverts once per flop.
  set length [llength $members]
  puts $summary [format "%-5d %-9s %6d  %-60s %-60s %d" $index $clock $length \
    [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [[lindex $members end] getName]] $length]
  puts "scan stitch: chain $index on $clock, $length flops, [expr {$length % 2 ? {inverting} : {non-inverting}}]"
  incr index
}
close $summary
close $order_file

# Keep the scan input buffers through timing repair
# Repair removes buffers that time nothing in the functional mode, and a
# scan input would then meet its head flop with no buffer.
for {set index 0} {$index < [llength $chains]} {incr index} {
  [$block findInst "scan_in_buffer_$index"] setDoNotTouch 1
}

# Remove the tie cell that the scan outputs used to share
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Check that no scan input still loops to its own flop
set looped 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}
if {$looped > 0} {
  utl::error FLW 46 "$looped flops still feed their own scan input"
}

# Buffer long scan wires and legalize the new cells
# The scan enable is held by case analysis in the functional constraints,
# where its nets carry no slew. Its tree still needs the kit's slew limits,
# so the case is lifted while the nets are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_connect

# Check the scan enable tree
# Repair builds it from buffers and inverter pairs. Every scan enable and
# clock gate test enable must see scan_en itself, not its complement.
set level_nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set levels 0
set drivers 0
set enables 0
set inverted 0
set widest 0
while {[llength $level_nets] > 0} {
  incr levels
  set next_nets {}
  foreach entry $level_nets {
    lassign $entry net parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        incr drivers
        lappend next_nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
        incr enables
        incr inverted $parity
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level_nets $next_nets
}
puts "scan stitch: scan_en reaches $enables enables through $drivers buffers and inverters in $levels levels, at most $widest loads a net"
if {$inverted > 0} {
  utl::error FLW 47 "$inverted scan enables see the complement of scan_en"
}

# Report timing at the slow corner
report_design_area
set timing [open $reports/5_stitch_timing.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1 -sort_by_slack]
  set slack [get_property [lindex $worst 0] slack]
  puts [format "scan stitch: %s worst setup slack %.1f ps" $name $slack]
  puts $timing [format "worst setup slack %s %.1f ps" $name $slack]
}
close $timing

# Save the stitched placement
write_db $results/5_stitch.odb
write_def $results/5_stitch.def
write_verilog $results/5_stitch.v
