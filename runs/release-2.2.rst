release-2.2: the grade with spare cells from a clean clone
==========================================================

Release 2.2 is commit 25bda0b. It was cloned afresh into a folder beside the
specification's lock, with ``build/`` linked to an empty folder, and these ran
in the clone (runs pnr-31 to pnr-34, so-28 to so-32, metal-2 and eco-5
below)::

  make spare-route, then make r21-def-check                     16:39:38 to 16:48:11
  make r2-def-check, then make r1-layout r1-layout-check        beside them, to 16:48:46
  make metal-trial, signoff run signoff/wcb_metal.toml --only frozen
                                                                17:22 to 17:28
  make signoff SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-31        17:19:17 to 18:12:46 (3,209 s)
  make spare-eco spare-eco-unchanged                            again at 18:20, after the disk had filled
  make signoff-2.1 SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-32    18:08:17 to 18:59:08 (3,051 s)
  make signoff-1.0 SIGNOFF_FLAGS=--release                      18:52:47 to 19:33:03 (2,416 s)
  make signoff-2.0 SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-33    19:30:38 to 20:18:11 (2,853 s)
  make r1-eco r1-eco-check                                      19:33:03 to 19:36:18 (195 s)
  make signoff-1.1 SIGNOFF_FLAGS=--release                      20:12:48 to 20:55:47 (2,579 s)

Only one whole sign-off ran at a time. Each started once the sign-off command
before it had printed its verdict, while that release's own checks went on.
The metal-only trial's sign-off so-27 (in the main checkout) ended before
the first of them started.

Layouts rebuilt
---------------

======= ============================== =========================================
run     release                        final DEF
======= ============================== =========================================
pnr-31  2.2 (``build/spare``)          pnr-28's byte for byte (72e31584...)
pnr-32  2.1 (``build/g950``)           the release's byte for byte (3d2786ff...)
pnr-33  2.0 (``build/pnr``)            the release's byte for byte (d08fa432...)
pnr-34  1.0 (``build/r1``, 28e8174)    the release's byte for byte (ec3a3584...)
eco-5   1.1, the ECO on pnr-34         eco-2's byte for byte (9c60d26e...)
metal-2 the metal-only trial on pnr-31 metal-1's byte for byte (d7484c16...)
======= ============================== =========================================

The metal-only trial in the clone chose the same net and island as metal-1
(island 49 into u_quadrant_1.evc_data[65]'s output), added, removed, resized
and moved no cell, and its frozen check passed (4 of 4 items, 184 s).

Release 2.2 inside the run
--------------------------

``signoff run signoff/wcb_spare.toml --release -j 4`` (run so-28) holds
``release: true`` in its report::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed, 2771 s
  PASS  mutants      2 of 2 items passed, 2788 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of so-26 (every figure of the report equal but the
mutant shares and the simulation time): setup +55.5 ps (func, SS, at
``u_ingress.slot_set``), hold +8.7 ps (FF), drop 0.92% on VDD and 0.87% on
VSS, 122.4 mW on the workload at 1.053 ns, 59,080 placed cells with the 858
spares, 99.7% of lines and 98.3% of branches, die 64,049.4 um2. At a release
the extra benches do not count for mutants, so the locked bench alone catches
28 of 30 and 18 of 20 (bars 26 and 14).

Own checks of release 2.2 (``make signoff``, every step run):

- the hand-off of 11 files, manifest at commit 25bda0b, tree clean, layout run
  pnr-31, its sums checked against the files afterwards;
- the scan shift of all 16 chains with the 132 spare flops off them, and the
  four-state reset simulation, both passed;
- the region table on so-28's parasitics, the routed floorplan check, SLVT
  share and snoop latency, the margins, the picture, and the age bound, refill
  and restart benches at 1.0526 ns, all passed with so-26's figures;
- the spare check on the final DEF with the proof of the routed netlist: every
  item passed, 66 islands, 132 spare registers let off and every other
  register paired, every site within 25.86 um of an island;
- the grade's inputs, and the outline check, which rebuilt 2.1 with the
  release's DEF and found 2.2's hand-off LEF to be 2.1's abstract byte for
  byte (1,091 pins, 1,145 shapes, 24 SRAMs);
- the hand-off read-back failed on the listed model figure only (cfg_arvalid
  hold, 6.3 ps at SS and 3.2 ps at FF beyond 3 ps, in ``tb/pending``), with
  the LEF's 1,091 pins equal to the DEF's;
- the empty ECO stage failed first, because the disk filled while it wrote
  its start DEF (``ODB-0172 ... No space left on device``). Older build
  folders outside the clone were removed, and ``make spare-eco
  spare-eco-unchanged`` run again in the same clone passed: the ECO's DEF is
  the final one but its first line.

Releases 2.1, 2.0, 1.0 and 1.1
------------------------------

``tb/pending`` and ``runs/signoff.csv``, which every sign-off reads, changed
since the release runs of 2.1, so each earlier release was signed off again
with the release bars in the same clone.

- so-29, release 2.1: SIGNOFF PASS wcb_950, 29 checks, record 19 of 19, the
  figures of so-19. Every own check passed but the hand-off read-back's listed
  cfg_arvalid hold figure (6.3 and 3.1 ps); its outline check rebuilt 2.0 with
  the release's DEF, and its DEF check found 2.1's DEF the release's.
- so-30, release 1.0: SIGNOFF PASS wcb, 29 checks, record 19 of 19, setup
  +61.0 ps and hold +10.3 ps as in its release, mutants 29 of 30 and 20 of 20;
  every own step of 1.0 passed, and its DEF is the release's. Its parasitics
  timed the ECO stage of eco-5, whose DEF is eco-2's byte for byte.
- so-31, release 2.0: SIGNOFF PASS wcb_128, 29 checks, record 19 of 19,
  setup +82.0 ps and hold +11.8 ps as in so-14, mutants 29 of 30 and 18 of 20;
  every own step passed, the hand-off read-back included, so the changed
  floorplan, netlist simulation and picture scripts still pass on 2.0, and
  its DEF is the release's.
- so-32, release 1.1: SIGNOFF PASS for ``signoff/wcb_eco.toml``, 30 checks
  (the frozen table included), record 19 of 19, setup +60.9 ps and hold
  +10.3 ps as in its release, mutants 29 of 30 and 20 of 20; every own step of
  the ECO passed, and its DEF is eco-2's byte for byte.

Every whole sign-off of the run passed with the release bars. The own checks
of releases 2.2 and 2.1 failed on the listed read-back figure alone, and those
of 2.0, 1.0 and 1.1 passed every step.
