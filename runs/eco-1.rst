eco-1: the ECO route tried with an empty change
===============================================

The ECO route was tried before any change is asked for, on the layout of
pnr-9 in a build folder of its own, so that it is known to work when one
arrives.

``make eco`` with the empty ``eco/change.patch`` and ``eco/eco.tcl`` took 1
minute 17 seconds (the stage 76.6 s). The stage reported 0 cells resized or
moved and 0 nets to route again, and kept the start database: ``eco.odb`` is
byte for byte ``final.odb``, and ``eco.def`` differs from ``final.def`` only in
its first line, a comment that names the start, the patch and the edits. The
sign-off refuses a layout that is its own [frozen] start file, and that line
is what lets an empty ECO reach the check.

``signoff run signoff/wcb_eco.toml --only lock,frozen -j 4`` then took 2
minutes 48 seconds::

  PASS  lock         2 of 2 items passed
  PASS  frozen       26 of 26 items passed, 165 s

and ``--only slack`` passed 36 of 36 items, with the frozen layout's +61 ps
setup and +10 ps hold.

To see the check fail once, a scratch ``eco.tcl`` resized one buffer
(``_081236_``, BUFx2 to BUFx4). The stage legalized it, routed its 2 nets
again with 0 violations in 84 s, and the frozen check refused the result with
19 of 26 items::

  fail netlist: 1 changes: _081236_ (was BUFx2_ASAP7_75t_R ..., is BUFx4_ASAP7_75t_R ...)
  fail base_layers: 3 changes: FILLER_143_12 (... gone ...), _081236_ (BUFx2 gone ...), _081236_ (BUFx4 new ...)

A scratch patch that changed one comment of the RTL was applied to the copy
and synthesized in about 5 s, and gave the frozen netlist.

Since then ``make signoff`` builds the empty ECO and runs its lock and frozen
checks every time; in ms-2 frozen passed 26 of 26 items.

Not tried: an ECO that adds cells or changes connections, and the routing,
DRC, LVS and equivalence checks on an ECO layout. The ECO configuration
repeats that of the frozen design with its own files and [frozen] table, so a
later change to ``signoff/wcb.toml`` must be copied into it. It carries the
name wcb, so that the lock holds it to the same limits, and must never run
with ``--record``, which would write over the frozen design's figures.
