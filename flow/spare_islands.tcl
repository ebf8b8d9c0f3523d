# Spare-cell islands

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0

# Read the free standard-cell rows
# The rows already stop at the macros' halos. Every placed cell, tap and
# placement blockage takes its sites, and what is left is free.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

set free [dict create]
set free_sites 0
foreach y $row_ys {
  set used [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set gaps {}
  foreach segment [dict get $rows_at $y] {
    lassign $segment x0 x1
    set start $x0
    foreach interval $used {
      lassign $interval a b
      if {$b <= $start || $a >= $x1} continue
      if {$a > $start} {
        lappend gaps [list $start $a]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
      lappend gaps [list $start $x1]
    }
  }
  foreach gap $gaps {
    incr free_sites [expr {([lindex $gap 1] - [lindex $gap 0]) / $site_width}]
  }
  dict set free $y $gaps
}
puts [format "spare: %d row lines, %d free sites (%.0f um2)" [llength $row_ys] $free_sites \
  [expr {double($free_sites) * $site_width * $row_height / $dbu / $dbu}]]

# Sample the rows
# One row in four, and every row where the row segments change, so that
# each site lies within one sample step of a sample point.
proc row_span {y} {
  set span {}
  foreach segment [dict get $::rows_at $y] {
    lappend span [lrange $segment 0 1]
  }
  return $span
}

set step [expr {round($spare_sample_step * $dbu)}]
set samples {}
set previous ""
set count [llength $row_ys]
for {set index 0} {$index < $count} {incr index} {
  set y [lindex $row_ys $index]
  set shape [row_span $y]
  set next_shape [expr {$index + 1 < $count ? [row_span [lindex $row_ys [expr {$index + 1}]]] : ""}]
  if {$index % 4 != 0 && $index != $count - 1 && $shape eq $previous && $shape eq $next_shape} {
    set previous $shape
    continue
  }
  set previous $shape
  set sample_y [expr {double($y + $row_height / 2) / $dbu}]
  foreach segment $shape {
    lassign $segment x0 x1
    set first [expr {$x0 + $site_width / 2}]
    set last [expr {$x1 - $site_width / 2}]
    for {set x $first} {$x < $last} {incr x $step} {
      lappend samples [list [expr {double($x) / $dbu}] $sample_y]
    }
    lappend samples [list [expr {double($last) / $dbu}] $sample_y]
  }
}

# Index the samples by square buckets of the reach
set bucket_size $spare_reach
set buckets [dict create]
set index 0
foreach sample $samples {
  lassign $sample x y
  dict lappend buckets "[expr {int($x / $bucket_size)}],[expr {int($y / $bucket_size)}]" $index
  set covered($index) 0
  incr index
}
puts "spare: [llength $samples] sample points"

proc samples_within {x y radius} {
  global buckets bucket_size samples
  set found {}
  set bx [expr {int($x / $bucket_size)}]
  set by [expr {int($y / $bucket_size)}]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $buckets "$i,$j"]} continue
      foreach index [dict get $buckets "$i,$j"] {
        lassign [lindex $samples $index] sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $radius} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

proc mark_covered {indices} {
  global covered
  foreach index $indices {
    set covered($index) 1
  }
}

proc uncovered_count {indices} {
  global covered
  set count 0
  foreach index $indices {
    if {!$covered($index)} {
      incr count
    }
  }
  return $count
}

# Choose centres by a greedy cover
# Gains only fall as samples are covered, so a candidate whose refreshed
# gain still leads the list is the best one.
proc greedy_cover {candidates radius} {
  set entries {}
  foreach candidate $candidates {
    lassign $candidate x y
    set within [samples_within $x $y $radius]
    set gain [uncovered_count $within]
    if {$gain > 0} {
      lappend entries [list $gain $x $y $within]
    }
  }
  set chosen {}
  foreach index [array names ::covered] {
    if {$::covered($index)} {
      set ::cover_count($index) 1
    }
  }
  set entries [lsort -integer -decreasing -index 0 $entries]
  while {[llength $entries] > 0} {
    set top [lindex $entries 0]
    set entries [lrange $entries 1 end]
    lassign $top gain x y within
    set gain [uncovered_count $within]
    if {$gain == 0} continue
    if {[llength $entries] > 0 && $gain < [lindex $entries 0 0]} {
      set entries [lsort -integer -decreasing -index 0 [linsert $entries 0 [list $gain $x $y $within]]]
      continue
    }
    mark_covered $within
    lappend chosen [list $x $y $within]
  }

  # Drop a centre whose samples the others cover, latest first
  foreach entry $chosen {
    foreach index [lindex $entry 2] {
      incr ::cover_count($index)
    }
  }
  set kept {}
  foreach entry [lreverse $chosen] {
    set needed 0
    foreach index [lindex $entry 2] {
      if {$::cover_count($index) == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept [lrange $entry 0 1]
    } else {
      foreach index [lindex $entry 2] {
        incr ::cover_count($index) -1
      }
    }
  }
  array unset ::cover_count
  return [lreverse $kept]
}

# Find the seeds that the plan asks for
# One island sits in the directory's channel between the tag macro columns,
# and one on the pin side of each egress FIFO macro.
proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set tags {}
set fifos {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend tags [box_um $inst] }
    fakeregfile_64x64 { lappend fifos [list $inst [box_um $inst]] }
  }
}
if {[llength $tags] != 4 || [llength $fifos] != 4} {
  utl::error FLW 90 "found [llength $tags] tag and [llength $fifos] FIFO macros, not 4 and 4"
}
set tag_middle 0.0
foreach box $tags {
  set tag_middle [expr {$tag_middle + ([lindex $box 0] + [lindex $box 2]) / 8.0}]
}
set channel_x0 -Inf
set channel_x1 Inf
set channel_y0 Inf
set channel_y1 -Inf
foreach box $tags {
  lassign $box x0 y0 x1 y1
  if {$x1 < $tag_middle} {
    set channel_x0 [expr {max($channel_x0, $x1)}]
  } else {
    set channel_x1 [expr {min($channel_x1, $x0)}]
  }
  set channel_y0 [expr {min($channel_y0, $y0)}]
  set channel_y1 [expr {max($channel_y1, $y1)}]
}
set seeds [list [list [expr {($channel_x0 + $channel_x1) / 2}] [expr {($channel_y0 + $channel_y1) / 2}] \
  "tag channel"]]
