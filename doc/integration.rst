=================================
Corncockle-WCB integration notes
=================================

Corncockle-WCB (level ``wcb``) is the write combiner of one DIMM channel, and the
channel's top level places it as one hard block in ASAP7. Its host ports are on
the north edge, its media ports on the south edge, its register and scan ports on
the west edge, and its clocks and resets at the southwest corner, next to the
clock generator and the PHY. The bank array of 16 data macros fills the east part
of the block, and the east edge has no pins. Signals inside the block route on M2
to M7, and its supply reaches you as M9 straps.

These notes describe release 2.0 and its 950 MHz grade, release 2.1. Release 2.1
is release 2.0 closed for a faster core clock, in 2.0's outline and with 2.0's
pins, so that it takes 2.0's place at integration; section "Release 2.1, the
950 MHz grade" gives what differs. Release 2.2 is release 2.1 with islands of
spare cells for later fixes in the metal layers, in the same abstract, and
section "Release 2.2" describes it. The main sources hold the three with the
fence loss flag mended, each in the same abstract, as section "Main sources"
describes. Release 2.0 holds 128
entries (32 sets of four ways, with every row of the four tag macros and the 16
data macros in use) and the function of revision 2 (ID 0x5743_4202, "Corncockle-WCB
interface", section Register map). Its ports, registers, clocks, modes and port
budgets are those of releases 1.0 and 1.1. The outline, pins and supply straps
below are those of the routed layout of run pnr-16, and its clock figures come
from the router's extraction of that layout. The layout of release 2.0
(pnr-18) keeps pnr-16's placement, clock tree and routes and adds only the
hold buffers of the shift-mode stage, so these tables hold for it.
``make signoff`` signs release 2.0 off with ``signoff/wcb_128.toml``; its run
so-14 (without the release bars) ended SIGNOFF PASS with setup +82.0 ps at SS
and hold +11.8 ps at FF. "Changes from release 1.x" lists what differs from the earlier
releases.


Outline
=======

The outline was derived from the first synthesis of release 2.0 in the same way
as that of release 1.0. The synthesized cells (6,822.3 um2) and the macros
(26,242.5 um2 as the layout counts them) at 54% starting utilization need
61,231 um2, which a 3:2 core reaches at 303.06 x 202.04 um. Rounded up to whole
2.16 um placement steps, the core measures 304.56 x 203.04 um and is filled to
53.5% at the floorplan. It sits 2.16 um inside the die on every side, and the die
measures 308.88 x 207.36 um (64,049.4 um2). The bank array covers x = 123.72 to
306.72 um over the full core height, flush with the east, north and south core
edges, and the four egress FIFO macros stand on the south core edge between
x = 25.92 and 99.36 um (pnr-16 DEF).

The LEF abstract obstructs every layer from M1 to M9 over the whole outline. You
reach the block only at its pin shapes and route neither signals nor supply
across it. The 24 SRAM macros of the kit have no layout and stay empty cells in
the GDS, and your DRC and LVS see them as black boxes, as the block's own
sign-off does.


Pins
====

Every signal pin sits on the die edge. Pins on the north and south edges are on
M5 (0.024 x 0.084 um) and pins on the west edge on M4 (0.084 x 0.024 um). No two
pins on one edge stand closer than 0.096 um. A span is measured from the die's
southwest corner, in x on the north and south edges and in y on the west edge.
The host interfaces share one stretch of the north edge, and their spans overlap.

.. list-table:: Signal pins by interface (routed layout of pnr-16)
   :header-rows: 1
   :widths: 34 10 10 26 20

   * - interface
     - edge
     - layer
     - span (um)
     - pins (in, out)
   * - host write (host_wr\_)
     - north
     - M5
     - 54.060 to 121.644
     - 305 (304, 1)
   * - host snoop (host_snp\_)
     - north
     - M5
     - 54.252 to 67.980
     - 56 (55, 1)
   * - host response (host_rsp\_)
     - north
     - M5
     - 71.628 to 117.996
     - 267 (0, 267)
   * - host fence (host_fence\_)
     - north
     - M5
     - 67.308 to 73.644
     - 4 (1, 3)
   * - media egress (media_eg\_)
     - south
     - M5
     - 33.708 to 91.212
     - 310 (0, 310)
   * - media credit (media_cr_valid)
     - south
     - M5
     - 68.364
     - 1 (1, 0)
   * - clocks and resets (clk\_, rst\_)
     - south
     - M5
     - 5.676 to 16.140
     - 6 (6, 0)
   * - scan (scan\_)
     - west
     - M4
     - 2.220 to 42.156
     - 33 (17, 16)
   * - registers (cfg\_)
     - west
     - M4
     - 44.172 to 195.180
     - 107 (65, 42)

That makes 632 pins on the north edge, 317 on the south edge and 140 on the west
edge, 1,089 signal pins in all. The clock and reset pins stand at x = 5.676
(clk_cfg), 8.268 (rst_cfg_n), 13.740 (clk_core), 15.948 (rst_media_n), 16.044
(rst_core_n) and 16.140 um (clk_media).


Supply pins and grid
====================

The block has one supply pair, VDD and VSS. Each is a block pin made of 28
vertical M9 straps, 1.6 um wide at a pitch of 10.8 um, which run the full core
height from y = 2.151 to 205.209 um. Under them the grid has M1 and M2 rails, M5
and M6 straps over the west strip and the channels, M7 straps, and an M8 and M9
mesh at the same 10.8 um pitch (``flow/pdn.tcl``).

.. list-table:: Supply pins (routed layout of pnr-16)
   :header-rows: 1
   :widths: 12 12 12 18 46

   * - net
     - layer
     - straps
     - width, pitch
     - strap centres (x, um)
   * - VDD
     - M9
     - 28
     - 1.6, 10.8 um
     - 8.76 + 10.8 k for k = 0 to 27 (last 300.36)
   * - VSS
     - M9
     - 28
     - 1.6, 10.8 um
     - 6.16 + 10.8 k for k = 0 to 27 (last 297.76)

Your grid must connect to every one of the 56 straps on M9. The block's drop is
computed with an ideal supply on all 28 straps of each net, and a strap that you
leave unfed raises the drop inside the block above its computed figure.


Static IR drop
==============

The specification allows 2% of static drop per rail from the supply to the cells.
Drops add across levels, and the block's own share leaves the rest to your grid
between the supply and the block's M9 straps. You must keep the drop of your own
grid within that rest on each rail.

The sign-off computes the block's drop at the typical corner (0.70 V) with the
power of the workload run. For release 2.0 it read 0.92% on VDD and 0.76% on
VSS (so-14). The drop inside the block is an estimate (see Estimates).


Clocks
======

clk_cfg (2.222 ns) comes from the clock generator of clk_core (1.111 ns) and is
timed together with it. clk_media (1.000 ns), the channel clock from the PHY, is
asynchronous to both. All three enter at the pins given above.

The block times every path between clk_cfg and clk_core with both clocks rising
at the same instant at their pins. You must derive clk_cfg from the clk_core
source and keep it phase-aligned at the block's pins, with every rising edge of
clk_cfg on a rising edge of clk_core. The skew between the two pins adds to the
block's own skew between the two domains, and the specification allows 80 ps in
all. On the router's extraction of pnr-16 the block's own share is 45.1 ps at SS
and 44.0 ps at FF, which would leave 34.9 and 36.0 ps between the pins. The
figures that bind you are those of the sign-off's parasitics (see Region clock
table).

