release-2.1: the 950 MHz grade of release 2.0 from a clean clone
=================================================================

Release 2.1 is commit 0236383. It was cloned afresh into a folder beside the
specification's lock, with ``build/`` linked to an empty folder, and these ran
in the clone (runs pnr-25, so-22, pnr-26, so-23, pnr-27, eco-4, so-24 and
so-25 below)::

  make signoff SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-25        09:24:48 to 10:23:42 (3,534 s)
  make r1-layout r1-eco                                         beside it, to 09:32:55 (487 s)
  make signoff-2.0 SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-26    10:23:42 to 11:16:21 (3,159 s)
  make signoff-1x SIGNOFF_FLAGS=--release                       11:09:43 to 12:34:42 (5,099 s)
  make handoff handoff-check                                    12:34:42 to 12:35:34, and again at 12:40
                                                                with LAYOUT_RUN=pnr-25 (55 s)

Only one whole sign-off ran at a time: ``make signoff-1x`` started once the
2.0 sign-off command had printed its verdict (11:09:43), while 2.0's own
checks went on.

Release 2.1 inside the run
--------------------------

The grade's layout rebuilt from the commit (run pnr-25, in ``build/g950``) is
the final DEF of pnr-22 byte for byte (SHA-256 3d2786ff...), from a synthesis
of 47,211 cells. Its sign-off, ``signoff run signoff/wcb_950.toml --release
-j 4`` (run so-22), holds ``release: true`` in its report::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        17 of 17 items passed, 1029 s
  PASS  slack        36 of 36 items passed, 1229 s
  PASS  coverage     3 of 3 items passed, 1570 s
  PASS  gatesim      24 of 24 items passed, 1994 s
  PASS  ir           2 of 2 items passed, 2050 s
  PASS  mutants      2 of 2 items passed, 2639 s
  PASS  drc          3 of 3 items passed, 2652 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of so-19: setup +86.1 ps (func, SS, at
``u_ingress.slot_set``), hold +12.1 ps (FF, both modes), drop 0.97% on VDD,
121.8 mW on the workload at 1.053 ns, 58,254 placed cells, 99.7% of lines and
98.3% of branches, die 64,049.4 um2 (release 2.0's outline, 308.88 x 207.36
um). At a release the extra benches do not count for mutants, so the locked
bench alone catches 28 of 30 and 18 of 20 (survivors 2 and 28; 101 and 106 in
control; bars 26 and 14). The restart bench, which catches mutant 28 (mut-5),
passed in the run as an own check.

Own checks of the grade (``make signoff``, every step run):

- hand-off of 11 files, manifest at commit 0236383, tree clean, layout run
  pnr-25, layout named "the layout of release 2.1, the 950 MHz grade of
  release 2.0";
- scan shift of all 16 chains, 512 bits each, 0 wrong; the four-state reset
  simulation with 0 unknown control samples;
- region table on so-22's parasitics: quadrant 3 latest at 323.2 ps (SS) and
  219.1 ps (FF), clk_core skew 42.5 and 51.8 ps, 59.1 and 69.7 ps with
  clk_cfg, gated share 59.8%;
- routed floorplan check: 53.5% at the floorplan against 54%, pins, layers,
  24 macros and 11,755 scan flops as the plan places them;
- final figures: 1,917 SLVT cells of 58,254 (3.3%), snoop hit latency at most
  5 core cycles over 28 hits;
- margins, the layout picture, ``make bench-age`` (latest 64 and earliest 2
  cycles, fence delay -1 to 31 cycles), ``make bench-refill`` (refill and
  state order) and ``make bench-restart`` (686 resets, 19 on a falling
  acknowledge), all at 1.0526 ns;
- the ECO stage with the empty change on the routed database (setup +88.1
  ps, hold +12.1 ps on so-22's parasitics; its DEF is the final DEF but its
  first line);
- ``make grade-inputs-check``: the grade's design description and shared
  sign-off settings are what ``scripts/grade_inputs.py`` writes;
