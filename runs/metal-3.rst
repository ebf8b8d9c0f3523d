metal-3, so-36 and so-37: metal-only trial on the mended spare-cell grade
=========================================================================

The trial of metal-1 ran again on the routed database of the main sources'
spare-cell grade with the fence loss flag mended (pnr-35, signed off in so-33),
with the same scripts. ``make metal-trial`` copies the database to
``build/metal`` and runs ``flow/metal_trial.tcl`` on it, and ``make
signoff-metal`` signs the result off with ``signoff/wcb_metal.toml``, whose
frozen table starts at pnr-35's final DEF and keeps the base layers, pins,
outline and logic. The trial is not released.

Lines of the stage's log (metal-3, on f01be9e's layout, 120 s)::

  metal: 66 of 66 islands have a free inverter pair
  metal: chose _003537_ (u_quadrant_3.evc_data[114]$_DFFE_PP_/QN, fanout 1), the register output nearest to a free pair (island 58, 1.848 um) with setup +484.0 ps at SS and hold +50.9 ps at FF against 300 and 50 ps, after 13 nearer outputs
  metal: cells 0 added, 0 removed, 0 resized, 0 moved, 2 spares reconnected (spare_58_inv_0, spare_58_inv_1), load cells moved to the pair's output: 1
  metal: 4 nets with new wires: _003537_, spare_58_inv_0_out, spare_58_inv_1_out, spare_58_low
  metal: 0 router violations, 0 wiring faults
  metal: through u_quadrant_3.evc_data[114]$_DFFE_PP_/QN, setup at SS +484.0 -> +456.9 ps, hold at FF +50.9 -> +60.9 ps

The 13 nearer outputs were passed over for a setup below 300 ps or a hold
below 50 ps. The worst setup and hold of every clock on the router's
extraction stayed as they were (clk_core +48.8 ps setup at SS, +12.3 ps hold at
FF). The final DEF's SHA-256 begins ae4a34a0.

so-36 was ``make signoff-metal SIGNOFF_FLAGS=--record`` on dc31a0f. It passed
29 checks and wrote the 17 record rows of wcb_metal to ``runs/signoff.csv``,
and failed on record alone::

  PASS  frozen       4 of 4 items passed
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row wcb_metal:record: remove the row
  SIGNOFF FAIL wcb_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The row was dropped (1193e75), and so-37, ``make signoff-metal`` on 8674587,
compared the trial with those rows and passed::

  PASS  frozen       4 of 4 items passed
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

========================================= ===================== =====================
figure                                    pnr-35 (so-33)        trial (so-36)
========================================= ===================== =====================
setup, worst at SS (func)                 +52.9 ps              +52.9 ps
hold, worst at FF                         +11.0 ps              +11.0 ps
static IR drop, VSS                       1.25%                 1.25%
power on the workload (TT)                122.13 mW             122.13 mW
placed cells                              58,999                58,999
wire length                               1,039,504.2 um        1,039,507.4 um
vias                                      761,890               761,895
cells added, removed, resized, moved                            0, 0, 0, 0
nets routed again                                               4
DRC, router violations                    0, 0                  0, 0
========================================= ===================== =====================

so-36's equivalence proved the trial's netlist equal to the synthesized one
(11,763 of 11,763 registers' next states, 624 outputs). As in metal-1, the
project's own checks were not run on the trial, since its netlist differs from
pnr-35's by two reconnected inverters on one functional net and no scan net.
