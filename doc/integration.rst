=================================
Corncockle-WCB integration notes
=================================

Corncockle-WCB (level ``wcb``) is the write combiner of one DIMM channel, and the
channel's top level places it as one hard block in ASAP7. Its host ports are on
the north edge, its media ports on the south edge, its register and scan ports on
the west edge, and its clocks and resets at the southwest corner, next to the
clock generator and the PHY. The bank array of 16 data macros fills the east part
of the block, and the east edge has no pins. Signals inside the block route on M2
to M7, and its supply reaches you as M9 straps. The figures below come from the
routed layout of run pnr-10 and from its sign-off, run so-4, which ended SIGNOFF
PASS in both modes. Both were made by ``make signoff`` from a clean clone of
commit 406ee20 (run ms-2), and the layout of pnr-10 is the DEF of pnr-9 byte
for byte.

Two releases stand on that layout. Release 1.0 is the frozen design
(revision 1). Release 1.1 is revision 2, made as an ECO on the routed
database of 1.0 with four flops and fourteen gates added, and it adds
ERR_STATUS.FENCE_ERROR, its enable and the ID 0x5743_4202 ("Corncockle-WCB
interface", section Register map). Its outline, pins, macros and clock tree
are those of 1.0, and its release sign-off (run so-9, record release-1.1)
gave the same figures as so-4 to within 0.5 ps, as did so-5 (record eco-2),
so every figure below holds for both releases unless a release is named. Take the views of the release that you
integrate, because the two netlists differ.


Outline
=======

The outline was frozen at the RTL freeze, and the layout of pnr-10 keeps it. The
die measures 306.72 x 205.20 um (62,938.9 um2). The core measures 302.40 x
200.88 um and sits 2.16 um inside the die on every side. The bank array covers
x = 121.56 to 304.56 um over the full core height, and the four egress FIFO
macros stand on the south core edge between x = 23.76 and 97.20 um (pnr-10 DEF).

The LEF abstract obstructs every layer from M1 to M9 over the whole outline. You
reach the block only at its pin shapes and route neither signals nor supply
across it. The 24 SRAM macros of the kit have no layout and stay empty cells in
the GDS, and your DRC and LVS see them as black boxes, as the block's own
sign-off did.


Pins
====

Every signal pin sits on the die edge. Pins on the north and south edges are on
M5 (0.024 x 0.084 um) and pins on the west edge on M4 (0.084 x 0.024 um). No two
pins on one edge stand closer than 0.096 um. A span is measured from the die's
southwest corner, in x on the north and south edges and in y on the west edge.
The host interfaces share one stretch of the north edge, and their spans overlap.

.. list-table:: Signal pins by interface (routed layout of pnr-10)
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
     - 58.956 to 95.148
     - 305 (304, 1)
   * - host snoop (host_snp\_)
     - north
     - M5
     - 59.436 to 77.676
     - 56 (55, 1)
   * - host response (host_rsp\_)
     - north
     - M5
     - 81.324 to 119.532
     - 267 (0, 267)
   * - host fence (host_fence\_)
     - north
     - M5
     - 73.932 to 74.988
     - 4 (1, 3)
   * - media egress (media_eg\_)
     - south
     - M5
     - 31.500 to 89.100
     - 310 (0, 310)
   * - media credit (media_cr_valid)
     - south
     - M5
     - 69.996
     - 1 (1, 0)
   * - clocks and resets (clk\_, rst\_)
     - south
     - M5
     - 6.060 to 16.140
     - 6 (6, 0)
   * - scan (scan\_)
     - west
     - M4
     - 2.220 to 42.156
     - 33 (17, 16)
   * - registers (cfg\_)
     - west
     - M4
     - 44.172 to 192.972
     - 107 (65, 42)

That makes 632 pins on the north edge, 317 on the south edge and 140 on the west
edge, 1,089 signal pins in all. The clock and reset pins stand at x = 6.060
(clk_cfg), 7.596 (rst_cfg_n), 13.740 (clk_core), 15.948 (rst_media_n), 16.044
(rst_core_n) and 16.140 um (clk_media).


Supply pins and grid
====================

The block has one supply pair, VDD and VSS. Each is a block pin made of 28
vertical M9 straps, 1.6 um wide at a pitch of 10.8 um, which run the full core
height from y = 2.151 to 203.049 um. Under them the grid has M1 and M2 rails, M5
and M6 straps over the west strip and the channels, M7 straps, and an M8 and M9
mesh at the same 10.8 um pitch (``flow/pdn.tcl``).

.. list-table:: Supply pins (routed layout of pnr-10)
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

Your grid must connect to every one of the 56 straps on M9. The block's drop was
computed with an ideal supply on all 28 straps of each net, and a strap that you
leave unfed raises the drop inside the block above the figure below.


Static IR drop
==============

The specification allows 2% of static drop per rail from the supply to the cells.
Drops add across levels, and the block's own share leaves the rest to your grid
between the supply and the block's M9 straps.

.. list-table:: Static drop per rail (run so-4)
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - VDD
     - VSS
   * - drop inside the block
     - 0.76% (5.34 mV)
     - 0.76% (5.34 mV)
   * - left to the parent
     - 1.24% (8.7 mV)
     - 1.24% (8.7 mV)

The drop was taken at the typical corner (0.70 V) with 117.2 mW on the workload
run. The worst point of VDD is at tag macro u_directory.u_tag_0, and that of VSS
at a clk_media leaf buffer near (71.8, 6.5) um. You must keep the drop of your
own grid within 1.24% of the supply on each rail. The drop inside the block is an
estimate (see Estimates).


Clocks
======

clk_cfg (2.222 ns) comes from the clock generator of clk_core (1.111 ns) and is
timed together with it. clk_media (1.000 ns), the channel clock from the PHY, is
asynchronous to both. All three enter at the pins given above.

The block times every path between clk_cfg and clk_core with both clocks rising
at the same instant at their pins. You must derive clk_cfg from the clk_core
source and keep it phase-aligned at the block's pins, with every rising edge of
clk_cfg on a rising edge of clk_core. The skew between the two pins adds to the
block's own skew between the two domains, which was 47.3 ps at SS and 59.7 ps at
FF (region table of run pnr-10). To keep the specification's 80 ps between the
two clocks, the skew between the clk_cfg and clk_core pins must stay within
32.7 ps at SS and 20.3 ps at FF.

For the balancing of your clock tree, the table gives the insertion delay from
each pin to the block's sinks (flops and macro clock pins). The figures are late
arrivals with the 5% derate, timed on the sign-off's own extraction of the
routed layout, with a BUFx4_ASAP7_75t_R driving the pin. The spread is the
difference between the latest and the earliest sink. The region table below
gives the same figures by region.

.. list-table:: Insertion delay on the sign-off's parasitics, run pnr-10 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock
     - SS latest
     - SS spread
     - FF latest
     - FF spread
   * - clk_core (all regions)
     - 344.3
     - 47.3
     - 235.1
     - 57.6
   * - clk_cfg
     - 299.4
     - 2.1
     - 177.4
     - 2.0
   * - clk_media
     - 299.4
     - 4.8
     - 170.1
     - 4.6

The latest clk_core sinks are the snoop and eviction read registers of
quadrant 1, 5.7 ps inside the specification's 350 ps at SS. The quadrant's
registers spread toward the global read mux at the array's west edge, so the
tree behind its gate takes four levels. The router's own estimate of the same
tree was 10 ps earlier (334.4 ps). The hand-off SPEF is the sign-off's own,
so it gives the figures of the table.

The port budgets count from the mean clock arrival at the block's registers of
each clock, midway between early and late. In so-4 that mean was 296.4 ps at SS
and 190.5 ps at FF for clk_core, 278.5 and 165.3 ps for clk_cfg, and 277.0 and
157.2 ps for clk_media. At every corner each port register stood within 24.1 ps
of the mean of clk_core and within 2.4 ps of the means of the other two clocks
(so-4).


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
idle in the func mode. The block assumes a BUFx4_ASAP7_75t_R driving every input, clocks and resets
included, and a load of 10 fF on every output. The hand-off Liberty is written
without the input drivers, because its input tables stand in for them, and your
timing applies your real drivers. scan_en is held by case analysis in each mode
(low in func, high in shift), and no path from it is timed.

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
simulation of the routed netlist, with all three resets asserted from power-up
and released within one clk_media cycle of each other, left no control output
unknown (pnr-10). At power-up you can assert all three with the clocks running
and release them in any order, with two effects to keep in mind:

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

.. list-table:: Scan chains (routed layout of pnr-10, 11,191 scan flops)
   :header-rows: 1
   :widths: 30 20 25 25

   * - chains
     - clock
     - flops each
     - inverting
   * - 0 to 13
     - clk_core
     - 751, and 752 in chain 6
     - all but chain 6
   * - 14
     - clk_cfg
     - 113
     - yes
   * - 15
     - clk_media
     - 563
     - yes

Chain i starts at scan_in[i], which drives its head flop through a buffer beside
the pin, and ends at its tail flop, which drives scan_out[i] through an output
buffer. The falling-edge flops of a chain come first, so that every flop holds
its own bit during shift. Each flop passes its inverted output to the next one,
and a chain of odd length therefore inverts the pattern. The ECO stage of pnr-10
added 35 hold buffers for the shift mode. The scan shift simulation of the
routed netlist shifted all 11,191 flops on the 16 chains (pnr-10). The sign-off
timed the shift mode at 10 ns (so-4) and no other test mode.


Estimates
=========

The 24 SRAM macros have typical-only timing views, whose arcs carry a 10% derate
at every corner. These figures rest on them and are estimates:

* the setup and hold slack of every path that starts or ends at a macro (so-4),
* the SS and FF Liberty of the hand-off, which read the macros' typical view at
  both corners,
* the macro power (94.6 of 117.2 mW) and with it the static drop of 0.76% (so-4),
* the clock arrival at the macro clock pins in the region table (pnr-10).


Hand-off files
==============

``make handoff`` builds the files below for release 1.1 into
``build/eco/handoff``, from the ECO's layout and the parasitics of its own
sign-off in ``build/signoff/wcb_eco``. ``make handoff-frozen`` builds the same
files of release 1.0 into ``build/handoff``, from the frozen layout and the
parasitics in ``build/signoff/wcb``. ``make signoff`` builds both. The
manifest lists every file with its size and checksum, the commit it was built
from, the layout (the frozen one or the ECO) and the layout run.

The SPEF files are those that the sign-off timed, after a check that the
sign-off read this very layout. ASAP7 has one set of extraction rules, and the
two files carry the same wire model. Each corner's timing model is written in
a timing session with that corner alone, and the abstract, netlist and
constraints in a session with both, so that the constraints count the port
budgets from a register near the mean clock arrival at either corner.

``make handoff-check`` (``make handoff-check-frozen`` for 1.0) reads the files
back as you would, each corner and mode in a timing session of its own. It loads the LEF with each corner's Liberty
and the netlist with its SPEF and each mode's SDC, and fails on any warning. It
compares every LEF pin with the final DEF, and sets the model's setup, hold and
clock-to-output figures beside the flat timing of the same ports.

The Liberty models carry the 5% derate on their check arcs, but not on their
delay arcs. Apply the same derate in your timing, or every clock-to-output
figure reads 20 to 38 ps early at SS. Time the model with propagated clocks,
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
     - constraints of the func and the shift modes
   * - region_clock_table.txt, region_table.rst
     - gated share, insertion delay and skew of each clock region at SS and FF,
       as text and as a list-table
   * - MANIFEST.txt
     - files, sizes, checksums, commit and layout run


Region clock table
==================

The table gives each clock region's share of the clk_core sinks behind its gate,
and its insertion delay and skew at SS and FF, on the sign-off's extraction of
the routed layout of run pnr-10, and the ECO's table is the same to 0.4 ps
(eco-2). The hand-off targets write it with
``scripts/clock_table.py``, which also holds each figure to its target, and the
file below is that output.

.. include:: region_table.rst


Changes after sign-off (ECO)
============================

A change to the signed-off design is made as an ECO, and the frozen RTL and
layout scripts are never edited, so that make still rebuilds the frozen
database. The RTL, model and testbench changes stand in ``eco/change.patch``,
as a unified diff taken from the project root, and the layout edits in
``eco/eco.tcl``, as OpenROAD commands on the routed database.
``eco/README.rst`` gives the rules. Release 1.1 is the first such change.

``make eco`` copies the sources to ``build/eco/src``, applies the patch there
and synthesizes the patched copy. The ECO stage (``flow/eco_change.tcl``) then
runs on a copy of the final database, timed on the frozen sign-off's
parasitics, and sources ``eco/eco.tcl``. It legalizes only the new cells with
every other cell locked, takes the wires off the touched nets, routes them
again and fills the rows, and writes ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` to ``build/eco``. No tool derives the layout
edits from the RTL. For release 1.1 the new logic was built from the frozen
netlist's own cones of the neighbouring register bits, and the equivalence
check proves the result equal to the patched RTL (``make eco-equiv``).

``signoff/wcb_eco.toml`` signs the ECO off under the same locked limits and
the settings of ``signoff/wcb.common.toml``, which the frozen configuration
includes too. Its [frozen] table keeps every item and layer of the frozen
layout and lists as exceptions only the cells and nets that the change adds or
touches, and its goals allow 18 added cells and none removed, resized or
moved. The ECO's new flops are scan flops in the chains of their own clocks,
so the scan ports and chain count are those of release 1.0.


What the sign-off left out
==========================

Run so-4 passed every check that applies. These points stand as its notes give
them:

* Antenna is not applicable, because the kit has no antenna rules. The abstract
  carries no antenna data either.
* The DRC deck ran on 131 of the die's 651 windows, which the command drew. Its
  markers in 14 rules that the kit's stock blocks break too (106,254) are not
  judged.
* ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to every
  cell pin and port, supplies included, and found no open, no short, no port
  without its label and no n-well without a tap. No device was extracted, and
  the macros were taken as their LEF pins.
* The crossing check is structural. Gray coding and data stability across
  clk_media are left to the testbench.
* The block was timed alone. Timing of the block inside your level is yours,
  and its worst hold slack alone was +10.3 ps at FF (so-4, so-5, so-8 and
  so-9). With the hand-off files the read-back found 9.8 ps at FF on clk_core
  and 7.6 ps on clk_cfg for release 1.0 (tc-1), and 9.7 and 7.6 ps for release
  1.1 (ms-3), because the hand-off constraints leave out the input drivers,
  whose part the models' input tables carry. An earlier hand-off with the
  flow's own extraction read 6.4 ps on clk_core.