For the balancing of your clock tree, the table gives the insertion delay from
each pin to the latest sink (flop or macro clock pin) of each clock region. The
figures are late arrivals with the 5% derate at SS, timed on the router's
extraction of pnr-16, with a BUFx4_ASAP7_75t_R driving the pin. The quadrant,
age_scan and egress regions lie behind the regional gates of clk_core, and the
trunk region holds its ungated sinks.

.. list-table:: Latest insertion delay on the router's extraction, run pnr-16 (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - clock
     - SS latest
   * - quadrant_0
     - clk_core
     - 301.2
   * - quadrant_1
     - clk_core
     - 290.5
   * - quadrant_2
     - clk_core
     - 287.3
   * - quadrant_3
     - clk_core
     - 307.1
   * - age_scan
     - clk_core
     - 285.1
   * - egress
     - clk_core
     - 283.8
   * - trunk
     - clk_core
     - 299.7
   * - clk_cfg
     - clk_cfg
     - 266.8
   * - clk_media
     - clk_media
     - 264.0

The skew of clk_core is 35.9 ps at SS and 34.6 ps at FF on the same extraction,
and 59.8% of its sinks are behind a regional gate. The latest sinks are those of
quadrant 3, 42.9 ps inside the specification's 350 ps at SS. The hand-off SPEF is
the sign-off's own, so it gives the figures of the region table and not those
above.

