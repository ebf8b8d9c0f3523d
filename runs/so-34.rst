so-34: sign-off of the 950 MHz grade with the fence loss flag mended
===================================================================

The main sources' 950 MHz grade without spare cells (``signoff/wcb_950.toml``,
``build/g950``) builds the RTL with the fence loss flag mended (f01be9e), with
the grade's constraints, design description and release 2.0's floorplan table,
as release 2.1 does. so-33 gives the mend and its bench runs.

Runs on this machine, in order:

- pnr-36: ``make g950-route`` on f01be9e. Synthesis gave 47,221 cells (11,758
  flops) and 6,821.9 um2, 53.5% at the floorplan. Placement read clk_core at
  -37.4 ps with ideal clocks, the tree and its repair left +28.0 ps, and
  routing +47.5 ps on the router's extraction (release 2.1, pnr-22: +79.1 ps),
  with no router violation. The shift-mode stage added 263 hold buffers.
- so-34: ``make signoff-2.1 SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-36`` on
  cb1a8cb: **SIGNOFF PASS wcb_950**, 28 checks, the record rows written to
  ``runs/signoff.csv``, and every own step passed, the hand-off read-back, the
  grade's inputs and the outline check against release 2.0 included.

The sign-off started while a sign-off of ``wcb_spare``, started by mistake,
ran beside it for some minutes (so-33 describes it). It shared only the
machine, and the figures below are so-34's own.

Lines of the report::

  setup/func/SS | 0.048065 ns (at least 0), host_wr_addr[32] to u_ingress.slot_set[2][2]$_DFFE_PP_/D
  hold/func/FF  | 0.01272 ns (at least 0), u_bank_sched.ing_rd_id[0]$_SDFFE_PP0P_/QN to u_bank_sched.ing_rd_id[1]$_SDFFE_PP0P_/SI
  drop/VDD      | 0.96243 % (at most 2), 6.74 mV at output9598 (88.695, 2.43)
  drop/VSS      | 0.867 % (at most 2), 6.07 mV at clkbuf_leaf_7_clock_tap_centre_net (54.648, 102.06)
  all           | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
  control       | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  SIGNOFF PASS wcb_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own steps::

  handoff-check: PASS (abstract, model, netlist, constraints and parasitics read back at SS and FF)
  compare_outline: PASS (equal to release 2.0: outline 308.88 BY 207.36, 1091 pins with 1145 shapes (56 of the supplies), 24 SRAMs)
  signoff-2.1: every step of the 950 MHz grade passed

========================================= ===================== =====================
figure                                    release 2.1 (so-19)   mended (so-34)
========================================= ===================== =====================
setup, func SS                            +86.1 ps              +48.1 ps
hold, func FF                             +12.1 ps              +12.7 ps
static IR drop, VDD / VSS                 0.97% / 0.80%         0.96% / 0.87%
power on the workload (TT)                121.8 mW              121.9 mW
placed cells                              58,254                58,053
SLVT share                                3.3%                  2.5%
latest insertion, SS / FF                 323.2 / 219.1 ps      313.0 / 211.9 ps
clk_core skew, SS / FF                    42.5 / 51.8 ps        46.9 / 48.5 ps
with clk_cfg, SS / FF                     59.1 / 69.7 ps        51.5 / 57.8 ps
gated share of clk_core sinks             59.8%                 59.8%
mutants, all / control                    29 of 30 / 19 of 20   29 of 30 / 19 of 20
on the locked bench alone                 28 of 30 / 18 of 20   28 of 30 / 18 of 20
age bound at 32 sets (latest, earliest)   64, 2 cycles          64, 2 cycles
hand-off read-back                        cfg_arvalid hold miss passed
========================================= ===================== =====================

The clock figures are those of ``make clock-table-final`` on so-34's
parasitics. Setup reads 38 ps below release 2.1's, on the same class of path
(a host input into an ingress slot register), as in release 2.2 (+55.5 ps)
and the mended spare-cell grade (+52.9 ps). No attempt was made to win it
back, and the bar is met. With the read-back passing, tb/pending drops
handoff-check-2.1.
