# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/1_floorplan.odb

# Swap each flop for its scan twin
# The kit's scan_replace crashes on this platform, so the swap is made on the
# database. DFFHQN becomes SDFH and DFFLQN becomes SDFL, same drive and Vt,
# both with an inverted output. The scan enable goes to scan_en, and the scan
# input is looped from the flop's own output until the chains are stitched,
# so that no input floats and the function with scan_en low is unchanged.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} [$old_master getName] -> edge drive vt]} continue
  set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL" || $new_master eq ""} {
    utl::error FLW 10 "no scan twin for [$old_master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Check that no flop without scan is left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
    puts "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan swap: $swapped flops swapped, $plain left without scan"
if {$plain > 0} {
  utl::error FLW 11 "$plain flops are left without scan"
}

# Save the scan netlist
write_db $results/2_scan.odb
write_def $results/2_scan.def
write_verilog $results/2_scan.v