The port budgets count from the mean clock arrival at the block's registers of
each clock, midway between early and late. The hand-off constraints take that
mean from the netlist and parasitics as they are read.


Port budgets
============

Each budget counts from the mean clock arrival at the block's registers. An
input delay is the time from that edge until the data is stable at the pin. An
output delay is the time that your capturing path may take from the pin, setup
included. Every minimum delay is 0, and your path from an output pin must cover
the hold time of your capturing register. If your registers on these paths are
clocked at the block's mean arrival, the budgets count from your own clock pins.

.. list-table:: Port budgets (constraints of the func and shift modes, ps)
   :header-rows: 1
   :widths: 12 26 20 21 21

   * - edge
     - ports
     - clock
     - input delay
     - output delay
   * - north
     - host\_*
     - clk_core
     - 500
     - 450
   * - south
     - media\_*
     - clk_media
     - 550
     - 550
   * - west
     - cfg\_*
     - clk_cfg
     - 1,000
     - 1,000
   * - west
     - scan_in, scan_out
     - clock of the chain
     - 2,000 (shift), 200 (func)
     - 2,000 (shift), 200 (func)

The host, media and register budgets hold in both modes, and the scan ports
idle in the func mode. The block assumes a BUFx4_ASAP7_75t_R driving every
input, clocks and resets included, and a load of 10 fF on every output. The
hand-off constraints keep those drivers, as a set_driving_cell on every input
written without a library name, so that the Liberty of either corner resolves
the cell. A flat timing of the netlist with them drives the inputs as the
sign-off does. The hand-off Liberty is still written without the input drivers,
because its input tables stand in for them. In your own timing you apply your
real drivers. scan_en is held by case analysis in each mode (low in func, high
in shift), and no path from it is timed.

The reset pins are asynchronous. Each feeds only the two-flop synchronizer of its
clock, with at most 1,000 ps from the pin inside the block and no hold check.
Your reset drivers need no timing relation to the clocks. A pin that changes less
than a flop setup time before a clock edge starts its sequence one edge later.


Resets
======

Each domain has its own active-low reset pin, sampled by a two-flop synchronizer
on the domain's clock. Every other flop has a synchronous reset, and the clock
must therefore run for a domain to enter or leave reset. The logic is in reset from edge 3 after the pin falls through edge 2
after the pin rises, counting edges of the domain's clock, and no port accepts a
transfer in that span.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 22 64

   * - pin
     - first transfer after the pin rises
     - effect
   * - rst_core_n
     - edge 4 of clk_core on the write, snoop and fence ports
     - The directory is emptied and its lines are dropped. Snoops and a fence in
       flight get no answer. The media side finishes the block that it is
       sending and skips the other blocks then in the FIFO without using credits.
       You must treat a core reset as the loss of every line that no completed
       fence covers.
   * - rst_cfg_n
     - edge 3 of clk_cfg on AXI4-Lite
     - The registers return to their reset values and the core keeps working
       with them. A register access in flight gets no response, and the
       AXI4-Lite master must be idle or reset with the registers.
   * - rst_media_n
     - edge 3 of clk_media for media_cr_valid
     - The block in progress on the media port is cut and every block in the FIFO
       is dropped. ERR_STATUS.MEDIA_RESET is set, and the pending fence, or else
       the next one if lines were lost, completes with host_fence_error. The
       channel must reset its credit state with the same reset and return no
       credit for a line sent before it.

The specification requires no order between the three resets. It gives the
outcome of each reset alone and of all three together. The four-state reset
simulation of the routed netlist (``make reset-sim``, part of ``make signoff``)
asserts all three resets from power-up, releases them within one clk_media
cycle of each other and fails if a control output is unknown. It passed on
the layout of release 2.0 in so-14. At power-up you can assert all
three with the clocks running and release them in any order, with two effects
to keep in mind:

