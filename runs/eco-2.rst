eco-2: revision 2 as an ECO on the frozen layout
================================================

Revision 2 adds ERR_STATUS.FENCE_ERROR, its enable in IRQ_ENABLE bit 5 and the
ID 0x5743_4202. It was made as an ECO on the routed database of release 1.0
(the layout of pnr-11, byte for byte that of pnr-9), with the RTL, model and
testbench changes in ``eco/change.patch`` and the database edits in
``eco/eco.tcl``. ``make eco`` applied both, then ``make eco-bench``,
``make eco-equiv``, ``signoff run signoff/wcb_eco.toml`` (run so-5) and the
ECO's own targets ran on the result.

Approach
--------

Synthesis of the patched RTL restructured most of the design (44,105 cells
against 44,192, with 9,016 registers whose input cones no longer matched the
frozen netlist gate for gate), so its cones could not be copied into the
database. The edits build the new logic from the frozen netlist's own cones
of bit 4 instead: bit 5 of ERR_STATUS and IRQ_ENABLE uses the same write
decodes, write data and reset nets, found from the registers that use them.
Equivalence then proves the hand-made logic right.

The two new core flops sit on the ungated trunk, as host_fence_done and the
other fence flops of the egress core do, because a fence can complete while
the egress gate is off. Each new flop takes the clock leaf and scan enable
of the nearest flop of its unit on that branch and enters the scan chain
just ahead of it:

.. code-block:: text

  eco: u_egress_core.fence_error_hold$_SDFF_PP0_ on clknet_leaf_0_clock_tap_north_net, chain ahead of u_egress_core.fence_complete$_SDFF_PP0_
  eco: u_egress_core.evt_fence_error$_SDFF_PP0_ on clknet_leaf_1_clock_tap_centre_net, chain ahead of u_egress_core.sts_fifo_blocks\[1\]$_SDFF_PP0_
  eco: u_regs.err_status_q\[5\]$_SDFF_PP0_ on clknet_leaf_3_clk_cfg, chain ahead of u_regs.parity_inject_q$_SDFFE_PP0P_
  eco: u_regs.irq_enable_q\[5\]$_SDFFE_PP0P_ on clknet_leaf_3_clk_cfg, chain ahead of u_regs.parity_inject_q$_SDFFE_PP0P_

A first trial named the two register flops with bare brackets, where the
database keeps a register's brackets escaped. Sign-off then read seven of
their nets as unrouted (``parasitics: 7 of 58742 loaded nets have no or
partial parasitics``), and the cells were renamed with escaped brackets.

Cells added, removed and resized
--------------------------------

``make eco-cone`` (``scripts/eco_cone.py``) compares the ECO netlist with the
frozen one and follows every changed cell to the registers that it reaches.
It passes when each lies in the cone of the registers that revision 2 adds
or alters (``eco/cone.txt``), and fails when the interrupt is left out of
that list (``make eco-cone-negative``).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - cell
     - kind
     - reaches
   * - u_egress_core.fence_error_hold, u_egress_core.evt_fence_error
     - added, SDFHx1_ASAP7_75t_R
     - new registers
   * - u_regs.err_status_q[5], u_regs.irq_enable_q[5]
     - added, SDFHx1_ASAP7_75t_R
     - new registers
   * - eco_fence_error_hold_gate, eco_fence_error_quiet_gate, eco_fence_error_event_gate
     - added, NOR3x1, OA21x2, NOR2x1
     - fence_error_hold, evt_fence_error
   * - eco_fence_error_event_inv, eco_write_data_5_inv, eco_err_status_5_gate
     - added, INVx1, INVx1, OA331x1
     - err_status_q[5]
   * - eco_err_status_5_inv, eco_irq_enable_5_inv
     - added, INVx1
     - err_status_q[5] or irq_enable_q[5], cfg_rdata[5], cfg_irq
   * - eco_irq_enable_5_gate
     - added, AO33x2
     - irq_enable_q[5]
   * - eco_irq_terms_gate
     - added, AO21x1
     - cfg_irq
   * - eco_read_err_word_inv, eco_read_5_terms_gate, eco_read_5_gate
     - added, INVx1, AO32x1, OR2x2
     - cfg_rdata[5]
   * - eco_read_1_gate
     - added, OR2x2
     - cfg_rdata[1]
   * - _053365_ (OR3x1), _053373_ (AO33x2), _081223_ (AO332x1)
     - rewired
     - cfg_rdata[0], cfg_rdata[1], cfg_irq
   * - u_regs.cfg_rdata[5]
     - rewired (D)
     - itself
   * - u_egress_core.fence_complete, u_egress_core.sts_fifo_blocks[1], u_regs.parity_inject_q
     - rewired (SI)
     - scan path only

No cell was removed, resized or moved. ``eco_cone: 18 added, 0 removed, 0
resized, 7 rewired``.

Equivalence
-----------

