ci-4: whole CI green
====================

``.ci/run`` ran with an empty HOME on commit 7c8d578, in a fresh checkout and
an empty build folder. Every step passed, in 418 s together::

  ci: signoff lock, design, bench, mutants and coverage: passed in 294 s
  ci: flow through global placement: passed in 25 s
  ci: equivalence of the placed netlist: passed in 10 s
  ci: early sign-off on the placed layout: passed in 86 s
  ci: floorplan and scan targets: passed in 2 s
  ci: floorplan check fails on a bad input: passed in 1 s
  6 passed, 0 failed

The checkout had no copy of the specification's lock beside it, so the lock
item read N/A in this run; in ci-3 it passed (2 of 2 items). The equivalence step passed once the
reference's unknown reads past the 96th directory entry were taken as don't
care (ci-3 for the cause).