* The first fence after power-up completes with host_fence_error if the core
  published a block before the media side's first resynchronization reached it.
  To avoid that, release rst_media_n before host writes start.
* If rst_cfg_n is released before that resynchronization reaches the core,
  ERR_STATUS.MEDIA_RESET is set at power-up, and software clears it by writing 1.


Scan
====

In the shift mode scan_en is high, and one 100 MHz shift clock drives all three
clock pins, each under its own clock name. scan_en also drives the test enable of
the six regional clock gates, which lets every gated flop shift. The 16 chains
each lie inside one clock domain.

.. list-table:: Scan chains (routed layout of pnr-16, 11,755 scan flops)
   :header-rows: 1
   :widths: 30 20 25 25

   * - chains
     - clock
     - flops each
     - inverting
   * - 0 to 13
     - clk_core
     - 791, and 792 in chains 2, 6 and 11
     - all but chains 2, 6 and 11
   * - 14
     - clk_cfg
     - 115
     - yes
   * - 15
     - clk_media
     - 563
     - yes

Chain i starts at scan_in[i], which drives its head flop through a buffer beside
the pin, and ends at its tail flop, which drives scan_out[i] through an output
buffer. The falling-edge flops of a chain come first, so that every flop holds
its own bit during shift. Each flop passes its inverted output to the next one,
and a chain of odd length therefore inverts the pattern. The scan shift
simulation of the routed netlist (``make scan-sim``) shifts every flop of the 16
chains, and the sign-off times the shift mode at 10 ns and no other test mode.
Neither has yet been recorded on the layout of release 2.0.


Estimates
=========

The 24 SRAM macros have typical-only timing views, whose arcs carry a 10% derate
at every corner. These figures rest on them and are estimates:

* the setup and hold slack of every path that starts or ends at a macro,
* the SS and FF Liberty of the hand-off, which read the macros' typical view at
  both corners,
* the macro power and with it the static drop,
* the clock arrival at the macro clock pins, in the table above and in the
  region table.


Hand-off files
==============

``make handoff-2.0`` builds the files below for release 2.0 into
``build/handoff``, from the final layout in ``build/pnr`` and the parasitics of
its sign-off in ``build/signoff/wcb_128``, so the sign-off must have run first.
``make signoff-2.0`` runs it after the sign-off. ``make handoff`` builds the
same files for release 2.1 into ``build/g950/handoff`` (see Release 2.1, the
950 MHz grade). The manifest lists every file with its
size and checksum, the commit it was built from, the layout and the layout run.
The views of release 1.1 come from ``make handoff-1x`` (see Changes from
release 1.x).

The SPEF files are those that the sign-off timed, after a check that the
sign-off read this very layout. ASAP7 has one set of extraction rules, and the
two files carry the same wire model. Each corner's timing model is written in
a timing session with that corner alone, and the abstract, netlist and
constraints in a session with both, so that the constraints count the port
budgets from a register near the mean clock arrival at either corner.

``make handoff-check-2.0`` (``make handoff-check`` for release 2.1) reads the
files back as you would, each corner and mode
in a timing session of its own. It loads the LEF with each corner's Liberty and
the netlist with its SPEF and each mode's SDC, and fails on any warning. It
compares every LEF pin with the final DEF, and sets the model's setup, hold and
clock-to-output figures beside the flat timing of the same ports, both timed
without clock reconvergence credit, which a model cannot carry.

The Liberty models carry the 5% derate on their check arcs, but not on their
delay arcs. Apply the same derate in your timing, or every clock-to-output
figure reads about 5% early. Time the model with propagated clocks,
because its arcs count from the clock pin and include the block's tree.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - wcb.gds
     - layout of the block, with the macros as empty cells
   * - wcb.lef
     - abstract with the pins and the M1 to M9 obstructions
   * - wcb.v
     - final netlist, scan chains included
   * - wcb_ss.lib, wcb_ff.lib
     - timing model at SS and at FF
   * - wcb_ss.spef, wcb_ff.spef
     - parasitics for the SS and the FF timing
   * - wcb_func.sdc, wcb_shift.sdc
     - constraints of the func and the shift modes, with the input drivers
   * - region_clock_table.txt, region_table.rst
     - gated share, insertion delay and skew of each clock region at SS and FF,
       as text and as a list-table
   * - MANIFEST.txt
     - files, sizes, checksums, commit and layout run


