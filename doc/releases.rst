=======================
Corncockle-WCB releases
=======================

Every release of Corncockle-WCB is the same write combiner of one DIMM channel,
one flat block in ASAP7 with 24 SRAM macros, three clocks and a functional and a
scan shift mode. Releases 1.0 and 1.1 hold 96 entries. Release 2.0 holds the
plan's 128 entries in 32 sets of four ways, so that every row of the tag and data
macros is used, with the function of revision 2 and the ports, registers, clocks,
modes and targets of release 1.x. Release 2.1 is release 2.0 closed for a faster
core clock in 2.0's outline and with 2.0's pins. Each release is a commit of this
repository that the sign-off command passed with the release bars from a fresh
clone with an empty build folder, and you can rebuild and sign off every one of
them from this checkout.


Releases
========

.. list-table::
   :header-rows: 1
   :widths: 7 9 38 46

   * - release
     - commit
     - content
     - sign-off
   * - 1.0
     - a6a3520
     - the frozen design, 96 entries, revision 1 (ID 0x5743_4201)
     - SIGNOFF PASS with the release bars, 29 checks (run release-1.0); again
       so-6 and so-8 from clean clones of 170da51 and 28e8174, and so-10 from
       this checkout's history tree (run r1-1)
   * - 1.1
     - 28e8174
     - revision 2 (ID 0x5743_4202): ERR_STATUS.FENCE_ERROR and its interrupt
       enable, made as an ECO on the routed database of 1.0 with 4 flops and
       14 gates added and nothing removed, resized or moved (run eco-2)
     - SIGNOFF PASS with the release bars for ``signoff/wcb_eco.toml``, 30
       checks (so-9), inside ``make signoff``, which passed every step (ms-3);
       hand-off of 11 files read back (run release-1.1); again so-11 from this
       checkout's history tree, with eco-2's DEF
   * - 2.0
     - 2d34046
     - 128 entries, revision 2, in its own outline (308.88 x 207.36 um)
     - SIGNOFF PASS with the release bars for ``signoff/wcb_128.toml``, 29
       checks (so-15), inside ``make signoff``, which passed every step;
       hand-off of 11 files read back; 1.0 and 1.1 rebuilt from the same clone
       with their DEFs and signed off with the release bars (so-16, so-17)
       (run release-2.0)
   * - 2.1
     - 0236383
     - the 950 MHz grade of 2.0: the same RTL and ID at clk_core 950 MHz and
       clk_cfg 475 MHz, in 2.0's outline, pins and SRAM places, with its own
       netlist, tree and routes
     - SIGNOFF PASS with the release bars for ``signoff/wcb_950.toml``, 29
       checks (so-22); hand-off of 11 files with 2.0's LEF byte for byte, read
       back but for one listed model figure (cfg_arvalid hold, 6.3 ps SS and
       3.1 ps FF beyond the 3 ps tolerance, pessimistic); 2.0, 1.0 and 1.1
       rebuilt from the same clone with their DEFs and signed off with the
       release bars (so-23, so-24, so-25) (run release-2.1)

Release 2.1 runs clk_core at 950 MHz, clk_cfg at 475 MHz and clk_media at
1 GHz. From a fresh clone of commit 0236383 with an empty build folder,
``signoff run signoff/wcb_950.toml --release`` ended SIGNOFF PASS with 29 checks
(run so-22). The grade's hand-off abstract was release 2.0's in outline, pins and
SRAM places, and releases 2.0 (so-23), 1.0 (so-24) and 1.1 (so-25) were rebuilt
in the same clone with their released DEFs and signed off with the release bars.
The grade's hand-off read-back failed on one listed model figure, which Open
items describes. The record is ``runs/release-2.1.rst``.

From a fresh clone of release 2.0 with an empty build folder, ``signoff run
signoff/wcb_128.toml --release`` ended SIGNOFF PASS with 29 checks (run so-15),
every own check and the hand-off read-back passed, and releases 1.0 and 1.1 were
rebuilt with their released DEFs and signed off with the release bars. The record
is ``runs/release-2.0.rst``. After the grade's changes to the checkout, release
2.0 (so-20) and releases 1.0 and 1.1 (so-21) were signed off again with the
release bars from the main checkout, each with its DEF the release's byte for
byte.


Targets and results
===================

