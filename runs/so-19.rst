so-19: sign-off of the 950 MHz grade
====================================

The 950 MHz grade builds release 2.0's RTL in ``build/g950`` with its own
functional constraints (``constraints/func_950.sdc``), design description
(``designs/wcb_950.json``) and configuration (``signoff/wcb_950.toml``), and
with release 2.0's outline, SRAM places and pins read from 2.0's final DEF
(``flow/fixed_floorplan_2.0.tcl``). Synthesis, placement, the tree, routing
and the shift-mode hold stage run at the grade's periods, with the guard of
functional paths within 150 ps of setup taken on the grade's constraints.

Runs on this machine, in order:

- pnr-21: release 2.0 rebuilt from the main sources after the flow changes
  for the grade (commit 63b8fb6 for the make include; floorplan, settings and
  margins scripts as committed in 332972c). Its final DEF is the release's
  byte for byte (SHA-256 d08fa432...cf6, now in ``runs/releases.sha256``),
  which ``make r2-def-check`` compares.
- pnr-22: the grade's layout (``make g950-route``, commit 332972c).
  Synthesis at 1,052.6 ps left 47,235 cells and 6,821.7 um2 (release 2.0:
  6,822.3 um2), so the starting utilization in 2.0's core is (6,821.7 +
  26,242.5) / 61,837.9 = 53.5% against the 54% target. Placement read
  clk_core at -80.5 ps with ideal clocks (2.0: -48.7 ps); the tree and the
  repair after it brought it to +40.1 ps, and routing to +79.1 ps on the
  router's extraction. The shift-mode stage guarded 4,344 nets and cells and
  added 232 hold buffers (2.0: 609). 58,254 cells.
- so-18: ``make signoff`` on 96d3c98 (the same layout). SIGNOFF FAIL only
  because ``runs/signoff.csv`` had no row for ``wcb_950``; every other check
  passed. Of the own checks, the hand-off read-back failed on two model
  figures (see below).
- so-19: ``make signoff SIGNOFF_FLAGS=--record`` on 358ee6c, the same
  layout: **SIGNOFF PASS wcb_950**, 28 checks, and the record row written.

Sign-off figures of so-19
-------------------------

Lines of the report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS wcb_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup/func/SS | 0.086072 ns (at least 0), host_wr_addr[31] to u_ingress.slot_set[3][1]$_DFFE_PP_/D
  hold/func/FF  | 0.012068 ns (at least 0), u_snoop.head_set[1]$_DFFE_PP_/QN to u_directory.line_valid[74][3]$_SDFFE_PP0P_/SI
  period/clk_core | the workload test=workload runs clk_core at 1.053 ns, and the mode func signs it off at 1.0526 ns
  drop/VDD | 0.96686 % (at most 2)
  all      | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
  control  | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

========================================= ===================== =====================
figure                                    release 2.0 (so-14)   release 2.1 (so-19)
========================================= ===================== =====================
setup, worst at SS (func)                 +82.0 ps              +86.1 ps
hold, worst at FF                         +11.8 ps              +12.1 ps
static IR drop, VDD / VSS                 0.92% / 0.76%         0.97% / 0.80%
power on the workload (TT)                117.9 mW              121.8 mW
cells (final netlist)                     57,822                58,254
SLVT share                                3.1%                  3.3%
insertion, latest at SS / FF              319.6 / 216.2 ps      323.2 / 219.1 ps
clk_core skew at SS / FF                  52.4 / 54.0 ps        42.5 / 51.8 ps
clk_core with clk_cfg, skew at SS / FF    57.5 / 61.1 ps        59.1 / 69.7 ps
gated share of clk_core sinks             59.8%                 59.8%
line / branch coverage                    99.7% / 98.3%         99.7% / 98.3%
mutants, all / control (extra benches)    29/30, 19/20          28/30, 19/20
snoop hit latency                         5 cycles              5 cycles
========================================= ===================== =====================

The bench ran every locked run at 1.053 and 2.106 ns with 2.000 core cycles
per line and 8.000 media cycles per block. ``make bench-age`` and ``make
bench-refill`` ran at the grade's period; their logs open with ``clk_core
1.053 ns, clk_media 1.000 ns``, and the age bound run gave 64 and 2 cycles.

