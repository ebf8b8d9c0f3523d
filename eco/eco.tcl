# Database edits of the ECO

# Revision 2: ERR_STATUS.FENCE_ERROR, IRQ_ENABLE bit 5 and ID 0x5743_4202.
# Existing signals are found from the registers that use them, by a path of
# pins back through the gates that drive them. The frozen netlist's gate and
# net names come from synthesis and carry no meaning.

set dbu [$block getDbUnitsPerMicron]

# Find a net by walking back from a register pin
# Each further pin names an input of the cell that drives the net reached so far.
proc eco_tap {inst_name pin args} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 120 "eco: no cell $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  foreach input $args {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 121 "eco: [$net getName] has no driving cell on the way from $inst_name/$pin"
    }
    set net [[$driver findITerm $input] getNet]
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 122 "eco: [$net getName] has no driving cell"
}

# Add a cell with its connections
# Each pin gets a net object or the name of a new net.
set eco_cells {}
proc eco_cell {name master_name connections} {
  global eco_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 123 "eco: no cell master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    if {![string match *_p_odb__dbNet $net]} {
      set existing [$block findNet $net]
      if {$existing eq "NULL"} {
        set existing [odb::dbNet_create $block $net]
      }
      set net $existing
    }
    [$inst findITerm $pin] connect $net
  }
  lappend eco_cells $inst
  return $inst
}

proc eco_rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Registers that the change touches
# The database keeps the brackets of a register's name escaped, as the
# netlist's escaped names have them, and new registers are named alike.
set done_flop   {u_egress_core.host_fence_done$_SDFF_PP0_}
set error_flop  {u_egress_core.host_fence_error$_SDFF_PP0_}
set media_event {u_egress_core.evt_media_reset$_SDFF_PP0_}
set hold_flop   {u_egress_core.fence_error_hold$_SDFF_PP0_}
set event_flop  {u_egress_core.evt_fence_error$_SDFF_PP0_}
set err_flop    {u_regs.err_status_q\[5\]$_SDFF_PP0_}
set enable_flop {u_regs.irq_enable_q\[5\]$_SDFFE_PP0P_}
set err_bit4    {u_regs.err_status_q\[4\]$_SDFF_PP0_}
set enable_bit4 {u_regs.irq_enable_q\[4\]$_SDFFE_PP0P_}

# Tap the core side
set done_n     [eco_tap $done_flop QN]
set error_n    [eco_tap $error_flop QN]
set core_reset [eco_tap $media_event D B]

# Tap the register side
# Bit 4 of ERR_STATUS and IRQ_ENABLE is built from the same decodes that
# bit 5 needs, and AGE_LIMIT bit 5 holds the write data of bit 5.
set cfg_running      [eco_tap $err_bit4 D C1]
set err_write_n      [eco_tap $err_bit4 D B2]
set enable_write_n   [eco_tap $enable_bit4 D A2]
set enable_write     [eco_tap $enable_bit4 D B2]
set write_data_5     [eco_tap {u_regs.age_limit_q\[5\]$_SDFFE_PP0P_} D A2]
set read_fire        [eco_tap {u_regs.cfg_rdata\[4\]$_SDFFE_PP0P_} D B2]
set read_enable_word [eco_tap {u_regs.cfg_rdata\[4\]$_SDFFE_PP0P_} D B1]
set read_err_word_n  [eco_tap {u_regs.cfg_rdata\[4\]$_SDFFE_PP0P_} D C A B1]
set read_id_word     [eco_tap {u_regs.cfg_rdata\[0\]$_SDFFE_PP0P_} D B2 C]
set irq_terms        [eco_tap {u_regs.cfg_irq$_SDFF_PP0_} D C2]

# Hold the fence error for two core cycles
eco_cell $hold_flop SDFHx1_ASAP7_75t_R [list D eco_fence_error_hold_d QN eco_fence_error_hold_n]
eco_cell eco_fence_error_hold_gate NOR3x1_ASAP7_75t_R [list A $done_n B $error_n C $core_reset Y eco_fence_error_hold_d]
eco_cell $event_flop SDFHx1_ASAP7_75t_R [list D eco_fence_error_event_d QN eco_fence_error_event_n]
eco_cell eco_fence_error_quiet_gate OA21x2_ASAP7_75t_R [list A1 $done_n A2 $error_n B eco_fence_error_hold_n Y eco_fence_error_quiet]
eco_cell eco_fence_error_event_gate NOR2x1_ASAP7_75t_R [list A eco_fence_error_quiet B $core_reset Y eco_fence_error_event_d]

# Set and clear ERR_STATUS bit 5
eco_cell $err_flop SDFHx1_ASAP7_75t_R [list D eco_err_status_5_d QN eco_err_status_5_n]
eco_cell eco_err_status_5_inv INVx1_ASAP7_75t_R [list A eco_err_status_5_n Y eco_err_status_5]
eco_cell eco_fence_error_event_inv INVx1_ASAP7_75t_R [list A eco_fence_error_event_n Y eco_fence_error_event]
eco_cell eco_write_data_5_inv INVx1_ASAP7_75t_R [list A $write_data_5 Y eco_write_data_5_n]
eco_cell eco_err_status_5_gate OA331x1_ASAP7_75t_R [list A1 eco_fence_error_event A2 eco_err_status_5 A3 eco_err_status_5 \
  B1 eco_fence_error_event B2 $err_write_n B3 eco_write_data_5_n C1 $cfg_running Y eco_err_status_5_d]

