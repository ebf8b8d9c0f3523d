# Metal-only trial on the spare-cell layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the routed design at both corners in functional mode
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
read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the start on the router's extraction
# The constraints are read once the wires are in, because the port budgets
# count from the mean clock arrival of the routed tree.
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $reports/start.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/start.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
write_slacks "metal start" $reports/start_slack.rpt

# Count the drivers whose nets have no parasitics, or only some
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 130 "cannot read the parasitic annotation: $text"
  }
  return [list $bare $partial]
}
set start_bare [unannotated_drivers]

# Find the worst setup slack at SS and hold slack at FF through a pin
proc pin_slacks {pin} {
  set slacks {}
  foreach {delay corner} {max ss min ff} {
    set paths [find_timing_paths -through $pin -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      return ""
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  return $slacks
}

# Find the timer's pin of a database pin
proc sta_pin {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 131 "the timer has no pin $name"
  }
  return $pin
}

# Record each cell's master, place and status, and each signal net's pins
proc layout_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Record each routed net's wire
proc wire_state {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    dict set wires [$net getName] [list [$wire getLength] [$wire count]]
  }
  return $wires
}
set start [layout_state $block]
set start_wires [wire_state $block]

# Find the islands and their inverter pairs
# A pair is free when both inverters still take their input from the
# island's tie net and drive nothing.
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> number role]} continue
  set box [$inst getBBox]
  dict lappend islands $number [list $role [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centres {}
foreach number [lsort -integer [dict keys $islands]] {
  set free 1
  set low [$block findNet ${spare_prefix}${number}_low]
  foreach role {inv_0 inv_1} {
    set inst [$block findInst ${spare_prefix}${number}_$role]
    if {$inst eq "NULL" || $low eq "NULL" || [[$inst findITerm A] getNet] ne $low || [[$inst findITerm Y] getNet] ne "NULL"} {
      set free 0
    }
  }
  if {!$free} {
    puts "metal: island $number has no free inverter pair"
    continue
  }
  set x 0.0
  set y 0.0
  set cells [dict get $islands $number]
  foreach cell $cells {
    set x [expr {$x + [lindex $cell 1] / [llength $cells]}]
    set y [expr {$y + [lindex $cell 2] / [llength $cells]}]
  }
  lappend centres [list $number $x $y]
}
if {[llength $centres] == 0} {
  utl::error FLW 132 "no island has a free inverter pair"
}
puts "metal: [llength $centres] of [dict size $islands] islands have a free inverter pair"

# List the register outputs near an island
# A net qualifies when a functional flop drives it, no port or scan input is
# on it, it has at most trial_loads loads and the nearest island's centre is
# within trial_reach of the flop. Scan inputs are left out so that the
# chains keep their wiring.
set trial_reach 10.0
set trial_loads 8
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest ""
  set nearest_distance Inf
  foreach centre $centres {
    lassign $centre number cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $number
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > $trial_reach} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
    set loads {}
    set excluded 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {[[$load getMTerm] getName] eq "SI" || [string match ${spare_prefix}* [[$load getInst] getName]]} {
        set excluded 1
      }
      lappend loads $load
    }
    if {$excluded || [llength $loads] == 0 || [llength $loads] > $trial_loads} continue
    lappend candidates [list [format %.3f $nearest_distance] [$net getName] $iterm $nearest [llength $loads]]
  }
}
set candidates [lsort -index 1 $candidates]
set candidates [lsort -real -index 0 $candidates]
puts "metal: [llength $candidates] register outputs within $trial_reach um of a free pair"

