metal-1 and so-27: metal-only trial on release 2.2
==================================================

The trial shows that a fix can use release 2.2's spare cells without a change
to the base layers. ``make metal-trial`` copies the routed database of pnr-28
to ``build/metal`` and runs ``flow/metal_trial.tcl`` on it, and ``make
signoff-metal`` signs the result off with ``signoff/wcb_metal.toml``, whose
frozen table starts at pnr-28's final DEF and keeps the base layers, pins,
outline and logic. The trial is not released.

The stage looks for a register output within 10 um of an island whose
inverter pair is still on its tie net, with at least 300 ps of setup at SS and
50 ps of hold at FF on the router's extraction, and takes the nearest one. It
splices the pair between the driver and its loads, so the function is kept,
and routes the touched nets again. Lines of its log::

  metal: chose _002976_ (u_quadrant_1.evc_data[65]$_DFFE_PP_/QN, fanout 1), the register output nearest to a free pair (island 49, 0.245 um) with setup +509.7 ps at SS and hold +51.5 ps at FF against 300 and 50 ps, after 0 nearer outputs
  metal: cells 0 added, 0 removed, 0 resized, 0 moved, 2 spares reconnected (spare_49_inv_0, spare_49_inv_1), load cells moved to the pair's output: 1
  metal: 4 nets with new wires: _002976_, spare_49_inv_0_out, spare_49_inv_1_out, spare_49_low
  metal: 0 router violations, 0 wiring faults
  metal: through u_quadrant_1.evc_data[65]$_DFFE_PP_/QN, setup at SS +509.7 -> +497.5 ps, hold at FF +51.5 -> +55.9 ps

The tie net ``spare_49_low`` is among the routed nets because it lost two
pins. No other net changed, and the worst setup and hold of every clock on the
router's extraction stayed as they were (clk_core +52.5 ps setup at SS, +9.1 ps
hold at FF). The trial's final DEF (SHA-256 d7484c16...) was the same in three
runs.

Frozen check
------------

``signoff run signoff/wcb_metal.toml --only frozen`` on the trial::

  PASS  frozen       4 of 4 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

On a copy of the trial's DEF with ``spare_49_inv_1`` moved by one site, the
same check failed on the base layers::

  FAIL  frozen       3 of 4 items passed
          fail base_layers: 2 changes: spare_49_inv_1 (INVx2_ASAP7_75t_R gone from 258.714 38.88 R0), spare_49_inv_1 (INVx2_ASAP7_75t_R new at 258.768 38.88 R0)

and on a copy whose load took the first inverter's output, which inverts the
function, on the logic as well.

Sign-off (so-27)
----------------

so-27 is ``make signoff-metal`` on 8b72f8d in the main checkout, with pnr-28
as the start.

Lines of its report::

  PASS  frozen       4 of 4 items passed
  ERROR record       0 of 1 items passed
          runs/signoff.csv has no row for wcb_metal: run once with --record, and commit it
  SIGNOFF FAIL wcb_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed, the frozen table's four items with 0
changes each. The record check had no row to compare with, because the
trial's first sign-off ran without ``--record``; a run of ``make signoff-metal
SIGNOFF_FLAGS=--record`` writes it, and until then the item stands in
``tb/pending``.

========================================= ===================== =====================
figure                                    pnr-28 (so-26)        trial (so-27)
========================================= ===================== =====================
setup, worst at SS (func)                 +55.5 ps              +55.5 ps
hold, worst at FF                         +8.7 ps               +8.7 ps
static IR drop, VDD                       0.92%                 0.92%
power on the workload (TT)                122.36 mW             122.36 mW
placed cells                              59,080                59,080
clock skew (sign-off's own figure)        61.4 ps               61.4 ps
wire length                               1,075,769.3 um        1,075,770.5 um
vias                                      755,743               755,749
cells added, removed, resized, moved                            0, 0, 0, 0
nets routed again                                               4
DRC, router violations                    0, 0                  0, 0
========================================= ===================== =====================

The sign-off's equivalence proved the trial's netlist equal to the
synthesized one (11,760 of 11,760 registers' next states, 624 outputs), and
its RTL check found no difference in 64 random runs.

Not run on the trial: the project's own checks (scan shift and reset
simulations, region table, hand-off), since its netlist differs from pnr-28's
by two reconnected inverters on one functional net and no scan net.
