release-1.1: the frozen design and its ECO from a clean clone
=============================================================

Release 1.1 is commit 28e8174. It was cloned afresh into a folder beside the
specification's lock, with ``build/`` linked to an empty folder, and these ran
in order, with nothing else touching the clone (run ms-3)::

  make signoff SIGNOFF_FLAGS=--release THREADS=4      07:26:27 to 08:40:50
  make handoff handoff-check LAYOUT_RUN=ms-3 THREADS=4

``make signoff`` ended ``signoff: every step passed`` with exit status 0 after
74 minutes: synthesis and layout 3 minutes, the frozen design's sign-off
(so-8) 32, its own checks 3, ``make eco eco-bench`` 2.5, the ECO's sign-off
(so-9) 33 and the ECO's own checks 2. The first attempt at this release, on
commit 170da51, is at the end.

Release 1.0 inside the run
--------------------------

The layout rebuilt from the commit (run pnr-13) is byte for byte the final DEF
of pnr-11 and pnr-12. Its sign-off, ``signoff run signoff/wcb.toml --release
-j 4`` (run so-8), holds ``release: true`` in its report::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 496 s
  PASS  coverage     3 of 3 items passed, 580 s
  PASS  slack        36 of 36 items passed, 874 s
  PASS  ir           2 of 2 items passed, 1047 s
  PASS  gatesim      24 of 24 items passed, 1239 s
  PASS  mutants      2 of 2 items passed, 1749 s
  PASS  drc          3 of 3 items passed, 1849 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of so-4 and so-6 (setup +61.0 ps, hold +10.3 ps, drop
0.76%, 117.2 mW, 99.7% of lines and 98.3% of branches), except the mutants:
so-8 set mutant 2 aside by the sign-off's rule for a RAM's idle pins, without
proof, and drew another, so it reports 30 of 30 and 20 of 20 where so-4 and
so-6 kept mutant 2 as a survivor (29 of 30). The sign-off's note says that
this analysis may not finish on a large design; the RTL is the same in all
three runs. Every own check of the frozen layout passed: the hand-off of 11
files and its read-back, scan shift, reset simulation, the region table
(insertion 344.3 ps at SS, clk_core skew 47.3 ps at SS and 57.6 ps at FF,
gated share 59.5%), the floorplan check (53.8% at the floorplan), final
figures (2.1% SLVT, snoop hit latency 5 cycles), margins and the picture.

The ECO inside the run
----------------------

``make eco`` applied ``eco/change.patch``, synthesized the patched RTL and ran
the ECO stage in 77.6 s on pnr-13 and so-8's parasitics::

  eco: after the edits: cells 18 added, 0 removed, 0 resized, 0 moved; 43 nets with other pins
  eco: 0 router violations, 0 wiring faults

Its ``final.def`` is byte for byte that of eco-2 (SHA-256 9c60d26e...).
``make eco-bench`` built the patched bench in 45 s, now at -O0, and its 65 runs
and start states passed. The ECO's sign-off, ``signoff run
signoff/wcb_eco.toml --release -j 4 -D build=build`` (run so-9), holds
``release: true`` in its report::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 206 s
  PASS  frozen       27 of 27 items passed, 288 s
  PASS  equiv        6 of 6 items passed, 334 s
  PASS  lvs          7 of 7 items passed, 380 s
  PASS  rtl          7 of 7 items passed, 738 s
  PASS  bench        17 of 17 items passed, 771 s
  PASS  slack        36 of 36 items passed, 777 s
  PASS  power        5 of 5 items passed, 891 s
  PASS  coverage     3 of 3 items passed, 960 s
  PASS  ir           2 of 2 items passed, 1318 s
  PASS  routing      6 of 6 items passed, 1398 s
  PASS  gatesim      24 of 24 items passed, 1512 s
  PASS  mutants      2 of 2 items passed, 1963 s
  PASS  drc          3 of 3 items passed, 1992 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +60.9 ps at SS (func, ``host_wr_addr[11]`` to
``u_ingress.slot_set[2][2]``), hold +10.3 ps at FF, no negative slack, static
drop 0.76% on each rail, 117.2 mW on the workload, 99.7% of lines and 98.3% of
branches, 29 of 30 mutants (mutant 2 survives, as in so-5 and so-7) and 20 of
20 in control, 53,718 placed cells, cells_added 18 and cells_removed,
cells_resized and cells_moved 0, 49 nets rerouted. The frozen check's notes
list how many changes each exception allowed (netlist 25, clock tree 4, logic
11, and per layer from 49 on M2 and M3 down to 5 on M7).