- ``make outline-check``: release 2.0 rebuilt to GDS (run pnr-26, its DEF the
  release's byte for byte, d08fa432...), the fixed floorplan the table of
  that DEF, and the grade's hand-off abstract equal to release 2.0's (outline
  308.88 BY 207.36, 1,091 pins with 1,145 shapes, 56 of them the supplies'),
  with its 24 SRAMs in release 2.0's places. The grade's ``wcb.lef`` is byte
  for byte release 2.0's (SHA-256 207f3927...).

One own check failed, the hand-off read-back, on the one listed figure and
nothing else::

  views check: cfg_arvalid            hold   clk_cfg         179.3      172.9      6.3  MISS
  views check: ss model against flat: 160 figures compared, largest difference 6.3 ps, 1 beyond 3.0 ps, 3 under a path exception not compared
  views check: cfg_arvalid            hold   clk_cfg         113.6      110.5      3.1  MISS
  views check: ff model against flat: 160 figures compared, largest difference 3.1 ps, 1 beyond 3.0 ps, 3 under a path exception not compared
  handoff-check: FAIL in flat_ss_func flat_ff_func

so ``make signoff`` ended ``signoff: release 2.1 FAIL``. Its figures are
those of so-19 to the tenth of a picosecond. The timing model asks 6.3 ps (SS)
and 3.1 ps (FF) more hold at cfg_arvalid than flat timing of the netlist
finds, against the read-back's tolerance of 3 ps, because the model writer
credits the AO32x1 gate ``_056559_`` with two of its inputs switching together
where the timer does not; the model is pessimistic for hold there, and the
cause and what was tried are in `so-19 <so-19.rst>`_. Flat timing of the hand-off
netlist, constraints and parasitics itself passed in both modes at both
corners (worst hold 27.1 ps SS and 12.1 ps FF on clk_core). The miss stays
listed.

Release 2.0 inside the run
--------------------------

``make signoff-2.0`` found release 2.0's layout of the outline check (pnr-26)
up to date, its DEF the release's (``same-file: 2.0's final DEF is the
release's, byte for byte``). ``signoff run signoff/wcb_128.toml --release``
(run so-23) holds ``release: true``::

  SIGNOFF PASS wcb_128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +82.0 ps, hold +11.8 ps, drop 0.92%, 117.9 mW and 57,822 cells,
as in so-14 and so-15, and mutants 29 of 30 and 18 of 20 on the locked bench.
Every own check passed (``signoff-2.0: every step passed``), among them the
hand-off read-back (model against flat timing within 1.9 ps at SS and 1.5 ps
at FF; manifest at commit 0236383, tree clean, layout run pnr-26), the region
table (quadrant 3 latest at 319.6 and 216.2 ps, clk_core skew 52.4 and 54.0
ps, 57.5 and 61.1 ps with clk_cfg) and 3.1% SLVT.

Releases 1.0 and 1.1 inside the run
-----------------------------------

``make r1-layout r1-eco`` checked out commit 28e8174 under
``build/r1/tree`` and built it there with its own make files: the layout of
1.0 (run pnr-27, router 0 violations) and its ECO (run eco-4, 18 cells added,
0 removed, resized or moved, router 0 violations). ``make signoff-1x``
compared both::

  same-file: 1.0's final DEF is the release's, byte for byte (SHA-256 ec3a3584a371e175e2cbfa0dc15196f49f2a3c4c044674230f6b219b81788115)
  same-file: 1.1's ECO DEF is the release's, byte for byte (SHA-256 9c60d26e6984c6ee999db7d744d8592cbee4d096fd8b35d426920296523a86b4)

``signoff run signoff/wcb.toml --release`` (run so-24) and ``signoff run
signoff/wcb_eco.toml --release`` (run so-25) both hold ``release: true``::

  so-24  PASS  lock     3 of 3 items passed
         PASS  mutants  2 of 2 items passed, 2295 s
         PASS  goals    4 of 4 items passed
         PASS  record   19 of 19 items passed
         SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  so-25  PASS  frozen   27 of 27 items passed, 299 s
         PASS  mutants  2 of 2 items passed, 2146 s
         PASS  goals    8 of 8 items passed
         PASS  record   19 of 19 items passed
         SIGNOFF PASS wcb: 30 passed; not applicable: antenna, rebuilt, levels, faults

so-24 reads setup +61.0 ps and hold +10.3 ps, and so-25 +60.9 and +10.3 ps,
with mutants 29 of 30 and 20 of 20 on each, as in so-16 and so-17. Every own
check of the release tree passed for both (``signoff-1x: every step
passed``), among them both hand-off read-backs (model against flat timing
within 0.9 ps at SS and 0.6 ps at FF), the ECO's equivalence and scan shift.
The hand-off manifests of 1.0 and 1.1 name commit 28e8174 with a clean tree
and no layout run, because release 1.1's make files take the run's name only
from the command line and ``make signoff-1x`` gives none.

The hand-off of 2.1
-------------------

``make handoff handoff-check`` at the end found the views of pnr-25 up to
date, wrote them again and read them back with the same result as inside
``make signoff``: every file read back without a warning, flat timing passed
in both modes at both corners, and the one listed model figure (cfg_arvalid
hold, 6.3 ps at SS and 3.1 ps at FF beyond 3 ps) failed the read-back
(``handoff-check: FAIL in flat_ss_func flat_ff_func``). Given without
``LAYOUT_RUN``, this step wrote a manifest whose layout run was empty; the
hand-off was written again with ``LAYOUT_RUN=pnr-25`` (55 s, same read-back),
and the make include now names the final DEF by its checksum when no run is
given.

The manifest names commit 0236383 with a clean tree and layout run pnr-25::

  wcb.gds                 156321796  2f2ca6b0f088038d6ab5dc6252215375a35659660c8c0b8e722510ed92a4d304
  wcb.lef                    180337  207f392777742fb6327d1ec6146b89aca30661115a2d8ea946ca4b8ff160980c
  wcb.v                     7903151  d70a46b93d29960ce44f1827999c7b289654b67ae5cd1aa33072088cb6a4c403
  wcb_ss.lib                2972009  d8adf5b8dc80556ac2fe98cc79d7f608bd9af3dd6dfdbf490b590a414972d833
  wcb_ff.lib                2982804  1ef453c265fdf11c6cf1329ebb36e63fe5663e8a215655128f66b14872301237

Not checked
-----------

The clone ran on the same machine as the working checkout, with the same
tools. CI was not part of this run; the CI run of the landing of 0236383 passed
in 1,926 s. The hand-off read-back of 2.1 fails on the
listed cfg_arvalid hold figure. At a release only the locked bench counts for
mutants, so mutant 28 is a survivor of so-22 although the restart bench,
which passed in the run, catches it. The commits after 0236383 change
``README.md``, ``runs/``, the integration notes (the release's commit and
run) and the manifest's default run name in the make include; none of them is
read by a sign-off or a layout stage.
