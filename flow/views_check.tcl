# Hand-off views read back

source [file join [file dirname [info script]] settings.tcl]
set handoff $::env(HANDOFF_DIR)
set checks $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set part $::env(CHECK_PART)
file mkdir $checks

# Port figures differ between the model and the flat netlist only by the
# model's table lookup. Both sides see a step input and a clock pin without
# slew, which sit on the first index of every table, and the same 10 fF load,
# which lies between two load points of the output tables. Straight-line
# lookup between those points and the two decimals that the model keeps come
# to about a picosecond. 3 ps leaves room for that without hiding a missing
# wire or a lost derate, each of which moves a figure by 20 ps or more.
set tolerance 3.0

# Time the port figures without clock reconvergence credit
# The constraints count each port budget from a register near the mean clock
# arrival, and the flat timing credits a path with the clock path that its
# launch or capture register shares with that register. A model has no
# registers inside, so it gets no such credit, and with the credit the path
# of worst slack need not be the one of earliest or latest arrival: in the
# 950 MHz grade the worst early path to host_wr_ready left the reset
# synchronizer at 496.9 ps with 12.9 ps of credit, and the earliest left
# u_ingress.ready_q at 483.1 ps with 28.7 ps; the model gives 483.0 ps. Both
# sides of the comparison therefore time the figures without the credit.
proc figures_without_credit {sample} {
  set enabled [sta::crpr_enabled]
  sta::set_crpr_enabled 0
  set figures [sample_figures $sample]
  sta::set_crpr_enabled $enabled
  return $figures
}

# List the warnings in captured log text
proc warnings_in {text} {
  set found {}
  foreach line [split $text \n] {
    if {[string match {*\[WARNING *} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# Stop on any warning of the loading steps
proc judge_warnings {what text} {
  set found [warnings_in $text]
  puts "views check: $what: [llength $found] warnings"
  foreach line $found {
    puts "views check:   $line"
  }
  if {[llength $found] > 0} {
    utl::error FLW 90 "$what gave [llength $found] warnings"
  }
}

# Read each constrained port's direction and clock from an SDC
proc port_clocks {sdc_file} {
  set ports [dict create]
  set in [open $sdc_file]
  while {[gets $in line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
      dict set ports $port [list $direction $clock]
    }
  }
  close $in
  return $ports
}

# Pick the sampled ports
# Every single-bit port is taken, and of each bus the lowest, middle and
# highest bit on each of its clocks.
proc port_sample {ports} {
  set groups [dict create]
  dict for {port info} $ports {
    lassign $info direction clock
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend groups [list $bus $clock $direction] $bit
    } else {
      dict set groups [list $port $clock $direction] {}
    }
  }
  set sample {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key name clock direction
    set bits [lsort -integer -unique [dict get $groups $key]]
    if {[llength $bits] == 0} {
      lappend sample [list $name $direction $clock]
      continue
    }
    set picks [lsort -integer -unique [list [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] [lindex $bits end]]]
    foreach bit $picks {
      lappend sample [list "$name\[$bit\]" $direction $clock]
    }
  }
  return $sample
}

# Time one port figure from report_checks
# Setup and hold are counted at the port from the clock edge at the clock
# pin, with the input's own arrival and the clock uncertainty taken out, so
# that they read as the model's constraint arcs. Late and early are the
# clock-to-output times. A path bounded by a maximum or minimum delay has no
# clock edge to count from, and is marked as an exception.
proc port_figure {port kind} {
  set delay [expr {$kind in {setup late} ? "max" : "min"}]
  set side [expr {$kind in {setup hold} ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $side [get_ports $port] -path_delay $delay -digits 3]
  if {[string match "*No paths found*" $text]} {
    return ""
  }
  if {[regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+(max|min)_delay$} $text]} {
    return exception
  }
  set edges {}
  set uncertainty 0.0
  set port_arrival ""
  set arrival ""
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
      set uncertainty $value
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \(in\)} $line -> time name] && $name eq $port} {
      set port_arrival $time
    } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
      set arrival $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  if {[llength $edges] != 2 || $slack eq "" || $arrival eq "" || ($side eq "-from" && $port_arrival eq "")} {
    puts $text
    utl::error FLW 91 "cannot read the $kind path of $port"
  }
  lassign $edges launch target
  switch $kind {
    setup { return [expr {$target + $uncertainty - $slack - $port_arrival}] }
    hold { return [expr {$port_arrival - $slack - $target - $uncertainty}] }
    default { return [expr {$arrival - $launch}] }
  }
}

# Time every sampled port
proc sample_figures {sample} {
  set figures {}
  foreach entry $sample {
    lassign $entry port direction clock
    set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
    foreach kind $kinds {
      lappend figures [list $port $kind $clock [port_figure $port $kind]]
    }
  }
  return $figures
}

# Read a DEF's die and pin shapes in microns
proc def_pins {def_file} {
  set in [open $def_file]
  set units ""
  set die ""
  set statement ""
  set pins [dict create]
  set inside 0
  while {[gets $in line] >= 0} {
    if {!$inside} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
      if {[info exists x1] && $die eq ""} {
        set die [list $x0 $y0 $x1 $y1]
      }
      if {[regexp {^PINS \d+} $line]} {
        set inside 1
      }
      continue
    }
    if {[string match "END PINS*" $line]} {
      break
    }
    append statement " " $line
    if {![string match "*;" [string trim $line]]} {
      continue
    }
    set tokens [regsub -all {[()]} $statement " "]
    set statement ""
    set name [lindex $tokens 1]
    set shapes {}
    set port {}
    set count [llength $tokens]
    for {set i 2} {$i < $count} {incr i} {
      set token [lindex $tokens $i]
      if {$token eq "PORT"} {
        set port {}
      } elseif {$token eq "LAYER"} {
        set layer [lindex $tokens [incr i]]
        while {[lindex $tokens [expr {$i + 1}]] in {MASK SPACING DESIGNRULEWIDTH}} {
          incr i 2
        }
        lappend port [list $layer {*}[lrange $tokens [expr {$i + 1}] [expr {$i + 4}]]]
        incr i 4
      } elseif {$token in {PLACED FIXED COVER}} {
        lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 3}]] x y orient
        incr i 3
        foreach shape $port {
          lappend shapes [list [lindex $shape 0] {*}[place_box [lrange $shape 1 end] $x $y $orient]]
        }
        set port {}
      }
    }
    dict set pins $name $shapes
  }
  close $in
  if {$units eq "" || $die eq ""} {
    utl::error FLW 92 "$def_file has no units or die area"
  }
  set micron_pins [dict create]
  dict for {name shapes} $pins {
    set converted {}
    foreach shape $shapes {
      lassign $shape layer xl yl xh yh
      lappend converted [list $layer {*}[lmap value [list $xl $yl $xh $yh] {expr {double($value) / $units}}]]
    }
    dict set micron_pins $name $converted
  }
  return [list [lmap value $die {expr {double($value) / $units}}] $micron_pins]
}

