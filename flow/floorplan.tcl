# Floorplan of wcb

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

# Read the design
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design_name
read_sdc $::env(SDC_FILE)

# Measure the synthesized cells and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find each macro group by master and instance path
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}
set banks {}
foreach entry [find_macros fakeram7_64x256 {u_quadrant_(\d)[./]u_ram_\d[./]u_macro$}] {
  lassign $entry quadrant inst
  regexp {u_ram_(\d)[./]u_macro$} [$inst getName] -> slot
  lappend banks [list $quadrant $slot $inst]
}
set tags [find_macros fakeregfile_32x46 {u_directory[./]u_tag_(\d)[./]u_macro$}]
set fifos [find_macros fakeregfile_64x64 {u_fifo_(\d)[./]u_macro$}]
if {[llength $banks] != 16 || [llength $tags] != 4 || [llength $fifos] != 4} {
  utl::error FLW 1 "expected 16 bank, 4 tag and 4 FIFO macros, found [llength $banks], [llength $tags] and [llength $fifos]"
}

# Take macro sizes from their masters
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size fakeram7_64x256] bank_width bank_height
lassign [master_size fakeregfile_32x46] tag_width tag_height
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set quadrant_width [expr {2 * $bank_width + $bank_channel}]
set array_width [expr {2 * $quadrant_width}]
set array_height [expr {4 * $bank_height + 2 * $bank_stack_gap}]

# A grade of the design takes its outline, macro placement and pins from a
# released layout: FIXED_FLOORPLAN names a table of them, written from that
# layout's DEF by scripts/fixed_floorplan.py.
set fixed_floorplan [expr {[info exists ::env(FIXED_FLOORPLAN)] ? $::env(FIXED_FLOORPLAN) : ""}]
if {$fixed_floorplan ne ""} {
  source $fixed_floorplan
  puts "floorplan: outline, macros and pins from $fixed_floorplan ($fixed_source)"
}