Region clock table
==================

The table gives each clock region's share of the clk_core sinks behind its gate,
and its insertion delay and skew at SS and FF, on the sign-off's extraction of
the routed layout. The hand-off targets write it with ``scripts/clock_table.py``,
which also holds each figure to its target, and the file below is that output.
The region table on the sign-off's parasitics is in doc/region_table.rst, and
its caption names the layout run.

.. include:: region_table.rst


Changes after sign-off (ECO)
============================

A change to the signed-off design is made as an ECO, and the released RTL and
layout scripts are never edited, so that make still rebuilds the released
database. The RTL, model and testbench changes stand in ``eco/change.patch``,
as a unified diff taken from the project root, and the layout edits in
``eco/eco.tcl``, as OpenROAD commands on the routed database.
``eco/README.rst`` gives the rules.

``make eco`` copies the sources to ``build/eco/src``, applies the patch there
and synthesizes the patched copy. The ECO stage (``flow/eco_change.tcl``) then
runs on a copy of the final database, timed on the sign-off's parasitics of the
released layout when they are at hand and on the router's extraction otherwise,
and sources ``eco/eco.tcl``. It legalizes only the new cells
with every other cell locked, takes the wires off the touched nets, routes them
again and fills the rows, and writes ``final.odb``, ``final.def``, ``final.v``
and ``final.gds`` to ``build/eco``. No tool derives the layout edits from the
RTL, and ``make eco-equiv`` proves the result equal to the patched RTL.

An ECO is signed off under the same locked limits with a configuration of its
own, whose [frozen] table keeps every item and layer of the released layout and
lists as exceptions only the cells and nets that the change adds or touches.
Release 2.0 holds no change, and ``make eco-unchanged`` checks that the ECO stage
with the empty patch and edits keeps its routed database. Release 1.1 is the
ECO of release 1.0, signed off with ``signoff/wcb_eco.toml``.


What the sign-off leaves out
============================

These points follow from the kit and from the checks of the sign-off
command, and they held in every sign-off of release 1.x and in so-14:

* Antenna is not applicable, because the kit has no antenna rules. The abstract
  carries no antenna data either.
* The DRC deck runs on windows of the die that the command draws. Its markers
  in rules that the kit's stock blocks break too are not judged.
* ASAP7 has no LVS deck. The sign-off traces the GDS's metal and vias to every
  cell pin and port, supplies included, and looks for opens, shorts, ports
  without their label and n-wells without a tap. No device is extracted, and
  the macros are taken as their LEF pins.
* The crossing check is structural. Gray coding and data stability across
  clk_media are left to the testbench.
* The block is timed alone. Timing of the block inside your level is yours.


Release 2.1, the 950 MHz grade
==============================

Release 2.1 is release 2.0 closed with clk_core at 950 MHz (1.0526 ns) and
clk_cfg at 475 MHz (2.1052 ns), still derived from one source, phase-aligned at
2:1 and timed together. clk_media stays at 1.000 ns and asynchronous, and scan
shift runs at 100 MHz on all three clock pins, as in release 2.0. The RTL,
function, ports, registers, ID (0x5743_4202), modes and the 24 macros are
release 2.0's. Every port budget, uncertainty and derate of Port budgets holds
unchanged in picoseconds, so an input budget leaves the block 58.4 ps less of
the core cycle than at 900 MHz.