Every figure names the run in ``runs/`` that produced it. The figures of 2.1 come
from commit 358ee6c (so-19, layout pnr-22, picture ``runs/so-19.png``), which the
release run on 0236383 (so-22, layout pnr-25) repeated exactly. Those of 2.0 come
from commit 6e4bea7 (so-14), which the release run on 2d34046 (so-15) repeated
exactly, and those of 1.0 and 1.1 from their release runs, rebuilt again in r1-1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 17 17 12 10 20

   * - target
     - limit
     - release 2.1, 950 MHz (so-19; so-22 the same)
     - release 2.0 (so-14)
     - release 1.1 (ECO)
     - release 1.0
     - run
   * - setup, routed, both modes, SS/TT/FF
     - slack >= 0
     - +86.1 ps worst (func, SS); TNS 0
     - +82.0 ps worst (func, SS); TNS 0
     - +60.9 ps; clk_cfg +502.0, clk_media +187.4 ps; TNS 0
     - +61.0 ps; +501.5, +187.4 ps
     - so-19, so-14, so-9, so-8
   * - hold, both modes, SS/TT/FF
     - slack >= 0
     - +12.1 ps worst (FF)
     - +11.8 ps worst (FF)
     - +10.3 ps
     - +10.3 ps
     - so-19, so-14, so-9, so-8
   * - static IR drop
     - at most 2% per rail
     - 0.97% VDD, 0.80% VSS
     - 0.92% VDD, 0.76% VSS
     - 0.76%, 0.76%
     - 0.76%, 0.76%
     - so-19, so-14, so-9, so-8
   * - routing, DRC, LVS
     - clean
     - clean; DRC and LVS pass; antenna N/A
     - clean; DRC and LVS pass; antenna N/A (no rules in the kit)
     - same
     - same
     - so-19, so-14, so-9, so-8
   * - die area
     - derived outline (2.1: 2.0's, 64,049 to 64,050 um2)
     - 64,049.4 um2, release 2.0's outline (goal met)
     - 64,049.4 um2 (308.88 x 207.36 um), goal of the RTL freeze met
     - 62,938.9 um2 (306.72 x 205.20 um), frozen goal met
     - same
     - so-19, so-14, so-9, so-8
   * - starting utilization
     - 54% in a 3:2 core
     - 53.5% in 2.0's core
     - 53.5%, core 304.56 x 203.04 um
     - 53.8%, core 302.40 x 200.88 um
     - same
     - so-19, so-14 (``make route-check``), ms-3
   * - placed instances
     - about 50,000
     - 58,254 cells, 24 macros
     - 57,822 cells, 24 macros
     - 53,718 cells
     - 53,700 cells
     - so-19, so-14, so-9, so-8
   * - SLVT share
     - at most 28%
     - 3.3%
     - 3.1%
     - 2.1%
     - 2.1%
     - so-19, so-14, ms-3
   * - core cycles per line
     - at most 2.0
     - 2.000 at 1.053 ns
     - 2.000
     - 2.000
     - 2.000
     - so-19, so-14, so-9, so-8
   * - media cycles per block
     - at most 8.0
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - so-19, so-14, so-9, so-8
   * - snoop hit latency
     - first beat within 6 core cycles without contention
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - so-19, so-14, ms-3
   * - insertion delay
     - at most 350 ps (aim 330 in 2.0)
     - 323.2 ps (SS), 219.1 ps (FF)
     - 319.6 ps (SS), 216.2 ps (FF)
     - 344.3 ps, 235.1 ps
     - same
     - on so-19's, so-14's, so-9's and so-8's parasitics
   * - skew
     - at most 80 ps (aim 70 in 2.0)
     - clk_core 42.5 ps (SS), 51.8 ps (FF); with clk_cfg 59.1 and 69.7 ps
     - clk_core 52.4 ps (SS), 54.0 ps (FF); with clk_cfg 57.5 and 61.1 ps
     - 47.3, 57.6 ps; 47.3 and 59.7 ps
     - same
     - same
   * - gated share of clk_core sinks
     - at least 40%
     - 59.8%
     - 59.8%
     - 59.5%
     - 59.5%
     - so-19, so-14, ms-3
   * - line and branch coverage
     - at least 90%
     - 99.7% of lines, 98.3% of branches
     - 99.7% of lines, 98.3% of branches
     - 99.7%, 98.3%
     - 99.7%, 98.3%
     - so-19, so-14, so-9, so-8
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 19 of 20 with the restart bench (mut-5); 28 of 30 in so-19;
       28 and 18 of 20 on the locked bench alone
     - 29 of 30, 19 of 20 (18 of 20 on the locked bench alone)
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - mut-5, so-19, so-14, so-9, so-8
   * - age bound at 32 sets
     - the interface's exact window
     - latest 64 and earliest 2 cycles at 1.053 ns
     - latest 64 and earliest 2 cycles at LIMIT 1, PRESCALE 32, set 31; fence
       delay -1 to 31 cycles
     -
     -
     - so-19, so-14 (``make bench-age``)
   * - power on the workload
     - reported
     - 121.8 mW (TT)
     - 117.9 mW (TT)
     - 117.2 mW
     - 117.2 mW
     - so-19, so-14, so-9, so-8

The region tables with both corners are in ``doc/region_table.rst`` (2.0) and
``doc/region_table_950.rst`` (2.1). What limits the 950 MHz grade, and what
975 MHz and 1 GHz would need, is in run gl-1.


Rebuilding a release
====================

Releases 1.0 to 2.2 hold the fault of the fence loss flag that Open items
describes, and the main sources hold the mended RTL, so they no longer build
the released layouts. Each release is rebuilt from a commit of its own, with
that commit's make files.

Releases 2.0, 2.1 and 2.2 are rebuilt from release 2.2's commit 25bda0b, which
``make r22-tree`` checks out under ``build/r22/tree`` and builds into
``build/r22/out``. ``make r2-def-check``, ``make r21-def-check`` and ``make
r22-def-check`` build each release to GDS and compare its final DEF with the
release's, and their ``-negative`` targets show that the comparison refuses a
DEF whose design name was changed. In runs pnr-39, pnr-40 and pnr-41 the three
DEFs were the releases' byte for byte. The fixed floorplan table is held to
release 2.0's rebuilt DEF (``make fixed-floorplan-check``).

Releases 1.0 and 1.1 are kept as they were released. ``make signoff-1x`` checks
out commit 28e8174 under ``build/r1/tree``, whose RTL, model, bench, design
description, macros, constraints, layout and synthesis scripts are those of 1.0
and which holds 1.1's ECO. It builds that tree with its own make files, signs off
1.0 with ``signoff/wcb.toml`` and the ECO with ``signoff/wcb_eco.toml``, which
read the tree's design description and bench, and compares both DEFs with the
releases'. ``make r1-def-check`` runs the comparison alone (``make
r1-layout-check`` for 1.0 and ``make r1-eco-check`` for the ECO), and ``make
r1-def-check-negative`` shows that it refuses a DEF whose design name was changed.
The checksums of all five releases are in ``runs/releases.sha256``. In run r1-1
both DEFs were the releases' byte for byte and both sign-offs passed. ``make
handoff-1x`` builds 1.1's hand-off.