``make eco-equiv`` ran the two steps of CI: the patched RTL against its
synthesized netlist, then the ECO netlist against that netlist register by
register. Both ended ``Verdict: EQUIVALENT (exit 0)``, the second with
"mode strict, register by register, assuming inputs held at constants:
scan_en=0". Sign-off's own equiv and rtl checks passed on the same files.

Router and stage
----------------

.. code-block:: text

  eco: after the edits: cells 18 added, 0 removed, 0 resized, 0 moved; 43 nets with other pins
  eco: after legalization: cells 18 added, 0 removed, 0 resized, 0 moved; 43 nets with other pins
  eco: 43 nets to route again, 25 of them unrouted
  eco: 0 violations after detailed routing
  eco: 0 router violations, 0 wiring faults
  eco: 48 nets with new wires take the router's extraction, the others keep sign-off's

Detailed routing of the touched nets took 0.8 s and left 0 violations. Total
wire length went from 981,870 to 982,270 um (sign-off figures). Sign-off
counted 49 nets rerouted, the 43 with new pins and six neighbours that the
router moved.

Frozen check
------------

.. code-block:: text

  PASS  frozen       27 of 27 items passed, 279 s
          note: netlist: frozen.except allows 25 changes
          note: clock_tree: frozen.except allows 4 changes
          note: logic: frozen.except allows 11 changes
          note: base_layers: frozen.except allows 330 changes
          note: layer/M1: frozen.except allows 41 changes
          note: layer/M7: frozen.except allows 5 changes

Without the exceptions the same layout failed frozen with 9 of 26 items
passed (netlist 25 changes, clock_tree 4, logic 11, base_layers 330, and
wires on every layer from M1 to M7). Ports, pins, pin order, outline,
placement and M8, M9 and V7, V8 passed unchanged with no exception. The
ECO's goals passed: cells_added 18 (at most 18), cells_removed, cells_resized
and cells_moved 0.

Timing before and after
-----------------------

Before is the frozen layout on its sign-off's parasitics, after is so-5 on
the ECO layout, both per clock from ``make margins`` and ``make
eco-margins`` (setup at SS in func, hold at FF). TNS is 0 in both, since no
path has negative slack.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, worst of all (so-4, so-5)
     - +61.0 ps
     - +60.9 ps
   * - setup, clk_core to clk_core
     - +89.0 ps
     - +89.0 ps
   * - setup, clk_cfg to clk_cfg
     - +1358.7 ps
     - +1358.6 ps
   * - setup, clk_media to clk_media
     - +186.6 ps
     - +186.6 ps
   * - setup, clk_core to clk_cfg
     - +501.6 ps
     - +502.1 ps
   * - setup, host inputs
     - +63.1 ps
     - +63.3 ps
   * - hold at FF, func and shift
     - +10.3 ps
     - +10.3 ps
   * - insertion delay, SS and FF
     - 344.3, 235.1 ps
     - 344.3, 235.1 ps
   * - clk_core skew, SS and FF
     - 47.3, 57.6 ps
     - 47.3, 57.6 ps
   * - clk_core and clk_cfg skew, SS and FF
     - 47.3, 59.7 ps
     - 47.3, 59.7 ps
   * - gated share of clk_core sinks
     - 59.5% (10,543 sinks)
     - 59.5% (10,545 sinks)

The ECO stage itself timed the start and the result on the frozen
sign-off's parasitics, with only the rerouted nets extracted again, and
found the same figures within 1.6 ps (clk_cfg setup at SS 498.6 before,
500.2 after).

Own checks on the ECO layout
----------------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-scan-sim``
     - SCAN PASS, 512 bits shifted through each of the 16 chains, 11,195
       flops stitched
   * - ``make eco-reset-sim``
     - X CHECK PASS
   * - ``make eco-route-check``
     - PASS, every floorplan and scan target
   * - ``make eco-clock-table``
     - PASS on so-5's parasitics, table above
   * - ``scripts/final_figures.py`` on the ECO netlist and so-5's snoop run
     - PASS, 1,135 SLVT of 53,718 cells (2.1%), snoop hit latency 5 cycles
   * - ``make eco-handoff-check``
     - PASS, 0 warnings, 160 model figures per corner within 0.6 ps of flat
       timing

Time
----

Synthesis of the patched copy 7 s, the ECO stage 77 s, the equivalence
steps 12 s, scan and reset simulations 8 s, the region table, margins and
hand-off with its read-back under a minute together, and so-5 about 34
minutes, most of it in the DRC deck (2,004 s).

Not checked
-----------

so-5 ran with the bench of the first patch, whose 13 runs the design check
refused (``bench/runs: 13 runs (at most 12)``). Every other check passed.
The patch now runs ``errors`` and ``fence_error`` in one entry, and the
release run of release-1.1 signs off that state. The layout, netlist and
parasitics do not depend on the bench. The new core-to-register path of the
fence error event was not reported on its own, only through the clock group
margins above.