The floorplan stage of release 2.1 takes the outline, the SRAM places and the
pins from release 2.0's final DEF (``flow/fixed_floorplan_2.0.tcl``, written by
``scripts/fixed_floorplan.py``) instead of sizing the core from its own
synthesis, and the power grid script is the same. You can put release 2.1 in
the place of release 2.0 without a change to your floorplan or to your routes
to the block.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 2.1
   * - outline
     - equal, 308.88 x 207.36 um
   * - pins
     - equal in names, directions, layers, shapes and places (1,091 pins with
       1,145 shapes, 56 of them on the supply pins)
   * - supply pins and straps
     - equal (VDD and VSS on M9, grid of release 2.0)
   * - SRAM places and orientations
     - equal (24 macros)
   * - periods in the constraints
     - clk_core 1,052.6 ps, clk_cfg 2,105.2 ps in ``wcb_func.sdc``;
       ``wcb_shift.sdc`` as release 2.0
   * - netlist
     - same registers and function, other sizing and buffering: 58,254 cells
       against 57,822, SLVT 3.3% against 3.1%
   * - timing views and SPEF
     - written from release 2.1's layout and sign-off (so-19)
   * - power on the workload (TT)
     - 121.8 mW against 117.9 mW
   * - static IR drop
     - 0.97% on VDD and 0.80% on VSS against 0.92% and 0.76%
   * - clock figures
     - table below

``make outline-check`` compares release 2.1's abstract and SRAM placement with
those of release 2.0, after release 2.0's rebuilt DEF has been compared with the
release's, and it held in so-19 and in the release run (so-22), where the
hand-off's LEF was release 2.0's byte for byte. Take the views of the release that you
integrate, because the netlists differ.

Release 2.1 is commit 0236383. Its release run from a clean clone (so-22)
rebuilt the layout of so-19 byte for byte and gave the same figures as so-19.
Sign-off run so-19 of release 2.1 ended SIGNOFF PASS with setup +86.1 ps at SS
(host_wr_addr[31] to the ingress slot registers) and hold +12.1 ps at FF. The
region table of release 2.1, on the sign-off's parasitics of so-19, follows.
Its clk_core skew with clk_cfg is 59.1 ps at SS and 69.7 ps at FF, so the skew
between your clk_cfg and clk_core pins may use at most 20.9 ps at SS and 10.3 ps
at FF of the 80 ps that the specification allows, against 22.5 and 18.9 ps for
release 2.0. The latest sinks are those of quadrant 3 at 323.2 ps at SS.

.. include:: region_table_950.rst

``make handoff`` builds the hand-off of release 2.1 into ``build/g950/handoff``
from ``build/g950/pnr`` and the sign-off in
``build/g950/signoff/wcb_950``, and its manifest names the grade. Its read-back (``make
handoff-check``) reads every file back without a warning and finds the pins of
the LEF equal to the final DEF. One model figure lies outside the read-back's 3
ps: the hold constraint of cfg_arvalid, which the model gives 6.3 ps above the
flat timing at SS (179.3 against 172.9 ps) and 3.1 ps above at FF. The model
writer lets two inputs of the AO32 gate behind that pin switch together, which
the timer refuses, because one of them arrives about 100 ps after the other.
The model is pessimistic there, and you fix hold against a requirement that is
up to 6.3 ps too high.


Release 2.2
===========

Release 2.2 is release 2.1 with islands of spare cells in its base layers, so
that a later fix can be made in the metal and via layers alone, on the same masks
below them. The RTL (release 2.0's), the ID (0x5743_4202), the clocks (clk_core
950 MHz, clk_cfg 475 MHz, clk_media 1,000 MHz), the modes, the 24 macros and every
port budget are those of release 2.1. Its configuration,
``signoff/wcb_spare.toml``, holds the bars of release 2.1 with the same outline
goal, reads the grade's functional constraints and design description as they
are, and builds in ``build/spare``. It passed the sign-off command in so-26.

The abstract of release 2.2 is that of release 2.1, which is release 2.0's, and
its hand-off LEF is release 2.1's byte for byte (``make spare-outline-check``
after so-26). You can put release 2.2 in
the place of release 2.1 or 2.0 without a change to your floorplan or to your
routes to the block. Take the views of release 2.2 itself, because its netlist,
GDS and parasitics differ.

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 2.2
   * - outline
     - equal, 308.88 x 207.36 um
   * - pins
     - equal in names, directions, layers, shapes and places
   * - supply pins and straps
     - equal (VDD and VSS on M9, grid of release 2.0)
   * - SRAM places and orientations
     - equal, release 2.0's (24 macros)
   * - periods in the constraints
     - equal (clk_core 1,052.6 ps, clk_cfg 2,105.2 ps in ``wcb_func.sdc``;
       ``wcb_shift.sdc`` as release 2.0)
   * - function and scan chains
     - equal (16 chains, with no spare cell in any of them)
   * - registers
     - those of release 2.1 and the two spare flops of every island, which
       hold a constant and feed nothing
   * - netlist and GDS
     - the logic of release 2.1, placed and routed again with the spare islands,
       which your LVS of the chip sees as ordinary cells of the block
   * - timing views, SPEF and clock figures
     - written from release 2.2's layout and sign-off

