# ECO on the frozen routed design

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the frozen design at both corners in functional mode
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
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Read the parasitics that sign-off timed, where a sign-off run is given
# The timer sees no wires from an extraction until its SPEF is read, and
# without wires the start read -26 ps of hold at SS where sign-off found
# +30 ps on the same path.
set rules $platform_dir/rcx_patterns.rules
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {

  # Check that sign-off read this very layout
  # Its report holds the checksum of the DEF that it read. That DEF must be
  # unchanged on disk, and the start database must write the same DEF.
  set report_file [file join [file dirname $spef_dir] report.json]
  if {![file exists $report_file]} {
    utl::error FLW 110 "no sign-off report $report_file beside the parasitics"
  }
  set report [open $report_file]
  set report_text [read $report]
  close $report
  if {![regexp {"([^"]+\.def)": "([0-9a-f]{64})"} $report_text -> signed_def signed_sum]} {
    utl::error FLW 111 "$report_file names no DEF among its inputs"
  }
  if {![file exists $signed_def] || [lindex [exec sha256sum $signed_def] 0] ne $signed_sum} {
    utl::error FLW 112 "$signed_def is missing or differs from the DEF that sign-off read"
  }
  write_def $results/start.def
  set channels {}
  foreach name [list $results/start.def $signed_def] {
    set channel [open $name]
    while {[gets $channel line] >= 0 && [string match "#*" $line]} {}
    lappend channels $channel $line
  }
  lassign $channels start_in start_line signed_in signed_line
  set same [expr {$start_line eq $signed_line}]
  while {$same} {
    set start_chunk [read $start_in 1048576]
    if {$start_chunk ne [read $signed_in 1048576]} {
      set same 0
    } elseif {$start_chunk eq ""} {
      break
    }
  }
  close $start_in
  close $signed_in
  file delete $results/start.def
  if {!$same} {
    utl::error FLW 113 "the start database differs from $signed_def, so its parasitics are not those of the start"
  }

  # Read each corner's file into its own corner
  foreach {corner file} {ss SS.spef ff FF.spef} {
    if {![file exists $spef_dir/$file]} {
      utl::error FLW 114 "no parasitics $spef_dir/$file"
    }
    read_spef -corner $corner $spef_dir/$file
  }
  puts "eco: timing on sign-off's parasitics in $spef_dir, of $signed_def"
} else {

  # Extract the wires otherwise
  # The router's extraction reads about 10% more capacitance than sign-off's,
  # and its figures stray from sign-off's by up to 16 ps in setup and 6 ps in
  # hold.
  extract_parasitics -ext_model_file $rules
  write_spef $reports/eco_start.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $reports/eco_start.spef
  }
  puts "eco: timing on the router's own extraction, as ECO_SPEF_DIR names no sign-off parasitics"
}

# Read the constraints once the wires are in
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take as they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Report the worst setup and hold of each clock at each corner
proc report_timing_summary {label} {
  foreach corner {ss ff} {
    foreach clock {clk_core clk_cfg clk_media} {
      set figures {}
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -path_group $clock -scene $corner]
        if {[llength $paths] == 0} {
          utl::error FLW 115 "no $check path on $clock at $corner"
        }
        set path [lindex $paths 0]
        lappend figures [format "%s %+.1f ps at %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      puts "eco: $label, $clock at $corner: [join $figures {, }]"
    }
  }
}
report_timing_summary "start"

# Count the drivers whose nets have no parasitics, or only some
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 116 "cannot read the parasitic annotation: $text"
  }
  return [list $bare $partial]
}
set start_bare [unannotated_drivers]
puts "eco: start, [lindex $start_bare 0] drivers without parasitics and [lindex $start_bare 1] with some"

# Record each routed net's wire, to find the wires that the edits change
proc wire_state {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    dict set wires [$net getName] [list [$wire getLength] [$wire count]]
  }
  return $wires
}
set start_wires [wire_state $block]

# Record each cell's master and place, and each signal net's pins
# Fillers are left out, because the stage removes and places them again
# whenever the edits change anything.
foreach master $filler_cells {
  set filler($master) 1
}

proc layout_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists ::filler($master)]} continue
    dict set cells [$inst getName] [concat $master [$inst getLocation] [$inst getOrient]]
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

