# Margin report of the final layout

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set corner $::env(MARGIN_CORNER)
set mode $::env(MARGIN_MODE)
set spef $::env(MARGIN_SPEF)
set report_file $::env(MARGIN_REPORT)

# Read the final layout at one corner, in one mode
# The parasitics are the sign-off's own extraction of the same layout, so
# that the paths read here are the ones that sign-off timed.
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] {
  read_liberty -corner $corner $lib
}
read_db $results/final.odb
if {![file exists $spef]} {
  error "margins: no parasitics in $spef"
}
read_spef $spef

# Read the constraints once the parasitics are in
# The port budgets count from the mean clock arrival, which needs the
# extracted clock nets.
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
set_propagated_clock [all_clocks]

# Name the groups: each clock inside itself, the crossings, and each port group
set side [expr {$corner eq "ss" ? "max" : "min"}]
set groups {}
foreach clock {clk_core clk_cfg clk_media} {
  lappend groups [list "$clock to $clock" -from [all_registers -clock $clock] -to [all_registers -clock $clock]]
}
lappend groups [list "clk_core to clk_cfg" -from [get_clocks clk_core] -to [get_clocks clk_cfg]]
lappend groups [list "clk_cfg to clk_core" -from [get_clocks clk_cfg] -to [get_clocks clk_core]]
if {$mode eq "func"} {
  lappend groups [list "crossings to clk_media" -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_media]]
  lappend groups [list "crossings from clk_media" -from [get_clocks clk_media] -to [get_clocks {clk_core clk_cfg}]]
}
foreach prefix {host media cfg scan} {
  set inputs [get_ports -filter "direction == input" ${prefix}_*]
  set outputs [get_ports -filter "direction == output" ${prefix}_*]
  lappend groups [list "$prefix inputs" -from $inputs]
  lappend groups [list "$prefix outputs" -to $outputs]
}
lappend groups [list "reset inputs" -from [get_ports {rst_core_n rst_cfg_n rst_media_n}]]

# Name the classes of path that bound a faster core clock: the half-cycle
# stage into the quadrants' falling-edge write registers, the data macros'
# inputs behind them, the scheduler's enables into the quadrant gates, and
# the egress side's ready flags
if {$mode eq "func"} {
  lappend groups [list "write stage to fall" -from [get_cells u_quadrant_*.write_stage*] -to [get_cells u_quadrant_*.write_data_fall*]]
  lappend groups [list "data macro inputs" -to [get_cells u_quadrant_*.u_ram_*.u_macro]]
  lappend groups [list "quadrant gate enables" -to [get_pins u_gate_quadrant_*.u_cell/ENA]]
  lappend groups [list "egress ready flags" -to [get_cells u_egress_core.*ready*]]
}

# Report the worst path of each group
set out [open $report_file w]
puts $out "# worst $side paths at [string toupper $corner] in mode $mode, parasitics $spef"
puts $out [format "%-26s %10s  %s" group "slack ps" "startpoint -> endpoint"]
set details {}
foreach group $groups {
  set name [lindex $group 0]
  set paths [find_timing_paths -path_delay $side {*}[lrange $group 1 end] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $out [format "%-26s %10s  %s" $name - "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-26s %10.1f  %s -> %s" $name $slack $start $end]
  lappend details $group
}
puts $out ""

# Add the full path of each group
foreach group $details {
  puts $out "## [lindex $group 0]"
  with_output_to_variable text {
    report_checks -path_delay $side {*}[lrange $group 1 end] -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  puts $out $text
}
# Trace the latest clock sinks back to the clock port
# The arrivals report of the routing stage names the sinks; each is timed
# again here, and the latest is followed up its tree, one driver at a time.
if {[info exists ::env(MARGIN_ARRIVALS)]} {
  source [file join [file dirname [info script]] clock_report.tcl]
  set column [expr {$corner eq "ss" ? 4 : 6}]
  set sinks {}
  set report [open $::env(MARGIN_ARRIVALS)]
  while {[gets $report line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lappend sinks [list [lindex $line 0] [lindex $line 1] [lindex $line $column]]
  }
  close $report
  set sinks [lrange [lsort -real -decreasing -index 2 $sinks] 0 9]
  puts $out "## latest clock sinks at [string toupper $corner]"
  puts $out [format "%-50s %-12s %10s %10s" sink region "route ps" "here ps"]
  foreach sink $sinks {
    lassign $sink name region late
    set arrival [clock_arrival [get_pins $name] $corner]
    puts $out [format "%-50s %-12s %10.1f %10.1f" $name $region $late [lindex $arrival 2]]
  }
  puts $out ""
  puts $out "## clock path of [lindex $sinks 0 0]"
  set iterm [[ord::get_db_block] findITerm [lindex $sinks 0 0]]
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    set arrival [clock_arrival [get_pins $pin_name] $corner]
    set location [$inst getLocation]
    puts $out [format "%-44s %-24s %8.1f ps at (%.1f, %.1f) um" $pin_name [[$inst getMaster] getName] \
      [lindex $arrival 2] [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
close $out
puts "margins: wrote $report_file"