On so-26's parasitics release 2.2 reads +55.5 ps of setup at SS and +8.7 ps of
hold at FF (release 2.1: +86.1 and +12.1 ps), with the same worst class of
path, a host input into an ingress slot register. The latest region reads
313.5 ps of insertion at SS and 212.4 ps at FF, the clk_core skew 52.9 and
56.8 ps, and 63.3 ps at FF with clk_cfg (``doc/region_table_spare.rst``). The
hand-off's timing models carry the same cfg_arvalid hold figure as release
2.1's, 6.3 ps (SS) and 3.2 ps (FF) above flat timing, on the pessimistic
side.

Spare islands
-------------

Every island holds the same 13 cells in the kit's regular threshold voltage.
Every spare instance is named ``spare_<k>_<role>``, where k is the island's
number.

.. list-table:: Cells of one island
   :header-rows: 1
   :widths: 40 60

   * - role
     - master
   * - flop_0, flop_1
     - SDFHx1_ASAP7_75t_R
   * - inv_0, inv_1
     - INVx2_ASAP7_75t_R
   * - nand_0, nand_1
     - NAND2x1_ASAP7_75t_R
   * - nor_0, nor_1
     - NOR2x1_ASAP7_75t_R
   * - aoi
     - AOI22x1_ASAP7_75t_R
   * - oai
     - OAI22x1_ASAP7_75t_R
   * - xor
     - XOR2x2_ASAP7_75t_R
   * - buf
     - BUFx4_ASAP7_75t_R
   * - tie
     - TIELOx1_ASAP7_75t_R

The tie cell drives the net ``spare_<k>_low``, which holds every data input of
the island's spares low, the flops' data, scan input and scan enable included.
Every spare output is left open, so a spare drives nothing. The spare flops are
clocked by the clock of the logic around their island: a quadrant's gated clock
in that quadrant's channel, the age scanner's or the egress gate's clock beside
those units, the ungated clk_core trunk in the west strip, and clk_media beside
the media side of the FIFOs. A spare flop is clocked rather than tied, because
a tied clock would leave an unclocked register for timing. The clock tree balances the spare flops as
sinks of their region, and the region table and the gated share count them. They
are in no scan chain, and the block keeps the 16 chains of release 2.1.

Every standard-cell site lies within 27 um (Manhattan distance) of the centre of
an island, so a fix finds spares near any logic that it changes. The layout of
so-26 holds 66 islands (858 cells, 118.4 um2, 1.45% of the placed instances):
18 on the trunk, 10 on the age scanner's clock, 9 on the egress gate's, 7 on
clk_media, and 4 to 7 in or beside each quadrant's channel. The farthest site
is 25.86 um from an island. ``make spare-spare-check-final`` lists every island
with its region.

Metal-only fixes
----------------

A later fix of release 2.2 uses the spares without a change to the base layers.
It disconnects the inputs of the spares that it needs from their island's tie
net, connects those inputs and the spare outputs into the logic, and routes only
the nets that it touches. Every cell, tap and fill cell stays in its place. The
fix is signed off with the configuration ``wcb_metal``, under the same limits,
whose [frozen] table names the final database of release 2.2 as its start and
keeps base_layers, pins and outline. Its pins and outline are therefore those of
release 2.2, and you take the fix's netlist, GDS, timing views and SPEF in place
of release 2.2's. A metal-only trial, which is not released, shows the
procedure with an inverter pair of one island spliced into one net, on the
routed database of release 2.2 (metal-1) and on that of the main sources'
spare-cell grade (metal-3).



Main sources
============