# Take the nearest one with slack to spare
# The pair adds two gate delays and a short wire, so the net needs setup
# slack at SS well beyond that. Hold at FF only gains, and the margin keeps
# the trial off paths that the hold repair padded.
set trial_setup 300.0
set trial_hold 50.0
set chosen ""
set refused 0
foreach candidate $candidates {
  lassign $candidate distance name driver number load_count
  set slacks [pin_slacks [sta_pin $driver]]
  if {$slacks eq ""} {
    set reason "no timed path"
  } elseif {[lindex $slacks 0] < $trial_setup} {
    set reason [format "setup %+.1f ps at SS" [lindex $slacks 0]]
  } elseif {[lindex $slacks 1] < $trial_hold} {
    set reason [format "hold %+.1f ps at FF" [lindex $slacks 1]]
  } else {
    set chosen $candidate
    break
  }
  incr refused
  if {$refused <= 10} {
    puts "metal: passed over $name ($distance um from island $number), $reason"
  }
}
if {$chosen eq ""} {
  utl::error FLW 133 "no register output near a free pair has $trial_setup ps of setup at SS and $trial_hold ps of hold at FF"
}
lassign $chosen distance net_name driver number load_count
lassign $slacks setup_before hold_before
set driver_pin [sta_pin $driver]
set driver_name [get_full_name $driver_pin]
puts [format "metal: chose %s (%s, fanout %d), the register output nearest to a free pair (island %d, %s um) with setup %+.1f ps at SS and hold %+.1f ps at FF against %.0f and %.0f ps, after %d nearer outputs" \
  $net_name $driver_name $load_count $number $distance $setup_before $hold_before $trial_setup $trial_hold $refused]