Own checks
----------

Every own check of release 2.0 ran on the grade's layout inside ``make
signoff``: the scan shift of all 16 chains (512 bits each, 0 wrong), the
four-state reset simulation, the region table on so-19's parasitics (PASS,
``doc/region_table_950.rst``), the routed floorplan check (53.5% at the
floorplan, pins on their edges), SLVT share and snoop latency, the margins,
the picture (``runs/so-19.png``), the age bound and refill benches, and the
empty ECO, whose DEF is the final DEF but its first line. The grade's inputs
matched what ``scripts/grade_inputs.py`` writes, and the outline check
passed::

  fixed_floorplan: PASS (flow/fixed_floorplan_2.0.tcl is the table of build/pnr/final.def)
  compare_outline: PASS (equal to release 2.0: outline 308.88 BY 207.36, 1091 pins with 1145 shapes (56 of the supplies), 24 SRAMs)

``make outline-check-negative`` moved host_wr_valid by one M4 track in a copy
of the abstract, and the comparison refused it.

The hand-off read-back
----------------------

In so-18 the read-back set two model figures more than 3 ps from flat timing:
the early clock-to-output of host_wr_ready at SS (model 483.0 ps, flat 496.9
ps) and the hold of cfg_arvalid (179.3 against 172.9 ps at SS, 113.6 against
110.5 ps at FF). The first came from the check. Flat timing took the path of
worst slack, which left the reset synchronizer with 12.9 ps of clock
reconvergence credit, while the earliest path, from ``u_ingress.ready_q`` at
483.1 ps, had 28.7 ps of credit. A model gets no such credit, so both sides
now time the figures without it (358ee6c), and host_wr_ready reads 483.0
against 483.1 ps.

The second is the model's own. In one session, with the same parasitics and
constraints, the timer's hold requirement of cfg_arvalid at the model's first
table point (both slews 0) is 152.4 ps for a falling input, and the model
writes 157.9 ps; with every derate at 1.0 the two read 136.2 and 141.9 ps.
cfg_arvalid reaches the AO32x1 gate ``_056559_`` on two inputs, A2 directly
(at about 20 ps) and B2 through three more gates (at about 130 ps). The model
writer credits the gate with both inputs switching together, and the timer
does not, because Y has switched long before B2 arrives. Derating that one
gate alone moves the offset in proportion, and disconnecting B2 in a copy of
the database removes it. The router's setting for joint input switching,
turned off in both sessions, makes the two agree, but it changes 509 of the
model's 1,489 constraint arcs by up to 15 ps, some of them to the optimistic
side of flat timing, so it was not taken. The model is 6.3 ps (SS) and 3.1
ps (FF) pessimistic for hold at this pin, and ``make handoff-check`` stays
failing on it, a listed miss. Every other figure of the 160 at each corner
lies within 1.7 ps (SS) and 1.2 ps (FF).

Mutants
-------

The draw is that of release 2.0, and the verdicts differ in one: mutant 28
(the state after ``if (restart_ack_sync)`` inverted in the core reset branch
of ``u_egress_core.restart_state``), which the locked bench's core reset
tests caught at 1.111 ns (mut-3), survives at 1.0526 ns. The case needs a
core reset whose last edge sees the media side's restart acknowledge fall,
and at the grade's period no run of the locked bench meets that phase.
Mutants 2 and 101 survive as in so-14. The bars hold (28 of 30, 19 of 20),
and mutant 28 is listed until a bench of its own catches it.

Release 2.0 after the changes
-----------------------------

so-20 ran ``make signoff-2.0 SIGNOFF_FLAGS=--release`` on d2667a2 in the main
checkout, with the make include, floorplan, settings, margin and read-back
scripts as the grade left them. It ended SIGNOFF PASS for wcb_128 with the
release bars (29 checks, the record 19 of 19) and the figures of so-14
(setup +82.0 ps, hold +11.8 ps), and every own check passed, the restart bench
at 1.111 ns among them. The read-back, now timed without reconvergence
credit, gave 1.9 ps at SS and 1.5 ps at FF as in release 2.0's run, and
``make r2-def-check`` found the DEF the release's.

Not run here: a sign-off of the grade with the release bars.