foreach entry $fifos {
  lassign $entry inst box
  lassign $box x0 y0 x1 y1
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set x [expr {$pin_x > ($x0 + $x1) / 2 ? $x1 + $macro_halo + 2.0 : $x0 - $macro_halo - 2.0}]
  lappend seeds [list $x [expr {($y0 + $y1) / 2}] "beside [$inst getName]"]
}

# Place one cell of an island on the nearest free sites
proc place_spare_cell {name master_name x y} {
  global free row_ys row_height rows_at site_width spare_search_rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 91 "no master $master_name"
  }
  set width [$master getWidth]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set best ""
  set best_distance Inf
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height / 2 - $target_y)}]
    if {$dy > $spare_search_rows * $row_height} continue
    set position 0
    foreach gap [dict get $free $row_y] {
      lassign $gap a b
      if {$b - $a >= $width} {
        set left [expr {min(max($target_x - $width / 2, $a), $b - $width)}]
        set left [expr {int(ceil(double($left) / $site_width)) * $site_width}]
        if {$left + $width > $b} {
          set left [expr {$left - $site_width}]
        }
        set distance [expr {abs($left + $width / 2 - $target_x) + $dy}]
        if {$left >= $a && $distance < $best_distance} {
          set best [list $row_y $position $left]
          set best_distance $distance
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    utl::error FLW 92 "no free sites for $name near ($x, $y) um"
  }
  lassign $best row_y position left
  set gaps [dict get $free $row_y]
  lassign [lindex $gaps $position] a b
  set pieces {}
  if {$left > $a} {
    lappend pieces [list $a $left]
  }
  if {$left + $width < $b} {
    lappend pieces [list [expr {$left + $width}] $b]
  }
  dict set free $row_y [lreplace $gaps $position $position {*}$pieces]
  set orient R0
  foreach segment [dict get $rows_at $row_y] {
    lassign $segment x0 x1 row_orient
    if {$left >= $x0 && $left < $x1} {
      set orient $row_orient
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

# Find the region clock behind a clock pin
# The walk ends at a regional gate or at a clock port. clk_cfg counts as
# the ungated clk_core trunk, which the plan gives the islands of the west
# strip.
proc clock_source {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      switch -- [$bterm getName] {
        clk_media { return [list clk_media $net] }
        clk_core -
        clk_cfg { return [list trunk [[$block findBTerm clk_core] getNet]] }
      }
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {\.u_cell$} [$driver getName] {} gate
      return [list [string map {u_gate_scan age_scan u_gate_ {}} $gate] $net]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# List the functional flops with their region
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    utl::error FLW 93 "no region clock for [$inst getName]"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] {*}$source]
}
puts "spare: [llength $flops] functional flops"

# Give an island the clock of its nearest flops
proc island_clock {x y} {
  global flops spare_clock_neighbours
  set near {}
  foreach flop $flops {
    lassign $flop fx fy region net
    lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $region $net]
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$spare_clock_neighbours - 1}]]
  set votes [dict create]
  foreach entry $near {
    dict incr votes [lindex $entry 1]
  }
  set best [lindex $near 0 1]
  set best_net [lindex $near 0 2]
  foreach entry $near {
    lassign $entry distance region net
    if {[dict get $votes $region] > [dict get $votes $best]} {
      set best $region
      set best_net $net
    }
  }
  return [list $best $best_net]
}

