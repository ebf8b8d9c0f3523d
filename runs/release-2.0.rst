release-2.0: the 128-entry design from a clean clone
====================================================

Release 2.0 is commit 2d34046. It was cloned afresh into a folder beside the
specification's lock, with ``build/`` linked to an empty folder, and these ran
in the clone (runs pnr-19, so-15, pnr-20, eco-3, so-16 and so-17 below)::

  make signoff SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-19     20:47 to 21:40 (3,184 s)
  make r1-layout r1-eco                                      beside it, from 20:48 (513 s)
  make signoff-1x SIGNOFF_FLAGS=--release                    from 21:39 (4,821 s)
  make handoff handoff-check                                 to 22:56

Only one whole sign-off ran at a time: ``make signoff-1x`` started once the
2.0 sign-off had printed its verdict, while the 2.0 own checks went on.

Release 2.0 inside the run
--------------------------

Synthesis gave 47,230 cells (11,755 flops) and 6,822.3 um2, as at the RTL
freeze. The layout rebuilt from the commit (run pnr-19) is byte for byte the
final DEF of pnr-18 (SHA-256 d08fa432...). Its sign-off, ``signoff run
signoff/wcb_128.toml --release -j 4`` (run so-15), holds ``release: true`` in
its report::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 605 s
  PASS  bench        17 of 17 items passed, 811 s
  PASS  slack        36 of 36 items passed, 1140 s
  PASS  ir           2 of 2 items passed, 1692 s
  PASS  gatesim      24 of 24 items passed, 1879 s
  PASS  drc          3 of 3 items passed, 2457 s
  PASS  mutants      2 of 2 items passed, 2490 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb_128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of so-14: setup +82.0 ps (func, SS), hold +11.8 ps (FF,
both modes), drop 0.92% on VDD, 117.9 mW on the workload, 57,822 placed cells,
99.7% of lines and 98.3% of branches, die 64,049.4 um2 against the frozen
outline's goal. At a release the extra benches do not count for mutants, so
the locked bench alone catches 29 of 30 and 18 of 20 (survivors 2, 101 and
106, the bars being 26 and 14). The refill run that catches mutant 106 ran in
so-14, and ``make bench-refill`` passed here.

Every own check passed (``signoff: every step passed``): the hand-off of 11
files with its manifest (commit 2d34046, tree clean, layout run pnr-19) and
its read-back (model against flat timing within 1.9 ps at SS and 1.5 ps at
FF), scan shift of all 16 chains, the four-state reset simulation, the region
table on so-15's parasitics (quadrant 3 latest at 319.6 ps SS and 216.2 ps
FF, clk_core skew 52.4 and 54.0 ps, 57.5 and 61.1 ps with clk_cfg, gated
59.8%), the routed floorplan check (53.5%), final figures (3.1% SLVT, snoop
hit latency 5 cycles), margins, the picture, ``make bench-age`` (latest 64
and earliest 2 cycles, fence delay -1 to 31 cycles), ``make bench-refill`` and
the empty ECO on the routed database (its DEF is the final DEF but its first
line).

Releases 1.0 and 1.1 inside the run
-----------------------------------

``make r1-layout r1-eco`` checked out commit 28e8174 under
``build/r1/tree`` and built it there with its own make files. The layout of
1.0 (run pnr-20) and its ECO (run eco-3, 18 cells added, 0 removed, resized
or moved, router 0 violations) were compared by ``make signoff-1x``::

  same-file: 1.0's final DEF is the release's, byte for byte (SHA-256 ec3a3584a371e175e2cbfa0dc15196f49f2a3c4c044674230f6b219b81788115)
  same-file: 1.1's ECO DEF is the release's, byte for byte (SHA-256 9c60d26e6984c6ee999db7d744d8592cbee4d096fd8b35d426920296523a86b4)

These are the DEFs of pnr-13 and eco-2. ``signoff run signoff/wcb.toml
--release`` (run so-16) and ``signoff run signoff/wcb_eco.toml --release``
(run so-17) both hold ``release: true``::

  so-16  PASS  lock     3 of 3 items passed
         PASS  mutants  2 of 2 items passed, 2090 s
         PASS  goals    4 of 4 items passed
         PASS  record   19 of 19 items passed
         SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  so-17  PASS  frozen   27 of 27 items passed, 314 s
         PASS  goals    8 of 8 items passed
         PASS  record   19 of 19 items passed
         SIGNOFF PASS wcb: 30 passed; not applicable: antenna, rebuilt, levels, faults

so-16 reads setup +61.0 ps and hold +10.3 ps, and so-17 +60.9 and +10.3 ps,
with mutants 29 of 30 and 20 of 20 on each, as in so-10 and so-11. Every own
check of the release tree passed for both (``signoff-1x: every step
passed``), among them 1.0's hand-off read-back, the ECO's equivalence, scan
shift and hand-off (manifest commit 28e8174, tree clean).

The hand-off of 2.0
-------------------

``make handoff handoff-check`` at the end found the views of the run up to
date and read them back again: ``handoff-check: PASS (abstract, model,
netlist, constraints and parasitics read back at SS and FF)``, with flat FF
hold of 11.8 ps on clk_core, 14.2 ps on clk_cfg and 13.4 ps on clk_media in
both modes. The manifest names commit 2d34046 with a clean tree and layout
run pnr-19::

  wcb.gds                 152106674  260d4dd12302fdfe8b6e0f1e8f2fc98363a1a489439d041393412c779119c59f
  wcb.lef                    180337  207f392777742fb6327d1ec6146b89aca30661115a2d8ea946ca4b8ff160980c
  wcb.v                     7865512  99ebba62931a80a340aadf2ccda5ef624a31ad49c616534405abd05fedb26f1f

Not checked
-----------

The clone ran on the same machine as the working checkout, with the same
tools. CI was not part of this run. The state-order run of ``make
bench-refill`` passed in the run, but the sign-off cannot hold it, so mutant
101 stays a survivor of every sign-off. The commits after 2d34046 change only
``README.md`` and ``runs/``.
