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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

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

set block [ord::get_db_block]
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
  file copy -force $::env(ECO_START) $results/eco.odb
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
  write_db $results/eco.odb
}

# Write the DEF and the netlist
write_def $results/eco.def
write_verilog $results/eco.v

# Name the start, the patch and the edits at the head of the DEF
# After an empty ECO this line is the only difference from the start, and
# the frozen check refuses a start that equals the final layout byte for byte.
set patch $::env(ECO_PATCH)
if {[file size $patch] == 0} {
  append patch " (empty)"
}
set header "# eco: start $::env(ECO_START), patch $patch, edits $::env(ECO_SCRIPT), $changed changes"
file rename -force $results/eco.def $results/eco.def.body
set body [open $results/eco.def.body r]
set def [open $results/eco.def w]
puts $def $header
fcopy $body $def
close $body
close $def
file delete $results/eco.def.body
puts "eco: wrote $results/eco.def"

# Merge the cell layouts into the GDS as the final stage does
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set lefs [concat [list $tech_lef] $cell_lefs $memory_lefs]
set merge_log [exec klayout -zz -rd tech=$platform_dir/KLayout/asap7.lyt -rd layout_file=$results/eco.def \
  -rd lefs=[join $lefs " "] -rd gds=[join $cell_gds " "] -rd allow_empty=$gds_allow_empty \
  -rd out=$results/eco.gds -r [file join [file dirname [info script]] .. scripts merge_gds.py] 2>@1]
puts $merge_log
puts "eco: wrote $results/eco.gds"

