# Synthesis of the write combiner

# Take the output folder, file list, constraints and thread count
lassign $argv out_dir file_list sdc_file threads
if {$out_dir eq ""} { set out_dir build/syn }
if {$file_list eq ""} { set file_list rtl/files.f }
if {$sdc_file eq ""} { set sdc_file constraints/func.sdc }
if {$threads eq ""} { set threads 4 }
file mkdir $out_dir
set_thread_count $threads

# Read the slow-corner cells, LVT first, then the memories
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
  lappend libraries $lib_dir/$memory.lib
}
read_liberty {*}$libraries

# List them for the equivalence check
set library_list [open $out_dir/wcb.libs.txt w]
puts $library_list [join $libraries "\n"]
close $library_list

# Bar the platform's narrow cells and every flop without a scan twin
# The layout swaps DFFHQN for SDFH and DFFLQN for SDFL, so only those two
# kinds are left, and only in LVT, the first Vt.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Keep every register of the text, as stored
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_cfg_n rst_media_n}

# Read the sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
read_rtl -top wcb {*}$sources

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock gates, also one whose enable is constant
set_dont_touch [get_cells u_gate_*]

# Layouts lose up to a tenth of the tree latency more between the two clock
# edges than synthesis sees, so half-cycle paths get 35 ps more uncertainty
# while the netlist is built.
set_clock_uncertainty -setup -rise_from clk_core -fall_to clk_core 70
set_clock_uncertainty -setup -fall_from clk_core -rise_to clk_core 70

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/wcb.synth.v

# Time the reports by the committed constraints alone
unset_clock_uncertainty -setup -rise_from clk_core -fall_to clk_core
unset_clock_uncertainty -setup -fall_from clk_core -rise_to clk_core

# Report cells and area
report_cell_usage > $out_dir/wcb.cells.rpt
report_design_area > $out_dir/wcb.area.rpt
set total 0
set slvt 0
set flops 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match fake* $master]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[string match DFF* $master]} { incr flops }
}
set share [format %.1f [expr {100.0 * $slvt / $total}]]
set figures_file [open $out_dir/wcb.figures.txt w]
puts $figures_file "cells $total"
puts $figures_file "macros $macros"
puts $figures_file "flops $flops"
puts $figures_file "cell_area_um2 [format %.1f $cell_area]"
puts $figures_file "macro_area_um2 [format %.1f $macro_area]"
puts $figures_file "slvt_cells $slvt"
puts $figures_file "slvt_percent $share"
puts "synth: $total cells ($macros macros, $flops flops), $slvt SLVT ($share%)"
puts "synth: cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"

# Report the worst setup paths of each clock
set paths $out_dir/wcb.paths.rpt
file delete $paths
foreach clock {clk_core clk_cfg clk_media} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 -format end > $out_dir/wcb.$clock.end.rpt
  set report [open $out_dir/wcb.$clock.end.rpt]
  set text [read $report]
  close $report
  if {![regexp {slack (-?[0-9.]+)} $text -> slack]} { error "synth: no timed path ends at $clock" }
  puts "synth: worst setup slack at $clock [format %.1f $slack] ps"
  puts $figures_file "slack_$clock [format %.1f $slack]"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 >> $paths
}
close $figures_file

# Show the estimate behind the run's slack note, with the buffers that layout will add
report_estimate -path_count 4 > $out_dir/wcb.estimate.rpt

# List every endpoint that misses its clock
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end > $out_dir/wcb.violations.rpt