# Size the core for the starting utilization in a 3:2 outline
# Both sides are whole steps of 2.16 um, which is a common multiple of the
# row height, the site width and the M4 pitch, so that the macros flush with
# the north and east edges keep their pins on the M4 tracks.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set steps [expr {round(sqrt($core_area / $core_aspect) / $outline_step)}]
set least_steps [expr {int(ceil(($array_height + $array_gap_min) / $outline_step))}]
if {$steps < $least_steps} {
  utl::warn FLW 2 "core height raised from [expr {$steps * $outline_step}] um to fit the bank array"
  set steps $least_steps
}
set core_height [expr {$steps * $outline_step}]
set core_width [expr {round($core_aspect * $steps) * $outline_step}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
if {$fixed_floorplan ne ""} {
  lassign $fixed_core core_x0 core_y0 core_x1 core_y1
  lassign $fixed_die - - die_x1 die_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  puts [format "floorplan: the synthesized cells would size a core of %.2f x %.2f um" \
    [expr {round($core_aspect * $steps) * $outline_step}] [expr {$steps * $outline_step}]]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Place the bank array against the east, north and south edges
# Quadrant q holds the sets with set[1:0] = q. Quadrants 0 and 1 form the
# south row, 2 and 3 the north row, west to east. Within a quadrant, line
# slots 0 and 1 form the west column, mirrored so that its pins face the
# channel, and slots 2 and 3 the east column.
set array_x0 [expr {$core_x1 - $array_width}]
foreach entry $banks {
  lassign $entry quadrant slot inst
  set column [expr {$slot / 2}]
  set x [expr {$array_x0 + ($quadrant % 2) * $quadrant_width + $column * ($bank_width + $bank_channel)}]
  if {$quadrant < 2} {
    set y [expr {$core_y0 + ($slot % 2) * ($bank_height + $bank_stack_gap)}]
  } else {
    set y [expr {$core_y1 - (2 - $slot % 2) * $bank_height - (1 - $slot % 2) * $bank_stack_gap}]
  }
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  if {$fixed_floorplan eq ""} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}

# Place the tag macros in the middle of the west strip
# Ways 0 and 1 form a mirrored west column and ways 2 and 3 an east column,
# pins facing a channel for the directory's compare logic.
set strip_x0 $core_x0
set strip_x1 [expr {$array_x0 - $macro_halo}]
set strip_width [expr {$strip_x1 - $strip_x0}]
set tags_width [expr {2 * $tag_width + $strip_channel}]
set tags_x0 [expr {$strip_x0 + round(($strip_width - $tags_width) / 2 / $outline_step) * $outline_step}]
set tags_y0 [expr {round((($core_y0 + $core_y1) / 2 - $tag_height) / $outline_step) * $outline_step}]
foreach entry $tags {
  lassign $entry way inst
  set column [expr {$way / 2}]
  set x [expr {$tags_x0 + $column * ($tag_width + $strip_channel)}]
  set y [expr {$tags_y0 + ($way % 2) * $tag_height}]
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  if {$fixed_floorplan eq ""} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}

# Place the FIFO macros side by side on the south edge of the strip
# They go in two facing pairs, back to back, as one 256-bit word.
set fifos_width [expr {4 * $fifo_width + 2 * $strip_channel}]
set fifos_x0 [expr {$strip_x0 + round(($strip_width - $fifos_width) / 2 / $outline_step) * $outline_step}]
foreach entry $fifos {
  lassign $entry part inst
  set pair [expr {$part / 2}]
  set side [expr {$part % 2}]
  set x [expr {$fifos_x0 + $pair * (2 * $fifo_width + $strip_channel) + $side * ($fifo_width + $strip_channel)}]
  set orient [expr {$side == 0 ? "MY" : "R0"}]
  if {$fixed_floorplan eq ""} {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient
  }
}

# Take every macro's place from the released layout, for a grade
if {$fixed_floorplan ne ""} {
  set placed {}
  foreach entry $fixed_macros {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      utl::error FLW 7 "$fixed_floorplan places $name as $master, which the netlist doesn't hold"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    lappend placed $name
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
      utl::error FLW 8 "$fixed_floorplan doesn't place the macro [$inst getName]"
    }
  }
  puts "floorplan: [llength $placed] macros placed as in $fixed_source"
}

# Check that every macro is fixed on the grid inside the core
# A macro row on the M4 pitch puts the macro's M4 pins on the tracks.
set grid [[ord::get_db_tech] getManufacturingGrid]
set pin_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      utl::error FLW 3 "[$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box yMin] % $pin_pitch != 0} {
    utl::error FLW 6 "[$inst getName] has its pins off the M4 tracks"
  }
  if {[$box xMin] < $core_x0 * $dbu - 1 || [$box xMax] > $core_x1 * $dbu + 1 ||
      [$box yMin] < $core_y0 * $dbu - 1 || [$box yMax] > $core_y1 * $dbu + 1} {
    utl::error FLW 4 "[$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check that each row piece holds a tap
set untapped 0
set rows 0
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lappend taps [$inst getBBox]
  }
}
foreach row [$block getRows] {
  incr rows
  set row_box [$row getBBox]
  set tapped 0
  foreach tap $taps {
    if {[$tap yMin] == [$row_box yMin] && [$tap xMin] >= [$row_box xMin] && [$tap xMax] <= [$row_box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    incr untapped
    puts "floorplan: row [$row getName] has no tap"
  }
}
puts "floorplan: $rows rows, [llength $taps] taps and end caps, $untapped rows without a tap"
if {$untapped > 0} {
  utl::error FLW 5 "$untapped rows have no tap"
}

# Place the pins by interface
# Host ports go north over the west strip, media ports south beside the FIFO,
# the register port west, scan on the west edge's south part, and clocks and
# resets at the southwest corner, below which the clock generator sits.
# A grade takes each pin's layer, shape and place from the released layout.
set corner_end [expr {$core_x0 + $corner_pins_length}]
set scan_end [expr {$core_y0 + $scan_pins_length}]
set_io_pin_constraint -pin_names [get_ports {clk_* rst_*}] -region bottom:$core_x0-$corner_end
set_io_pin_constraint -pin_names [get_ports media_*] -region bottom:[expr {$corner_end + 2}]-$strip_x1
set_io_pin_constraint -pin_names [get_ports host_*] -region top:$core_x0-$strip_x1
set_io_pin_constraint -pin_names [get_ports scan_*] -region left:$core_y0-$scan_end
set_io_pin_constraint -pin_names [get_ports cfg_*] -region left:[expr {$scan_end + 2}]-[expr {$core_y1 - 10}]
if {$fixed_floorplan eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0
} else {
  set placed {}
  foreach entry $fixed_pins {
    lassign $entry name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 9 "$fixed_floorplan places the pin $name, which the netlist doesn't hold"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
      utl::error FLW 10 "$fixed_floorplan doesn't place the pin [$bterm getName]"
    }
  }
  puts "floorplan: [llength $placed] pins placed as in $fixed_source"
}

# Save the floorplan
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