The ECO's own checks then passed on the same layout, each as in eco-2::

  eco_cone: PASS (every changed cell lies in the cone of the change)
  equiv: PASS
  equiv-layout: PASS
  SCAN PASS
  X CHECK PASS
  clock_table: PASS
  check_floorplan: PASS
  final_figures: PASS
  handoff-check: PASS (abstract, model, netlist, constraints and parasitics read back at SS and FF)

The region table on so-9's parasitics: insertion 344.3 ps at SS and 235.1 ps
at FF (quadrant 1 and quadrant 3), clk_core skew 47.3 and 57.6 ps, with clk_cfg
47.3 and 59.7 ps, gated share 59.5% of 10,545 sinks. Final figures: 1,135 SLVT
cells of 53,718 (2.1%), snoop hit latency at most 5 core cycles. The margins
per group of paths at SS in func, on so-9's parasitics (before, in the same
run on so-8's): clk_core +89.0 ps (+89.0), clk_cfg +1358.6 (+1358.7),
clk_media +186.6 (+186.6), clk_core to clk_cfg +502.1 (+501.6), host inputs
+63.3 (+63.1); hold at FF clk_core +10.4, clk_cfg +16.3, clk_media +12.8 in
both.

The hand-off
------------

``make handoff handoff-check LAYOUT_RUN=ms-3`` wrote the 11 files of the ECO's
hand-off to ``build/eco/handoff`` and read them back::

  handoff_manifest: 11 files at commit 28e8174fe71b, tree clean, layout run ms-3
  views check: LEF pins against build/eco/final.def: 1091 compared on a 0.001 um grid (2 inside, 140 west, 317 south, 632 north), 0 differences
  views check: ss model against flat: 160 figures compared, largest difference 0.9 ps, 0 beyond 3.0 ps, 3 under a path exception not compared
  views check: ff model against flat: 160 figures compared, largest difference 0.6 ps, 0 beyond 3.0 ps, 3 under a path exception not compared
  handoff-check: PASS (abstract, model, netlist, constraints and parasitics read back at SS and FF)

Every session of the read-back had 0 warnings. On the hand-off files alone,
the worst hold at FF in func was 9.7 ps on clk_core, 7.6 on clk_cfg and 11.5
on clk_media; sign-off's is 10.3 ps. The difference is that of tc-1: the
hand-off constraints leave out the input drivers, whose part the models'
input tables carry. The manifest names the layout as the ECO of
``eco/change.patch`` and ``eco/eco.tcl`` on the frozen layout. The SPEF of
both corners is the same file content, since one set of RC rules serves both
(a note of every sign-off run).

The first attempt, on commit 170da51
------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=4`` from a clean clone of
170da51 rebuilt the layout (pnr-12, byte for byte pnr-11), signed off 1.0 with
the release bars (so-6, SIGNOFF PASS, 29 checks), passed every own check of
1.0 and rebuilt the ECO byte for byte. It was stopped at 06:27 because the
patched bench's Verilator build had run for 40 minutes on one C++ file, the
bench's test program, compiled at -O1. The ECO's sign-off, started by hand in
the same clone (so-7), ended SIGNOFF FAIL on gatesim alone, because stopping
the run also ended the compiler of its gate simulation; its 29 other checks
passed. Commit 28e8174 builds the bench at -O0, which takes 45 s, and this
release was run again from the start.

Not run here
------------

``make eco-faults`` (mut-4) is not part of ``make signoff`` and ran in the
main build folder on the same patched sources. CI (``.ci/run`` with an empty
HOME in another fresh clone) passed all eight steps on commit 2a2d703, which
holds the release commit and the planted-fault check (run ci-9).
