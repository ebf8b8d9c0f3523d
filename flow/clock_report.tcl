# Clock and slack reports shared by the tree and routing stages

# Name the region of a clock pin
# Walk up through the tree's buffers to a regional gate (its instance name
# without the cell, u_gate_scan named after its unit, age_scan) or to a clock
# port. Sinks of clk_core that reach the
# port without a gate are on the ungated trunk.
proc clock_region {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      return [expr {$port eq "clk_core" ? "trunk" : $port}]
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regsub {\.u_cell$} [$inst getName] {} gate
      return [string map {u_gate_scan age_scan u_gate_ {}} $gate]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Read a clock pin's rising-edge arrival at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return ""
}

# Write each sink's clock arrival at SS and FF
# Sinks are the clock pins of every flop and macro. Each line holds the pin,
# its region, its clock and the early and late arrival at each corner in ps.
proc write_clock_arrivals {file_name} {
  set block [ord::get_db_block]
  set out [open $file_name w]
  puts $out "# pin region clock ss_early ss_late ff_early ff_late"
  set written 0
  set missing 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set pins {CLK}
    } elseif {$master eq "fakeram7_64x256"} {
      set pins {clk}
    } elseif {[string match fakeregfile* $master]} {
      set pins {rclk wclk}
    } else {
      continue
    }
    foreach pin_name $pins {
      set iterm [$inst findITerm $pin_name]
      set region [clock_region $iterm]
      set name "[string map {\\ {}} [$inst getName]]/$pin_name"
      set pin [get_pins $name]
      set slow [clock_arrival $pin ss]
      set fast [clock_arrival $pin ff]
      if {$region eq "" || $slow eq "" || $fast eq ""} {
        incr missing
        puts "clock report: no clock arrival at $name"
        continue
      }
      puts $out [format "%s %s %s %.1f %.1f %.1f %.1f" [string map {" " _} $name] $region [lindex $slow 0] \
        [lindex $slow 1] [lindex $slow 2] [lindex $fast 1] [lindex $fast 2]]
      incr written
    }
  }
  close $out
  puts "clock report: $written sinks written to $file_name, $missing without an arrival"
  if {$missing > 0} {
    utl::error FLW 60 "$missing clock sinks have no arrival"
  }
}

# Write the worst setup and hold slack of each clock at both corners
proc write_slacks {stage file_name} {
  set out [open $file_name w]
  foreach clock {clk_core clk_cfg clk_media} {
    foreach {check kind corners} {setup max {ss} hold min {ss ff}} {
      foreach corner $corners {
        set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack -path_group $clock -scene $corner]
        if {[llength $paths] == 0} {
          utl::error FLW 61 "no $check path on $clock at $corner"
        }
        set slack [get_property [lindex $paths 0] slack]
        set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        puts [format "%s: %s worst %s slack at %s %.1f ps at %s" $stage $clock $check $corner $slack $endpoint]
        puts $out [format "%s %s %s %.1f" $clock $check $corner $slack]
      }
    }
  }
  close $out
}
