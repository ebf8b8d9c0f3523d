so-14: sign-off of pnr-18, the layout of release 2.0
====================================================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-18`` ran on commit
6e4bea7 in the working checkout (50 min), on pnr-18: the placement, clock
tree and routes of pnr-16, with the shift-mode hold buffers of a repair timed
on the router's extraction and kept off the functional paths within 150 ps
of setup. Its sign-off ``signoff run signoff/wcb_128.toml --record -j 4``
ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 961 s
  PASS  coverage     3 of 3 items passed, 1188 s
  PASS  bench        17 of 17 items passed, 1824 s
  PASS  gatesim      24 of 24 items passed, 1825 s
  PASS  mutants      2 of 2 items passed, 2572 s
  PASS  drc          3 of 3 items passed, 2598 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS wcb_128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the die area of the frozen outline, and the extra benches
were the age bound bench and the refill run of ``tests/refill_tb.sv``. This
run wrote the figures of ``wcb_128`` in ``runs/signoff.csv``. It was not made
with the release bars nor from a fresh clone.

================================= ============== ==============
figure                            so-12 (pnr-16) so-14 (pnr-18)
================================= ============== ==============
setup, worst (func, SS)           +82.1 ps       +82.0 ps
hold, worst (FF, both modes)      +10.1 ps       +11.8 ps
static drop VDD                   0.92%          0.92%
power on the workload (TT)        117.9 mW       117.9 mW
placed cells                      57,260         57,822
lines / branches covered          99.7% / 98.3%  99.7% / 98.3%
mutants, all / control            29/30, 18/20   29/30, 19/20
================================= ============== ==============

Mutant 106 (one entry's release to INVALID lost) is now caught by the refill
run (``wcb_refill_tb.test=refill``). Mutant 101 (one entry kept EVICTING
where it should become ISSUED) survives the sign-off's benches: no port can
tell the two states apart, and the state-order run that catches it reads the
directory by name, which the sign-off's flattened build does not keep, so it
runs only under ``make bench-refill`` (caught there on the same fault planted
by ``make bench-refill-negative``). Mutant 2 survives as argued in mut-3. At
a release only the locked bench counts, which gives 29/30 and 18/20.

Every own check of ``make signoff`` passed (``signoff: every step passed``):
the region table on so-14's parasitics (``doc/region_table.rst``: quadrant 3
latest at 319.6 ps SS and 216.2 ps FF, clk_core skew 52.4 and 54.0 ps, 57.5
and 61.1 ps with clk_cfg, gated 59.8%), scan shift and reset simulations,
the routed floorplan check (53.5%), final figures (1,765 SLVT cells, 3.1%;
snoop hit latency 5 cycles), the hand-off and its read-back (0 warnings,
model against flat timing within 1.9 ps at SS; flat FF hold 11.8 ps on
clk_core, 14.2 ps on clk_cfg and 13.4 ps on clk_media), margins (host inputs
+84.0 ps, clk_core to clk_core +110.1 ps), the picture (``runs/so-14.png``),
``make bench-age``, ``make bench-refill`` and the empty ECO on the routed
database.