# Write IRQ_ENABLE bit 5
eco_cell $enable_flop SDFHx1_ASAP7_75t_R [list D eco_irq_enable_5_d QN eco_irq_enable_5_n]
eco_cell eco_irq_enable_5_inv INVx1_ASAP7_75t_R [list A eco_irq_enable_5_n Y eco_irq_enable_5]
eco_cell eco_irq_enable_5_gate AO33x2_ASAP7_75t_R [list A1 $cfg_running A2 $enable_write_n A3 eco_irq_enable_5 \
  B1 $cfg_running B2 $enable_write B3 $write_data_5 Y eco_irq_enable_5_d]

# Add bit 5 to the interrupt
set irq_gate [eco_driver [eco_tap {u_regs.cfg_irq$_SDFF_PP0_} D]]
eco_cell eco_irq_terms_gate AO21x1_ASAP7_75t_R [list A1 eco_irq_enable_5 A2 eco_err_status_5 B $irq_terms Y eco_irq_terms]
eco_rewire $irq_gate C2 [[ord::get_db_block] findNet eco_irq_terms]

# Read bit 5 of ERR_STATUS and IRQ_ENABLE
set read_5_net [eco_tap {u_regs.cfg_rdata\[5\]$_SDFFE_PP0P_} D]
eco_cell eco_read_err_word_inv INVx1_ASAP7_75t_R [list A $read_err_word_n Y eco_read_err_word]
eco_cell eco_read_5_terms_gate AO32x1_ASAP7_75t_R [list A1 $read_fire A2 $read_enable_word A3 eco_irq_enable_5 \
  B1 eco_read_err_word B2 eco_err_status_5 Y eco_read_5_terms]
eco_cell eco_read_5_gate OR2x2_ASAP7_75t_R [list A $read_5_net B eco_read_5_terms Y eco_read_5_d]
eco_rewire [$block findInst {u_regs.cfg_rdata\[5\]$_SDFFE_PP0P_}] D [$block findNet eco_read_5_d]

# Read the ID as 0x5743_4202
# The ID word's term leaves the OR of read data bit 0, whose third input then
# repeats its second, and joins read data bit 1.
set read_0_or [eco_driver [eco_tap {u_regs.cfg_rdata\[0\]$_SDFFE_PP0P_} D B2]]
eco_rewire $read_0_or C [[$read_0_or findITerm B] getNet]
set read_1_gate [eco_driver [eco_tap {u_regs.cfg_rdata\[1\]$_SDFFE_PP0P_} D]]
set read_1_value [[$read_1_gate findITerm B2] getNet]
eco_cell eco_read_1_gate OR2x2_ASAP7_75t_R [list A $read_1_value B $read_id_word Y eco_read_1_value]
eco_rewire $read_1_gate B2 [$block findNet eco_read_1_value]

# Place each new cell at the centre of the cells that it connects to
# Cells joined only to other new cells take their places from those, so
# the centres are found over a few rounds.
proc eco_neighbours {inst} {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend others $other_inst
      }
    }
  }
  return $others
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $eco_cells {
    set xs {}
    set ys {}
    foreach other [eco_neighbours $inst] {
      if {![dict exists $placed [$other getName]]} continue
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $eco_cells {
  if {![$inst isPlaced]} {
    utl::error FLW 124 "eco: [$inst getName] has no placed neighbour"
  }
}

# Clock, scan enable and chain of each new flop
# A new flop takes the clock leaf and scan enable net of the nearest flop of
# its unit on the same branch, and enters the chain just ahead of it, so
# that the chain stays in one clock domain and the new shift path starts
# and ends on one leaf.
proc eco_nearest_flop {inst unit leaf_pattern} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set name [$other getName]
    if {![string match $unit.* $name]} continue
    if {![string match SDF* [[$other getMaster] getName]]} continue
    # A synchronizer's second stage follows its first stage in the chain
    if {[regexp {u_(reset_)?sync[^.]*\.(q|rst)} $name]} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match $leaf_pattern [$clock getName]]} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 125 "eco: no flop of $unit on $leaf_pattern near [$inst getName]"
  }
  return $best
}

foreach {flop_name unit leaf_pattern} [list \
    $hold_flop   u_egress_core {clknet_leaf_*_clock_tap_*} \
    $event_flop  u_egress_core {clknet_leaf_*_clock_tap_*} \
    $err_flop    u_regs        {clknet_leaf_*_clk_cfg} \
    $enable_flop u_regs        {clknet_leaf_*_clk_cfg}] {
  set flop [$block findInst $flop_name]
  set next [eco_nearest_flop $flop $unit $leaf_pattern]
  set chain_in [[$next findITerm SI] getNet]
  [$flop findITerm CLK] connect [[$next findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  [$flop findITerm SI] connect $chain_in
  eco_rewire $next SI [[$flop findITerm QN] getNet]
  puts "eco: $flop_name on [[[$next findITerm CLK] getNet] getName], chain ahead of [$next getName]"
}

puts "eco: [llength $eco_cells] cells added"
