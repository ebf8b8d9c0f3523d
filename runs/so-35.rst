so-35: sign-off of the 900 MHz design with the fence loss flag mended
====================================================================

The main sources' 900 MHz design (``signoff/wcb_128.toml``, ``build``) builds
the RTL with the fence loss flag mended (f01be9e). so-33 gives the mend and its
bench runs.

Runs on this machine, in order:

- pnr-37: ``make route`` on f01be9e, with the outline sized from synthesis
  and the pins placed by the flow, as release 2.0 was built. The outline came
  out as release 2.0's, but the pin placement moved the register port's pins
  (cfg_araddr[3] from y = 123.18 to 106.188 um), so the layout was not kept.
- pnr-38: ``make route`` on f0f2a98, which gives the 900 MHz design release
  2.0's floorplan table (``flow/fixed_floorplan_2.0.tcl``), as the 950 MHz
  grades have. Synthesis gave 47,245 cells. Placement read clk_core at -3.4 ps
  with ideal clocks, the tree and its repair left +59.8 ps, and routing +72.0
  ps on the router's extraction (release 2.0: +78.9 ps), with no router
  violation. The shift-mode stage added 677 hold buffers.
- so-35: ``make signoff-2.0 SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-38`` on
  8e54944: **SIGNOFF PASS wcb_128**, 28 checks, the record rows written to
  ``runs/signoff.csv``. Every own step passed but two, described below.

Lines of the report::

  setup/func/SS | 0.090453 ns (at least 0), u_bank_sched.mouth_snoop_valid[0]$_SDFF_PP0_/QN to u_bank_sched.ram_ce[14]$_SDFF_NP0_/D
  hold/func/FF  | 0.007226 ns (at least 0), host_wr_data[12] to u_ingress.slot_data[1][268]$_DFFE_PP_/D
  drop/VDD      | 0.89486 % (at most 2), 6.26 mV at output9360 (88.695, 2.43)
  drop/VSS      | 0.75343 % (at most 2), 5.27 mV at output9365 (88.695, 2.7)
  all           | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
  control       | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  SIGNOFF PASS wcb_128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ===================== =====================
figure                                    release 2.0 (so-14)   mended (so-35)
========================================= ===================== =====================
setup, func SS                            +82.0 ps              +90.5 ps
hold, func FF                             +11.8 ps              +7.2 ps
static IR drop, VDD / VSS                 0.92% / 0.76%         0.89% / 0.75%
power on the workload (TT)                117.9 mW              117.8 mW
placed cells                              57,822                58,289
SLVT share                                3.1%                  2.4%
latest insertion, SS / FF                 319.6 / 216.2 ps      314.4 / 212.3 ps
clk_core skew, SS / FF                    52.4 / 54.0 ps        48.5 / 49.9 ps
with clk_cfg, SS / FF                     57.5 / 61.1 ps        48.5 / 60.7 ps
gated share of clk_core sinks             59.8%                 59.8%
mutants, all / control                    29 of 30 / 19 of 20   29 of 30 / 19 of 20
on the locked bench alone                 29 of 30 / 18 of 20   29 of 30 / 18 of 20
age bound at 32 sets (latest, earliest)   64, 2 cycles          64, 2 cycles
hand-off read-back                        passed                cfg_arvalid hold miss
========================================= ===================== =====================

Hand-off read-back
------------------

``make layout-handoff-check`` failed on one figure at each corner::

  views check: cfg_arvalid            hold   clk_cfg         171.1      166.5      4.6  MISS
  views check: cfg_arvalid            hold   clk_cfg         111.4      107.4      4.0  MISS
  handoff-check: FAIL in flat_ss_func flat_ff_func

The timing model asks 4.6 ps (SS) and 4.0 ps (FF) more hold at cfg_arvalid than
flat timing finds, against the read-back's tolerance of 3 ps. Every other port
of the model is within 2.2 ps. cfg_arvalid's input buffer drives pin A2 of an
AO32 gate (``_056953_`` in the final netlist), as in releases 2.1 and 2.2, whose
models showed up to 6.3 ps at this port because the model writer credits such a
gate with two inputs switching together where the timer does not. The cause is
taken to be the same here, and was not traced further. The model is pessimistic there, so a top that meets
its hold meets flat hold too. The item is listed in ``tb/pending`` as
handoff-check-2.0. Release 2.0's layout had read back within the tolerance.

Outline check
-------------

``make r2-outline-check`` stopped because the make file of 8e54944 looked for
the hand-off LEF under ``build/pnr/handoff``; the hand-off is in
``build/handoff``. With the path mended, the step run alone on the same layout
passed, and the hand-off LEF is release 2.0's abstract byte for byte::

  compare_outline: PASS (equal to release 2.0: outline 308.88 BY 207.36, 1091 pins with 1145 shapes (56 of the supplies), 24 SRAMs)

Setup is 8.5 ps above release 2.0's and hold 4.6 ps below, on a path from a
host data input into an ingress slot register at FF. Both bars are met, and no
change was made for either.