The main sources hold the RTL of releases 2.0 to 2.2 with the fence loss flag
mended, so that a fence that a media reset fails leaves the next fence to report
a block read out after a younger line ("Corncockle-WCB interface", section Fence
port). The ID stays 0x5743_4202, and the ports, registers, clocks, modes, macros
and port budgets are those of the releases. The ingress and the egress hold
three more flops. The main sources build the three configurations of releases
2.0, 2.1 and 2.2 (``doc/releases.rst``), each in release 2.0's outline, SRAM
places and pins, and each hand-off abstract is that of the release of the same
configuration (``make r2-outline-check``, ``make outline-check``, ``make
spare-outline-check``). You can put a build of the main sources in the place of
that release without a change to your floorplan or to your routes to the block.
Take its own netlist, GDS, timing views and SPEF.

.. list-table:: Sign-off of the main sources' configurations
   :header-rows: 1
   :widths: 28 12 15 15 30

   * - configuration
     - run
     - setup (SS)
     - hold (FF)
     - clock tree (latest insertion SS, clk_core skew FF, with clk_cfg FF)
   * - 950 MHz grade with spare cells
     - so-33
     - +52.9 ps
     - +11.0 ps
     - 335.2 ps, 48.1 ps, 57.7 ps
   * - 950 MHz grade
     - so-34
     - +48.1 ps
     - +12.7 ps
     - 313.0 ps, 48.5 ps, 57.8 ps
   * - 900 MHz design
     - so-35
     - +90.5 ps
     - +7.2 ps
     - 314.4 ps, 49.9 ps, 60.7 ps

The hand-offs of the two 950 MHz grades read back within the tolerance. The
timing model of the 900 MHz design gives the hold constraint of cfg_arvalid
4.6 ps (SS) and 4.0 ps (FF) above flat timing, on the pessimistic side, as the
models of releases 2.1 and 2.2 did at that port.


Changes from release 1.x
========================

Release 2.0 holds 128 entries where releases 1.0 and 1.1 hold 96, which left 8
of the 32 rows of each tag macro and 16 of the 64 rows of each data macro unused.
STATUS.ENTRIES_USED reads 0 to 128 (0 to 96 before). The function is that of
revision 2, which release 1.1 added as an ECO, and the ports, registers, clocks,
modes and port budgets are unchanged.

The outline is one 2.16 um step larger each way. The core of release 1.x
measures 302.40 x 200.88 um and its die 306.72 x 205.20 um (62,938.9 um2). Every
port group keeps its edge and its order along the edge, and the bank array stays
flush with the east, north and south edges. The west strip takes the added
width, so the pin spans above differ from those of release 1.x.

In release 1.x the snoop and eviction read registers of each quadrant spread
toward the global read mux, and those of quadrant 1 were the latest clock sinks
(344.3 ps at SS on the sign-off's parasitics of pnr-10). In release 2.0 every
register behind a quadrant's gate, with the logic that starts and ends in the
quadrant, is held in the quadrant's channel during global placement and then
released. The same flow without that (pnr-15) put quadrant 1 at 351.1 ps on the
router's extraction, against 290.5 ps in pnr-16.

The hand-off constraints of release 1.x leave out the input drivers, and the
read-back of that hand-off found a hold slack at FF up to 2.7 ps below the
sign-off's (7.6 ps on clk_cfg against 10.3 ps, tc-1 and ms-3). The
constraints of release 2.0 keep the drivers (see Port budgets).

Take the views of the release that you integrate, because the netlists differ.
``make handoff-1x`` checks out release 1.1's commit (28e8174) in
``build/r1/tree``, rebuilds the layout of release 1.0 and the ECO of 1.1 there,
and builds and reads back the hand-off of 1.1 in ``build/r1/out/eco/handoff``.
``make signoff-1x`` signs off both releases with ``signoff/wcb.toml`` and
``signoff/wcb_eco.toml``. A rebuild of release 1.0 from that commit (pnr-14)
gave the final DEF of the release (SHA-256 in runs/releases.sha256), and its sign-off
from this checkout (so-10) ended SIGNOFF PASS. The pins, static drop, scan
chains and sign-off figures of release 1.x are those of pnr-10 and of so-4, so-8
and so-9, as the integration notes of release 1.1 (commit cfa8400) give them.