The main sources build the mended design in three configurations, each in
release 2.0's outline, SRAM places and pins (``flow/fixed_floorplan_2.0.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - configuration
     - sign-off configuration
     - build folder
     - sign-off and hand-off
   * - 900 MHz design (release 2.0's grade)
     - ``signoff/wcb_128.toml``
     - ``build``
     - ``make signoff-2.0``, ``make handoff-2.0``, ``make handoff-check-2.0``
   * - 950 MHz grade (release 2.1's)
     - ``signoff/wcb_950.toml``
     - ``build/g950``
     - ``make signoff-2.1``, ``make handoff-2.1``, ``make handoff-check-2.1``
   * - 950 MHz grade with spare cells (release 2.2's)
     - ``signoff/wcb_spare.toml``
     - ``build/spare``
     - ``make signoff``, ``make handoff``, ``make handoff-check``

The 950 MHz grades read their own functional constraints
(``constraints/func_950.sdc``) and design description
(``designs/wcb_950.json``), which ``make grade-inputs-check`` holds to what
``scripts/grade_inputs.py`` writes from the 900 MHz design's. ``make
g950-TARGET`` and ``make spare-TARGET`` run a target in their build folders.
``make r2-outline-check``, ``make outline-check`` and ``make
spare-outline-check`` compare the hand-off abstracts and SRAM placement of the
three with those of the rebuilt releases 2.0 and 2.1.

``SIGNOFF_FLAGS=--release`` applies the release bars to any of these sign-offs.


Open items
==========

Releases 1.0 to 2.2
-------------------

In every release, a media reset that fails a pending fence clears the loss
flag. A block that holds a line accepted after that fence's acceptance, read
out under the fence's sweep and dropped by the reset, is then reported by no
fence, and the next fence completes without error. A second media reset before
the next fence can clear the flag as well. The main sources mend both, as
"Corncockle-WCB interface" (section Fence port) describes, and no release
holds the mend.

Release 2.1
-----------

The hand-off read-back of releases 2.1 and 2.2 failed on one model figure, in
so-19 and so-26 and in the release runs so-22, so-28 and so-29 alike, so their
``make signoff-2.1`` and ``make signoff`` ended in FAIL although the sign-off
command passed. The timing model gives the hold constraint of cfg_arvalid 6.3
ps above flat timing at SS and 3.1 to 3.2 ps at FF, against the read-back's 3
ps, because the model writer credits an AO32 gate with two of its inputs
switching together where the timer does not. The model is pessimistic there.
The main sources' spare-cell grade (so-33) and 950 MHz grade (so-34) read back
within the tolerance, and their 900 MHz design missed it at the same port by
4.6 ps (SS) and 4.0 ps (FF) (so-35), which stands in ``tb/pending``.

Mutant 28 (the core reset's restart state inverted), which the locked bench
caught at 900 MHz, survives the locked bench at 950 MHz, because no run of it
meets the phase of the restart acknowledge that shows the fault. The restart
bench (``make bench-restart``, an extra bench of the grade) sweeps core resets
across that handshake and catches it (run mut-5). At a release only the locked
bench counts, which caught 28 of 30 and 18 of 20 in so-22.

Release 2.0
-----------

Mutant 101 of the 2.0 draw (one entry kept EVICTING where it should become
ISSUED) survives the sign-off's benches, because no port tells the two states
apart. The state-order run of ``make bench-refill`` catches it by reading the
directory's state, which the sign-off's flattened build cannot see (run so-14).
At the release only the locked bench counts for mutants, which caught 29 of 30
and 18 of 20 (so-15). Neither item fails a sign-off or an own check.

From release 2.0 on, the routing and shift-hold stages time on the router's
extraction read back, and the shift-hold repair keeps off the functional paths
within 150 ps of setup (run pnr-17).

Releases 1.0 and 1.1, and every release since
---------------------------------------------

These items fail no sign-off. Mutant 2 (bit 3 of the egress reserved-slot sum)
survives and is argued unreachable in run mut-3. The DRC deck ran on the windows
that the sign-off drew, and the kit has no antenna rules. The planted faults of
``make eco-faults`` were chosen for 1.1's ECO and are outside ``make signoff``
and CI.

The hand-off manifests that release 1.1's make files write (``make signoff-1x``,
``make handoff-1x``) name no layout run, because those files take it only from
the command line. The main make include names the final DEF by its checksum when
no run is given (run release-2.1).


Release 2.2
===========

Release 2.2 is commit 25bda0b: release 2.1 with 66 islands of spare cells in
its base layers, so that a later fix can be made in the metal and via layers
alone. It is built with ``signoff/wcb_spare.toml`` in ``build/spare``, where
``make spare-TARGET`` runs a target, and ``make signoff`` signs it off. From a
fresh clone of it with an empty build folder, ``signoff run
signoff/wcb_spare.toml --release`` ended SIGNOFF PASS with 29 checks (run
so-28), with the figures of so-26, every item of the spare check met, and the
hand-off LEF release 2.1's byte for byte. Release 2.1 signed off again with
the release bars in the same clone (so-29), and releases 2.0, 1.0 and 1.1
were rebuilt there with their released DEFs and signed off again with the
release bars (so-31, so-30 and so-32). The record is
``runs/release-2.2.rst``. "Corncockle-WCB integration notes" (section Release
2.2) gives what differs from release 2.1.

A metal-only trial on 2.2's routed database (``make metal-trial``, signed off
with ``make signoff-metal`` and its own configuration ``wcb_metal``) spliced
one island's inverter pair into one net and routed four nets again, with no
cell added, removed, resized or moved (runs metal-1 and so-27, and metal-2 in
the release run). The same make targets now run the trial on the main
sources' spare-cell layout (metal-3, so-36). Neither trial is released.