# Keep signals on M2 to M7, under the supply mesh
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Splice the pair between the driver and its loads
# The spares carry dont_touch, which also guards the tie net's pins, so it
# is lifted from the tie net for the disconnection and set again after.
global_route -start_incremental
set net [$block findNet $net_name]
set low [$block findNet ${spare_prefix}${number}_low]
set first [$block findInst ${spare_prefix}${number}_inv_0]
set second [$block findInst ${spare_prefix}${number}_inv_1]
$low setDoNotTouch 0
foreach inst [list $first $second] {
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
}
$low setDoNotTouch 1
set middle [odb::dbNet_create $block ${spare_prefix}${number}_inv_0_out]
set output [odb::dbNet_create $block ${spare_prefix}${number}_inv_1_out]
set loads {}
foreach iterm [$net getITerms] {
  if {$iterm ne $driver} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $output
}
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
set load_pins {}
foreach iterm $loads {
  lappend load_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
puts "metal: [$first getName] and [$second getName] ([[$first getMaster] getName]) spliced after $driver_name, ahead of [join $load_pins {, }]"

# Check the edits
# Nothing may be added, removed, resized or moved, and only the four nets of
# the splice may have other pins.
set after [layout_state $block]
lassign $start cells_before nets_before
lassign $after cells_after nets_after
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict lappend changes added $name
  } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
    dict lappend changes resized $name
  } elseif {$state ne [dict get $cells_before $name]} {
    dict lappend changes moved $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict lappend changes removed $name
  }
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || $pins ne [dict get $nets_before $name]} {
    lappend touched $name
  }
}
dict for {name pins} $nets_before {
  if {![dict exists $nets_after $name]} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
set reconnected {}
foreach name $touched {
  set pins_before [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
  set pins_after [expr {[dict exists $nets_after $name] ? [dict get $nets_after $name] : {}}]
  foreach pin [concat $pins_before $pins_after] {
    if {($pin in $pins_before) != ($pin in $pins_after)} {
      lappend reconnected [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
  }
}
set reconnected [lsort -unique $reconnected]
set spares [lsearch -all -inline $reconnected ${spare_prefix}*]
set counts {}
foreach kind {added removed resized moved} {
  lappend counts "[llength [dict get $changes $kind]] $kind"
}
puts "metal: cells [join $counts {, }], [llength $spares] spares reconnected ([join $spares {, }]),\
  load cells moved to the pair's output: [expr {[llength $reconnected] - [llength $spares]}]"
puts "metal: nets with other pins: [join $touched {, }]"
foreach kind {added removed resized moved} {
  if {[llength [dict get $changes $kind]] > 0} {
    utl::error FLW 134 "the edits left cells $kind: [lrange [dict get $changes $kind] 0 9]"
  }
}
set expected [lsort [list $net_name [$low getName] [$middle getName] [$output getName]]]
if {$touched ne $expected} {
  utl::error FLW 135 "the nets with other pins are {$touched}, not {$expected}"
}
if {$spares ne [lsort [list [$first getName] [$second getName]]]} {
  utl::error FLW 142 "the reconnected spares are {$spares}, not the pair of island $number"
}

# Route the touched nets again
set unrouted 0
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "metal: [llength $touched] nets to route again, $unrouted of them had wires"
global_route -end_incremental
detailed_route -output_drc $reports/metal_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
run_hook finish_route
puts "metal: $violations violations after detailed routing"

# Check the wiring and the supplies
check_placement
run_hook check_wiring
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}
puts "metal: $violations router violations, $wiring_faults wiring faults"
if {$violations != 0 || $wiring_faults != 0} {
  utl::error FLW 136 "$violations router violations and $wiring_faults wiring faults are left"
}

# Check that the cells stayed where they were
set cells_routed [lindex [layout_state $block] 0]
set shifted 0
dict for {name state} $cells_before {
  if {![dict exists $cells_routed $name] || [dict get $cells_routed $name] ne $state} {
    incr shifted
  }
}
if {$shifted > 0 || [dict size $cells_routed] != [dict size $cells_before]} {
  utl::error FLW 137 "routing changed $shifted cells of the start"
}

# List the nets with new wires
set rewired {}
dict for {name wire} [wire_state $block] {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
    lappend rewired $name
  }
}
foreach name [dict keys $start_wires] {
  if {[$block findNet $name] eq "NULL" || [[$block findNet $name] getWire] eq "NULL"} {
    lappend rewired $name
  }
}
set rewired [lsort -unique $rewired]
puts "metal: [llength $rewired] nets with new wires: [join [lrange $rewired 0 19] {, }]"

# Write the database, the DEF and the netlist before extraction
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Merge the cell layouts into the GDS as the final stage does
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set lefs [concat [list $tech_lef] $cell_lefs $memory_lefs]
set merge_log [exec klayout -zz -rd tech=$platform_dir/KLayout/asap7.lyt -rd layout_file=$results/final.def \
  -rd lefs=[join $lefs " "] -rd gds=[join $cell_gds " "] -rd allow_empty=$gds_allow_empty \
  -rd out=$results/final.gds -r [file join [file dirname [info script]] .. scripts merge_gds.py] 2>@1]
puts $merge_log
puts "metal: wrote $results/final.gds"

# Time the result on a fresh extraction
extract_parasitics -ext_model_file $rules
write_spef $reports/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports/final.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set end_bare [unannotated_drivers]
if {[lindex $end_bare 0] > [lindex $start_bare 0] || [lindex $end_bare 1] > [lindex $start_bare 1]} {
  utl::error FLW 138 "the edits left nets without parasitics: $start_bare before, $end_bare after"
}
write_slacks "metal final" $reports/final_slack.rpt
set slacks [pin_slacks $driver_pin]
if {$slacks eq ""} {
  utl::error FLW 139 "no timed path through $driver_name after the splice"
}
lassign $slacks setup_after hold_after

# Compare the slacks before and after
puts [format "metal: through %s, setup at SS %+.1f -> %+.1f ps, hold at FF %+.1f -> %+.1f ps" \
  $driver_name $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < 0 || $hold_after < 0} {
  utl::error FLW 140 "the path through $net_name fails after the splice"
}
set table {}
foreach file [list $reports/start_slack.rpt $reports/final_slack.rpt] {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock check corner slack
    dict lappend table "$clock $check $corner" $slack
  }
  close $channel
}
set worse 0
dict for {key pair} $table {
  lassign $pair before after
  puts [format "metal: worst %s, %+.1f -> %+.1f ps" $key $before $after]
  if {$after < 0 && $after < $before} {
    set worse 1
  }
}
if {$worse} {
  utl::error FLW 141 "a clock's worst slack fails after the splice"
}
puts "metal: trial done"