# Compare two records: cells added, removed, resized or moved, and nets
# whose pins changed
proc layout_changes {before after} {
  lassign $before cells_before nets_before
  lassign $after cells_after nets_after
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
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
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || $pins ne [dict get $nets_before $name]} {
      dict lappend changes nets $name
    }
  }
  return $changes
}

proc report_changes {label changes} {
  set counts {}
  foreach kind {added removed resized moved} {
    lappend counts "[llength [dict get $changes $kind]] $kind"
  }
  puts "eco: $label: cells [join $counts {, }]; [llength [dict get $changes nets]] nets with other pins"
}

set start [layout_state $block]

# Apply the edits with incremental global routing
global_route -start_incremental
puts "eco: edits from $::env(ECO_SCRIPT)"
source $::env(ECO_SCRIPT)
set changes [layout_changes $start [layout_state $block]]
report_changes "after the edits" $changes
set changed 0
dict for {kind names} $changes {
  incr changed [llength $names]
}

# Keep the start database when nothing changed
# Incremental global routing adds its own data to the database, so a
# database written from this session would differ from the start even
# without an edit. Its DEF, netlist and GDS are still written below.
if {$changed == 0} {
  puts "eco: nothing changed, so the start database is kept as it was"
  file copy -force $::env(ECO_START) $results/final.odb
} else {
  # Legalize only the new, resized and moved cells
  remove_fillers
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      set edited($name) 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists edited([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changes [layout_changes $start [layout_state $block]]
  report_changes "after legalization" $changes

  # Take the wires off every net whose pins changed or moved
  foreach name [dict get $changes nets] {
    set reroute($name) 1
  }
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          set reroute([$net getName]) 1
        }
      }
    }
  }
  set unrouted 0
  foreach name [array names reroute] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: [array size reroute] nets to route again, $unrouted of them unrouted"

  # Route the touched nets
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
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
  puts "eco: $violations router violations, $wiring_faults wiring faults"

  # Write the changed database
  write_db $results/final.odb
}

# Write the DEF and the netlist
write_def $results/final.def
write_verilog $results/final.v

# Name the start, the patch and the edits at the head of the DEF
# After an empty ECO this line is the only difference from the start, and
# the frozen check refuses a start that equals the final layout byte for byte.
set patch $::env(ECO_PATCH)
if {[file size $patch] == 0} {
  append patch " (empty)"
}
set header "# eco: start $::env(ECO_START), patch $patch, edits $::env(ECO_SCRIPT), $changed changes"
file rename -force $results/final.def $results/final.def.body
set body [open $results/final.def.body r]
set def [open $results/final.def w]
puts $def $header
fcopy $body $def
close $body
close $def
file delete $results/final.def.body
puts "eco: wrote $results/final.def"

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
puts "eco: wrote $results/final.gds"

# Time the result as the start was timed
# With sign-off's parasitics, only the nets whose wires the edits changed
# take the router's extraction, so that the figures move by the edits alone.
if {$changed == 0} {
  puts "eco: nothing changed, so the timing is that of the start"
} elseif {$spef_dir ne ""} {
  set end_wires [wire_state $block]
  set rewired {}
  dict for {name wire} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} {
      lappend rewired $name
    }
  }
  puts "eco: [llength $rewired] nets with new wires take the router's extraction, the others keep sign-off's"
  if {[llength $rewired] > 0} {
    extract_parasitics -ext_model_file $rules
    write_spef -nets $rewired $reports/eco_rewired.spef
    foreach corner {ss ff} {
      read_spef -corner $corner $reports/eco_rewired.spef
    }
  }
} else {
  extract_parasitics -ext_model_file $rules
  write_spef $reports/eco_end.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $reports/eco_end.spef
  }
}
set end_bare [unannotated_drivers]
puts "eco: after the edits, [lindex $end_bare 0] drivers without parasitics and [lindex $end_bare 1] with some"
if {[lindex $end_bare 0] > [lindex $start_bare 0] || [lindex $end_bare 1] > [lindex $start_bare 1]} {
  utl::error FLW 117 "the edits left nets without parasitics, so the timing after them is not complete"
}
report_timing_summary "after the edits"
