r1-1: releases 1.0 and 1.1 rebuilt from the history
===================================================

Release 2.0 holds revision 2 at 128 entries in the main sources, so releases
1.0 and 1.1 are rebuilt from release 1.1's commit (28e8174), whose RTL,
model, bench, design description, macros, constraints, layout and synthesis
scripts equal those of release 1.0 (``git diff --stat a6a3520 28e8174`` lists
only ``flow/views.tcl``, ``flow/eco_change.tcl`` and the ECO's files among
them). ``make signoff-1x`` checks the commit out as a clone under
``build/r1/tree``, builds it there with its own make files, and signs it off
from the main checkout with ``signoff/wcb.toml`` and
``signoff/wcb_eco.toml``, which read the tree's design description and bench.

The reference DEFs
------------------

The DEFs of pnr-9 to pnr-13 were recorded as byte for byte equal, but only a
prefix of the ECO's checksum was kept (release-1.1.rst). A plain clone of
28e8174 with an empty build folder ran ``make route`` (run pnr-14), whose
final DEF has SHA-256 ``ec3a3584...``. Its ``make eco``, timed on the router's
own extraction because no sign-off run was at hand, gave ``a053a7ed...``,
which is not eco-2's: the ECO stage of 1.1 is timed on the frozen sign-off's
parasitics, as in ms-3.

From the main checkout
----------------------

``make signoff-1.0 THREADS=4`` rebuilt the layout in ``build/r1/out`` with
the same DEF as pnr-14 (``make r1-layout-check`` passes) and signed it off
(run so-10)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        17 of 17 items passed, 524 s
  PASS  mutants      2 of 2 items passed, 1719 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of so-8: setup +61.0 ps, hold +10.3 ps, 117.2 mW, mutants
30 of 30 (2 and 8 set aside by the sign-off's rule) and 20 of 20. The lock
item compares the main checkout, whose bench is the locked revision-2 one,
while the bench check ran 1.0's own bench from the tree. The tree's own checks
passed: scan shift, reset simulation, the region table on so-10's parasitics
(insertion 344.3 ps, clk_core skew 47.3 ps at SS, as in so-8), floorplan
check, final figures, margins and the picture. Its hand-off failed first,
because the tree had been unpacked without a repository and the manifest
could not name the commit. The tree is now a clone, and ``make handoff-frozen
handoff-check-frozen`` in it then passed, with the manifest at commit 28e8174.

``make signoff-1.1 THREADS=4`` applied release 1.1's patch to 1.0's sources
in the tree, ran the ECO stage on so-10's parasitics, and signed it off (run
so-11)::

  PASS  frozen       27 of 27 items passed, 291 s
  PASS  mutants      2 of 2 items passed, 1891 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +60.9 ps, hold +10.3 ps, mutants 29 of 30 and 20 of 20. Every own
check of the ECO passed, its hand-off and read-back among them. The ECO's DEF
differs from eco-2's only in its first line, a comment that names the start
database by path (the tree's build folder in place of ``build/eco``). With
that path put back, its SHA-256 is ``9c60d26e6984...``, eco-2's, and ``make
r1-eco-check`` compares it so.

=================== ============================ ==========================
DEF                 reference                    rebuilt here
=================== ============================ ==========================
1.0, final          pnr-9 to pnr-13, pnr-14      ec3a3584... (same)
1.1, ECO            eco-2 (9c60d26e...)          9c60d26e... (same, path
                                                 in line 1 put back)
=================== ============================ ==========================

Both checksums are in ``runs/r1.sha256``. Not run here: ``make signoff-1x``
from a fresh clone with ``--release``, which release 2.0's record needs.
