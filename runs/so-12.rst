so-12: the first whole sign-off of release 2.0
==============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 LAYOUT_RUN=pnr-16`` ran on
commit fcb81f1 in the working checkout, on the layout of pnr-16. Its sign-off
``signoff run signoff/wcb_128.toml --record -j 4`` took 38 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        17 of 17 items passed, 873 s
  PASS  coverage     3 of 3 items passed, 961 s
  PASS  gatesim      24 of 24 items passed, 1569 s
  PASS  mutants      2 of 2 items passed, 2263 s
  PASS  drc          3 of 3 items passed, 2266 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS wcb_128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had no rows of ``wcb_128`` to compare with, and this run
wrote them to ``runs/signoff.csv``. The run was not made with the release
bars, from a fresh clone, nor with the die-area goal, which waits for the
RTL freeze of 2.0.

================================= ============== ==================
figure                            so-12 (2.0)    so-8 (1.0)
================================= ============== ==================
setup, worst (func, SS)           +82.1 ps       +61.0 ps
hold, worst (FF)                  +10.1 ps       +10.3 ps
static drop VDD / VSS             0.92% / 0.76%  0.76% / 0.76%
power on the workload (TT)        117.9 mW       117.2 mW
placed cells                      57,260         53,700
lines / branches covered          99.7% / 98.3%  99.7% / 98.3%
mutants, all / control            29/30, 18/20   30/30, 20/20
die                               64,049 um2     62,939 um2
================================= ============== ==================

The own checks, on so-12's parasitics: region table insertion 319.6 ps at SS
(quadrant 3) and 216.2 ps at FF, clk_core skew 52.4 ps at SS and 54.0 ps at
FF, 57.5 and 61.1 ps with clk_cfg, gated share 59.8%; the aim of 330 ps and
70 ps at SS holds (``doc/region_table.rst``). Scan shift and reset
simulations, the floorplan check (53.5% at the floorplan, core 304.56 x
203.04 um), final figures (3.1% SLVT, snoop hit latency 5 cycles), margins,
picture, ``make bench-age`` and the ECO stage passed. Margins put the host
inputs last, as review row D4 expected: host_wr_addr[40] to
u_ingress.slot_set at +84.1 ps, then clk_core to clk_core at +110.1 ps.

Two own checks failed in the run and were mended after it. The hand-off
read-back refused 120 port figures at SS and 74 at FF, because the hand-off
constraints now drive the inputs through BUFx4 cells while the model's timing
took them undriven; the model is now timed with the same drivers, and ``make
handoff-check`` then passed with model and flat timing within 1.9 ps at SS and
1.5 ps at FF, and flat FF hold of 10.5 ps (clk_core), 10.2 ps (clk_cfg) and
12.1 ps (clk_media) against the sign-off's 10.1 ps. The check of the empty
ECO compared the wrong lines (the ECO adds a first line to the final DEF); it
now passes.

Three mutants survive: mutant 2, bit 3 of the egress reserved-slot sum, argued
unreachable in mut-3; and two new ones in the directory's state update,
mutant 101 (the EVICTING condition of an issued entry inverted,
``rtl/wcb_directory.sv`` line 709) and mutant 106 (the entry loop's update at
line 689 stuck at 0). They need better tests, which are not yet written.