# Build an island around a centre
# The tie cell holds every data input low. Outputs stay open, and the flops
# take the clock of the logic around the island.
set islands {}
proc build_island {number x y reason} {
  global spare_prefix spare_roles islands
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach {role master} $spare_roles {
    lappend cells [place_spare_cell ${spare_prefix}${number}_$role $master $x $y]
  }
  set tie [$block findInst ${spare_prefix}${number}_tie]
  set low [odb::dbNet_create $block ${spare_prefix}${number}_low]
  [$tie findITerm L] connect $low
  set centre_x 0.0
  set centre_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $cells]}]
    set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $cells]}]
  }
  lassign [island_clock $centre_x $centre_y] region clock_net
  foreach inst $cells {
    if {$inst eq $tie} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  lappend islands [list $number $centre_x $centre_y $region $cells]
  puts [format "spare: island %d at (%.1f, %.1f) um, %s, on %s" $number $centre_x $centre_y $reason $region]
  return [list $centre_x $centre_y]
}

# Cover the rows, seeds first
set candidates {}
set candidate_step [expr {round($spare_candidate_step * $dbu)}]
foreach y $row_ys {
  if {($y / $row_height) % round($spare_candidate_step * $dbu / $row_height) != 0} continue
  foreach segment [dict get $rows_at $y] {
    lassign $segment x0 x1
    for {set x [expr {$x0 + $candidate_step / 2}]} {$x < $x1} {incr x $candidate_step} {
      lappend candidates [list [expr {double($x) / $dbu}] [expr {double($y + $row_height / 2) / $dbu}]]
    }
  }
}
set centres {}
foreach seed $seeds {
  lassign $seed x y reason
  mark_covered [samples_within $x $y $spare_cover_radius]
  lappend centres [list $x $y $reason]
}
foreach centre [greedy_cover $candidates $spare_cover_radius] {
  lappend centres [list {*}$centre "cover"]
}
puts "spare: [llength $seeds] seeds and [expr {[llength $centres] - [llength $seeds]}] cover centres from [llength $candidates] candidates"

# Place the islands and check them as placed
# A sample that the placed centres leave open gets an island of its own
# in a further round.
set number 0
set check_radius [expr {$spare_reach - $spare_sample_step}]
for {set round 1} {$round <= 3} {incr round} {
  set placed {}
  foreach centre $centres {
    lassign $centre x y reason
    lappend placed [build_island $number $x $y $reason]
    incr number
  }
  array unset covered
  for {set index 0} {$index < [llength $samples]} {incr index} {
    set covered($index) 0
  }
  foreach island $islands {
    lassign $island island_number x y
    mark_covered [samples_within $x $y $check_radius]
  }
  set open {}
  for {set index 0} {$index < [llength $samples]} {incr index} {
    if {!$covered($index)} {
      lappend open [lindex $samples $index]
    }
  }
  puts "spare: round $round leaves [llength $open] sample points beyond [format %.2f $check_radius] um"
  if {[llength $open] == 0} break
  set centres {}
  foreach centre [greedy_cover [concat $open $candidates] $spare_cover_radius] {
    lappend centres [list {*}$centre "cover, round [expr {$round + 1}]"]
  }
}
if {[llength $open] > 0} {
  utl::error FLW 94 "[llength $open] sample points lie beyond [format %.2f $check_radius] um of every island"
}

# Legalize and fix the islands
set locations [dict create]
foreach island $islands {
  foreach inst [lindex $island 4] {
    dict set locations [$inst getName] [$inst getLocation]
  }
}
detailed_placement
set moved 0
foreach island $islands {
  foreach inst [lindex $island 4] {
    if {[$inst getLocation] ne [dict get $locations [$inst getName]]} {
      incr moved
    }
    $inst setPlacementStatus FIRM
  }
}
check_placement

# Report the islands by region
set by_region [dict create]
set spare_area 0.0
foreach island $islands {
  dict incr by_region [lindex $island 3]
  foreach inst [lindex $island 4] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spare: %d islands, %d cells, %.1f um2, %d moved by legalization" [llength $islands] \
  [expr {13 * [llength $islands]}] $spare_area $moved]
dict for {region count} $by_region {
  puts "spare: $count islands on $region"
}