# Turn a pin shape by its orientation and move it to its place
proc place_box {box x y orient} {
  lassign $box xl yl xh yh
  set corners {}
  foreach {px py} [list $xl $yl $xh $yh] {
    switch $orient {
      N { set point [list $px $py] }
      S { set point [list [expr {-$px}] [expr {-$py}]] }
      E { set point [list [expr {-$py}] $px] }
      W { set point [list $py [expr {-$px}]] }
      FN { set point [list [expr {-$px}] $py] }
      FS { set point [list $px [expr {-$py}]] }
      FE { set point [list $py $px] }
      FW { set point [list [expr {-$py}] [expr {-$px}]] }
      default { utl::error FLW 93 "unknown pin orientation $orient" }
    }
    lappend corners $point
  }
  lassign $corners first second
  set xs [lsort -integer [list [lindex $first 0] [lindex $second 0]]]
  set ys [lsort -integer [list [lindex $first 1] [lindex $second 1]]]
  return [list [expr {[lindex $xs 0] + $x}] [expr {[lindex $ys 0] + $y}] [expr {[lindex $xs 1] + $x}] [expr {[lindex $ys 1] + $y}]]
}

# Name the die edges that a shape touches
proc shape_sides {shape width height} {
  lassign $shape layer xl yl xh yh
  set sides {}
  if {$yh == $height} { lappend sides north }
  if {$yl == 0} { lappend sides south }
  if {$xh == $width} { lappend sides east }
  if {$xl == 0} { lappend sides west }
  return [expr {$sides eq {} ? "inside" : [join $sides +]}]
}

# Put shapes on the grid and describe them
proc grid_shapes {shapes grid} {
  set placed {}
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    lappend placed [list $layer {*}[lmap value [list $xl $yl $xh $yh] {expr {round($value / $grid)}}]]
  }
  return [lsort $placed]
}

