# Final views

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

# Read the routed design after its ECO
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_db $results/8_eco.odb

# Count what is placed
set block [ord::get_db_block]
set counts [dict create cells 0 fillers 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {[string match FILLER* $master]} {
    dict incr counts fillers
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
puts "finish: [dict get $counts cells] cells, [dict get $counts macros] macros, [dict get $counts taps] taps, [dict get $counts fillers] fillers"

# Write the database, the DEF and the netlist
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Merge the cell layouts into the GDS with KLayout
# The memories have no layout of their own and stay empty cells.
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set lefs [concat [list $tech_lef] $cell_lefs $memory_lefs]
set merge_log [exec klayout -zz -rd tech=$platform_dir/KLayout/asap7.lyt -rd layout_file=$results/final.def \
  -rd lefs=[join $lefs " "] -rd gds=[join $cell_gds " "] -rd allow_empty=$gds_allow_empty \
  -rd out=$results/final.gds -r [file join [file dirname [info script]] .. scripts merge_gds.py] 2>@1]
puts $merge_log
puts "finish: wrote $results/final.gds"
