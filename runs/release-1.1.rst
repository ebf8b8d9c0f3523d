release-1.1: the frozen design and its ECO from a clean clone
=============================================================

The candidate for release 1.1 is commit 170da51. It was cloned afresh into a
folder beside the specification's lock, with ``build/`` linked to an empty
folder, and ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` started at
04:59. The same commit passed CI in another fresh clone with an empty HOME
(run ci-8, eight steps in 727 s).

Release 1.0 inside the run
--------------------------

The layout rebuilt from the commit (run pnr-12) is byte for byte the final
DEF of pnr-11. The frozen design's sign-off (run so-6) took 34 minutes, with
``release: true`` in its report::

  PASS  bench        17 of 17 items passed, 552 s
  PASS  coverage     3 of 3 items passed, 582 s
  PASS  gatesim      24 of 24 items passed, 1329 s
  PASS  mutants      2 of 2 items passed, 1962 s
  PASS  drc          3 of 3 items passed, 2014 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of so-4: setup +61.0 ps, hold +10.3 ps, drop 0.76%,
117.2 mW, 99.7% of lines and 98.3% of branches, 29 of 30 and 20 of 20
mutants. Every own check of the frozen layout then passed: the hand-off of 11
files on so-6's parasitics (``handoff_manifest: 11 files at commit
170da51f2c2f, tree clean``) and its read-back (0 warnings, 160 model figures
per corner within 0.9 ps at SS and 0.6 ps at FF of flat timing), scan shift,
reset simulation, the region table (``clock_table: PASS``, insertion 344.3 ps
at SS), the floorplan check, final figures (2.1% SLVT, snoop hit latency 5
cycles) and the margins.

The ECO inside the run
----------------------

``make eco`` rebuilt the ECO on pnr-12 in 85 s, timed on so-6's parasitics.
Its ``final.def`` is byte for byte that of eco-2. The run then built the
patched bench in Verilator for ``make eco-bench``, and that one C++ file had
not finished compiling after 40 minutes (the frozen bench builds in about 9).
At that rate the ECO's sign-off inside the run would have ended after the
session, so the run was stopped at 06:27 and ``make signoff`` did not finish
on this commit. That is still to be done.

The ECO's sign-off with the release bars was started by hand in the same
clone at 06:15, as ``signoff run signoff/wcb_eco.toml --release -j 4 -D
build=build --out build/signoff/wcb_eco_release`` (run so-7), on the ECO that
``make eco`` had built there. Every check that had ended by 06:52 passed,
except gatesim::

  PASS  frozen       27 of 27 items passed, 320 s
  PASS  bench        17 of 17 items passed, 496 s
  PASS  slack        36 of 36 items passed, 646 s
  PASS  coverage     3 of 3 items passed, 1036 s
  PASS  power        5 of 5 items passed, 1391 s
  PASS  routing      6 of 6 items passed, 1542 s
  PASS  ir           2 of 2 items passed, 1650 s
  ERROR gatesim      12 of 13 items passed, 1709 s
          error synth/build: make exited with 2: c++: fatal error: Terminated signal terminated program cc1plus

The gatesim error is not the design's: stopping ``make signoff`` at 06:27
also ended every running C++ compiler on the machine, among them the one that
this sign-off had started for its gate simulation. The run ended at 06:55
after 2,338 s (peak 12.6 GB) with mutants, drc, goals and record passing too::

  SIGNOFF FAIL wcb (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults

So so-7 is not a release sign-off. It must be run again without
interference, and the release is not declared.

The ECO's own checks ran on the same layout::

  eco_cone: PASS (every changed cell lies in the cone of the change)
  equiv: PASS
  equiv-layout: PASS
  SCAN PASS
  X CHECK PASS
  check_floorplan: PASS

Not run in this clone
---------------------

``make signoff`` to its end, ``make eco-bench`` (its build was stopped), the
ECO's final figures, region table, margins, hand-off and picture on so-7's
parasitics. The hand-off targets were renamed after this commit (``make
handoff`` now builds the ECO's hand-off), in commits that change only make
targets and documents.