if {$part eq "abstract"} {

  # Read the abstract with the kit's LEF and the model of this corner alone
  utl::teeStringBegin
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
  }
  read_lef $handoff/$design_name.lef
  read_liberty $handoff/${design_name}_$corner.lib

  # Read the kit's buffers for the port drivers that the constraints name
  foreach lib [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] {
    if {[string match "*INVBUF_RVT*" [file tail $lib]]} {
      read_liberty $lib
    }
  }

  # Place the block in a top of its own
  # The top takes the block's ports from the netlist's header, one for one.
  set netlist [open $handoff/$design_name.v]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $declarations] == 0} {
    utl::error FLW 94 "no port declarations in $handoff/$design_name.v"
  }
  set top_file $checks/${design_name}_top_$corner.v
  set out [open $top_file w]
  puts $out "module ${design_name}_top ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
  foreach entry $declarations {
    lassign $entry direction range name
    puts $out "  $direction $range $name;"
  }
  puts $out "  $design_name u_$design_name ([join [lmap entry $declarations {set name [lindex $entry 2]; string cat . $name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top_file
  link_design ${design_name}_top
  judge_warnings "$corner abstract and model" [utl::teeStringEnd]

  # Compare every pin of the abstract with the final layout
  set block_master [[ord::get_db] findMaster $design_name]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set grid [expr {[$tech hasManufacturingGrid] ? double([$tech getManufacturingGrid]) / $dbu : 1.0 / $dbu}]
  set lef_width [expr {double([$block_master getWidth]) / $dbu}]
  set lef_height [expr {double([$block_master getHeight]) / $dbu}]
  set lef_pins [dict create]
  foreach mterm [$block_master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
      }
    }
    dict set lef_pins [$mterm getName] $shapes
  }
  lassign [def_pins $::env(DEF_FILE)] die def_pins
  lassign $die die_x0 die_y0 die_x1 die_y1
  set misses {}
  if {round(($die_x1 - $die_x0) / $grid) != round($lef_width / $grid) || round(($die_y1 - $die_y0) / $grid) != round($lef_height / $grid)} {
    lappend misses "outline: LEF $lef_width x $lef_height um, DEF [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
  }
  set width [expr {round($lef_width / $grid)}]
  set height [expr {round($lef_height / $grid)}]
  set compared 0
  set edge_counts [dict create]
  foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $def_pins $name]} {
      lappend misses "$name: in the LEF, not in the DEF"
      continue
    }
    set lef_shapes [grid_shapes [dict get $lef_pins $name] $grid]
    set def_shapes {}
    foreach shape [dict get $def_pins $name] {
      lassign $shape layer xl yl xh yh
      lappend def_shapes [list $layer [expr {$xl - $die_x0}] [expr {$yl - $die_y0}] [expr {$xh - $die_x0}] [expr {$yh - $die_y0}]]
    }
    set def_shapes [grid_shapes $def_shapes $grid]
    incr compared
    set lef_sides [lsort -unique [lmap shape $lef_shapes {shape_sides $shape $width $height}]]
    set def_sides [lsort -unique [lmap shape $def_shapes {shape_sides $shape $width $height}]]
    set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
    set def_layers [lsort -unique [lmap shape $def_shapes {lindex $shape 0}]]
    dict incr edge_counts [join $lef_sides +]
    if {$lef_sides ne $def_sides} {
      lappend misses "$name: side [join $lef_sides +] in the LEF, [join $def_sides +] in the DEF"
    } elseif {$lef_layers ne $def_layers} {
      lappend misses "$name: layer [join $lef_layers +] in the LEF, [join $def_layers +] in the DEF"
    } elseif {$lef_shapes ne $def_shapes} {
      set lef_at [lmap value [lrange [lindex $lef_shapes 0] 1 end] {expr {$value * $grid}}]
      set def_at [lmap value [lrange [lindex $def_shapes 0] 1 end] {expr {$value * $grid}}]
      lappend misses "$name: shape at ($lef_at) um in the LEF, ($def_at) um in the DEF"
    }
  }
  foreach name [lsort [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
      lappend misses "$name: in the DEF, not in the LEF"
    }
  }
  set sides_text [join [lmap {side count} $edge_counts {string cat $count " " $side}] ", "]
  puts "views check: LEF pins against $::env(DEF_FILE): $compared compared on a [format %g $grid] um grid ($sides_text), [llength $misses] differences"
  foreach miss $misses {
    puts "views check:   $miss"
  }
  if {[llength $misses] > 0} {
    utl::error FLW 95 "[llength $misses] pins of the LEF differ from the final DEF"
  }

  # Time the model at the sampled ports
  # Clocks, loads, port drivers and the 5% derate come from the functional
  # constraints, as the flat timing reads them.
  # Each sampled port gets a zero delay on its own clock, and no uncertainty
  # is set. The model's constraint arcs carry the derate, but its delay arcs
  # do not and take it from the top, as they would at integration. The clocks
  # must be propagated, because an ideal clock counts from the registers
  # inside the model and moves its edge back by the model's clock tree delay.
  set sdc_text [read [set in [open $handoff/${design_name}_func.sdc]]][close $in]
  foreach line [split $sdc_text \n] {
    if {[string match "create_clock *" $line] || [string match "set_load *" $line] || [string match "set_driving_cell *" $line] ||
        [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      eval $line
    }
  }
  set_propagated_clock [all_clocks]
  set sample [port_sample [port_clocks $handoff/${design_name}_func.sdc]]
  foreach entry $sample {
    lassign $entry port direction clock
    set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  set figures [figures_without_credit $sample]
  set out [open $checks/model_$corner.txt w]
  foreach figure $figures {
    puts $out $figure
  }
  close $out
  puts "views check: $corner model timed at [llength $sample] ports, figures in $checks/model_$corner.txt"

} else {

  # Read the netlist with the kit's LEF and Liberty at this corner alone
  set mode $::env(CHECK_MODE)
  utl::teeStringBegin
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
  }
  foreach lib [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
  }
  read_verilog $handoff/$design_name.v
  link_design $design_name
  read_sdc $handoff/${design_name}_$mode.sdc
  read_spef $handoff/${design_name}_$corner.spef
  report_checks -path_delay min_max -format end > $checks/flat_${corner}_$mode.rpt
  judge_warnings "$corner $mode netlist, constraints and parasitics" [utl::teeStringEnd]

  # Find the drivers that the parasitics leave out
  # A driver without a load has no wire, and its net is not in the SPEF.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
  set loaded {}
  foreach line [split $annotation \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} {
      continue
    }
    incr bare
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend loaded $pin
    }
  }
  puts "views check: $corner SPEF leaves out $bare drivers, [llength $loaded] of them with a load"
  if {[llength $loaded] > 0} {
    utl::error FLW 96 "drivers with a load have no parasitics: [lrange $loaded 0 9]"
  }

  # Report the worst slack of each clock
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set line "views check: $corner $mode $clock"
    foreach {check kind} {setup max hold min} {
      set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack -path_group $clock]
      if {[llength $paths] == 0} {
        append line ", no $check path"
      } else {
        append line [format ", worst %s slack %.1f ps" $check [get_property [lindex $paths 0] slack]]
      }
    }
    puts $line
  }

  # Set the model's figures beside the flat ones
  if {$mode eq "func"} {
    set model_file $checks/model_$corner.txt
    if {![file exists $model_file]} {
      utl::error FLW 97 "no model figures in $model_file"
    }
    set model [dict create]
    foreach line [split [string trim [read [set in [open $model_file]]][close $in]] \n] {
      lassign $line port kind clock value
      dict set model [list $port $kind] [list $clock $value]
    }
    set sample [port_sample [port_clocks $handoff/${design_name}_func.sdc]]
    set figures [figures_without_credit $sample]
    set differences 0
    set compared 0
    set exceptions 0
    set worst 0.0
    puts [format "views check: %-22s %-6s %-10s %10s %10s %8s" port figure clock "model ps" "flat ps" "diff"]
    foreach figure $figures {
      lassign $figure port kind clock flat
      if {![dict exists $model [list $port $kind]]} {
        utl::error FLW 98 "the model figures have no $kind of $port"
      }
      set model_value [lindex [dict get $model [list $port $kind]] 1]
      if {$flat eq "exception"} {
        incr exceptions
        puts [format "views check: %-22s %-6s %-10s %10s %10s %8s" $port $kind $clock \
          [expr {$model_value eq "" ? "no path" : [format %.1f $model_value]}] "exception" "not compared"]
        continue
      }
      if {$model_value eq "" && $flat eq ""} {
        puts [format "views check: %-22s %-6s %-10s %10s %10s %8s" $port $kind $clock "no path" "no path" ""]
        continue
      }
      if {$model_value eq "" || $flat eq ""} {
        incr differences
        puts [format "views check: %-22s %-6s %-10s %10s %10s %8s  MISS" $port $kind $clock \
          [expr {$model_value eq "" ? "no path" : [format %.1f $model_value]}] [expr {$flat eq "" ? "no path" : [format %.1f $flat]}] ""]
        continue
      }
      incr compared
      set difference [expr {$model_value - $flat}]
      set worst [expr {max($worst, abs($difference))}]
      set verdict ""
      if {abs($difference) > $tolerance} {
        incr differences
        set verdict "  MISS"
      }
      puts [format "views check: %-22s %-6s %-10s %10.1f %10.1f %8.1f%s" $port $kind $clock $model_value $flat $difference $verdict]
    }
    puts [format "views check: %s model against flat: %d figures compared, largest difference %.1f ps, %d beyond %.1f ps, %d under a path exception not compared" \
      $corner $compared $worst $differences $tolerance $exceptions]
    if {$differences > 0} {
      utl::error FLW 99 "$differences port figures of the $corner model differ from flat timing"
    }
  }
}
