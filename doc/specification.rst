=============================
Corncockle-WCB write combiner
=============================

Corncockle-WCB is the write combiner of one DIMM channel of the persistent-memory
host controller. The controller has four channels and places one combiner in each.
The combiner takes 64-byte writeback lines from the host at clk_core, gathers them
into aligned 256-byte media blocks in a 128-entry, four-way directory, and sends
every block to the channel at clk_media as one credit group. Host reads snoop the
directory and get hit lines back. A fence completes once every older block has been
sent and the channel has returned its credits. The registers sit on AXI4-Lite at
clk_cfg. The design is one flat level, ``wcb``, in ASAP7 at 900 MHz.

The ports, the protocols, the register map and the outcome wherever two requests
meet are given in "Corncockle-WCB interface". Here you find the structure, the
clocking, the floorplan and the budgets behind them.


Function and throughput
=======================

A line arrives as two 256-bit beats on the host write port. The directory looks up
the line's block. A line of a block that is already gathering merges into that
entry, and a second write to a valid line replaces it. A line of a new block takes
a free way of its set. When all four lines of a block are valid, the block is
queued for eviction at once. An age scanner queues partial blocks that have reached
AGE_LIMIT, flush queues every partial block, and a fence queues every block older
than itself. The egress sequencer reads a queued block out of the bank array into
the egress FIFO, and the media side sends it when the credit counter holds enough
credits for its lines.

The block sustains one line every two clk_core cycles at the host write port and
one block every eight clk_media cycles at the egress port. The workload run of the
testbench measures both (``FIGURE core_cycles_per_line`` and
``FIGURE media_cycles_per_block``). The media figure is taken over blocks that
start while another whole block waits in the FIFO, because the core fills the FIFO
more slowly than the media side drains it, so the testbench holds credits back for
a while to build that queue.


Addresses and sizes
===================

A host byte address has 52 bits. The ports carry the line address (bits 51:6, 46
bits). The block address is bits 51:8 (line address bits 45:2, 44 bits), and the
line slot is bits 7:6 (line address bits 1:0).

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - parameter
     - value
     - meaning
   * - ENTRIES
     - 128
     - directory entries (96, 112 or 128 after trial synthesis)
   * - WAYS
     - 4
     - ways per set
   * - SETS
     - 32
     - ENTRIES / 4 (24, 28 or 32)
   * - INGRESS_LINES
     - 4
     - lines in the ingress buffer
   * - FIFO_BLOCKS
     - 8
     - block slots in the egress FIFO
   * - MEDIA_CREDITS
     - 32
     - line credits of the channel (at least 4)
   * - STAMP_BITS
     - 8
     - width of the age tick count and of each entry's stamp

An entry is numbered {set, way} (7 bits).

Set index
---------

The set index is an XOR fold of the whole block address ``block[43:0]``. It is
computed when a line or a snoop is accepted and travels with the request, because
a reduction of the 44-bit address in D0 would not fit the cycle.

* ``fold[1:0]`` is the XOR over k = 0 to 21 of ``block[2k+1:2k]``.
* ``fold[4:2]`` is the XOR over k = 0 to 14 of ``block[3k+2:3k]``, where bits
  above 43 read as 0.
* The set is ``fold`` if ``fold < SETS``, and ``fold - (32 - SETS)`` otherwise.
* The bank quadrant is ``set[1:0]``.

The reduction subtracts 8 or 4, so it never changes the quadrant. Because bits 1:0
of the fold take every 2-bit group of the address, blocks at any power-of-two
stride fall in different quadrants. The controller may interleave its channels on
256-byte blocks, which fixes block address bits 1:0 in each combiner, and the fold
still spreads such a stream over all quadrants and sets. A tag word holds the whole
block address, so the correctness of a lookup does not depend on the index
function.


Units and clock regions
=======================

Every unit is one module in one file. Wrappers hide every macro, clock gate and
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - unit
     - job
     - clock region
   * - ``wcb``
     - top level, reset synchronizers, scan ports
     -
   * - ``wcb_ingress``
     - host write port, line buffer of four lines, write data to the banks
     - trunk
   * - ``wcb_snoop``
     - snoop request port, response register
     - trunk
   * - ``wcb_directory``
     - request arbiter, tag macros, compare and way select, entry state and
       line-valid flops, allocation, bypass, replay
     - trunk
   * - ``wcb_bank_sched``
     - address, chip enable and write enable of each data macro, eviction beat
       order, quadrant clock enables one cycle ahead
     - trunk
   * - ``wcb_bank_quadrant`` (4)
     - four data macros, the write stage, a snoop read register and an eviction
       read register
     - quadrant gate
   * - ``wcb_read_mux``
     - global 4:1 response mux and 4:1 egress mux
     - trunk
   * - ``wcb_age_scan``
     - age stamps, sweeps for age, flush and fence, pending bits and picker, fence
       port
     - scanner gate (tick divider and tick count on the trunk)
   * - ``wcb_egress_core``
     - eviction sequencer, FIFO write side, block headers, fence barrier, entry
       release, resynchronization
     - egress gate (crossing synchronizers on the trunk)
   * - ``wcb_egress_media``
     - FIFO read side, credit counter, media egress port, fence acknowledge
     - clk_media
   * - ``wcb_regs``
     - AXI4-Lite slave, registers, interrupt
     - clk_cfg
   * - wrappers
     - ``wcb_ram_data``, ``wcb_ram_tag``, ``wcb_ram_fifo``, ``wcb_clock_gate``,
       ``wcb_sync``, ``wcb_reset_sync``
     -


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 34 22

   * - group
     - macro
     - count
     - organization
     - clocks
   * - tags
     - fakeregfile_32x46 (1R1W)
     - 4
     - one per way, row = set, word = {parity_hi, parity_lo, block[43:0]}
     - rclk and wclk on clk_core, ungated
   * - block data
     - fakeram7_64x256
     - 16
     - one per quadrant q and line slot s, row = {set[4:2], way, beat}
     - quadrant gate q
   * - egress FIFO
     - fakeregfile_64x64 (two clocks)
     - 4
     - side by side as one 256-bit word (bits 63:0 in the first), row =
       {block slot[2:0], line slot, beat}
     - wclk behind the egress gate, rclk on clk_media

Tag parity is even, with ``parity_lo = ^block[21:0]`` and
``parity_hi = ^block[43:22]``.

The data macros are grouped by address into four quadrants, each behind its own
write strobes and its own clock gate, as in the power optimization of "Design of
a Low-Power Bundled-Data Asynchronous AVR Processor Considering a Cycle Time
Constraint" (section 4.4). A write or a read wakes only the quadrant that holds its
set. Because consecutive blocks of a stream fall in different quadrants, a block
that streams in does not meet the block ahead of it under eviction.

Every macro has a typical-only timing view. Its arcs therefore carry a 10% derate,
and every figure below that rests on them is an estimate. Every macro input needs
50 ps of hold at every corner. A macro input that a register drives directly is
driven by a falling-edge register placed beside the macro, which gives half a
cycle of hold margin and leaves half a cycle for the logic in front of it. Each
such half-cycle path starts at a rising-edge stage at the quadrant's channel mouth
or beside the FIFO, so it stays within about 50 um. For this reason the D1 result
(hit, way, row) is registered once per quadrant at the channel mouth, and write
data and egress data pass a rising-edge stage there. The tag macros' read address
comes through the arbiter and may start at rising-edge registers with hold
buffers. The address, chip-enable and write-enable registers of the data macros
are on the ungated trunk, so a read can be set up before its quadrant's clock
starts.


Directory pipeline
==================

One request enters the directory per cycle. It is a write line lookup, a snoop
lookup or an eviction tag read (the start of a read-out). Eviction tag reads win
arbitration, then writes, then snoops.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - D0
     - arbitration among requests, which carry their set and quadrant, and the tag
       read address to the macros
   * - D1
     - tag macros clocked at the start of D1, compare of the four ways, parity
       check, entry state and line-valid of the set, way select, result registered
       at the end of D1
   * - D2
     - allocation (tag write, state, age stamp), line-valid update, merge, eviction
       request when a block becomes full, bank write or read scheduled

The tag write lands two cycles after the compare. A lookup therefore compares
against the allocations in D2 and one stage later through a bypass, and it reads
the entry state and line-valid flops after the D2 update of the same cycle.

Entry states
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - meaning
   * - INVALID
     - free
   * - GATHERING
     - collecting lines, with a pending bit once queued for eviction
   * - EVICTING
     - being read out into the egress FIFO
   * - ISSUED
     - in the egress FIFO until the media side has sent it

At most one entry holds a given block address. A write that hits a GATHERING
entry merges, queued or not. A write that hits an EVICTING or ISSUED entry waits
until that entry is released, then allocates a new entry. A write that misses
takes the lowest free way. If the set has none, the oldest GATHERING entry of the
set is queued for eviction (a conflict eviction), the write records that victim,
and it waits. A replay queues another victim only when no way of the set is
queued, EVICTING or ISSUED, so that one miss never sends more than one partial
block to the media.

Writes are placed in acceptance order. When a write waits, every younger write in
D0 to D2 is squashed and replayed after it, and the ingress buffer holds the rest
with host_wr_ready low. The start of a read-out is itself a directory request. It
takes the line mask in its own D2, so merges ahead of it are included and merges
behind it see EVICTING through the bypass.

A snoop is ordered after every write line whose last beat was accepted before it or
in the same cycle, and it waits while such a line to its own line address is still
in the ingress buffer. The buffer holds a line until both its beats are in the
quadrant's write stage. Snoops hit GATHERING, EVICTING and ISSUED entries, because a
block stays readable until the media side has sent it.


Bank access and snoop latency
=============================

A line write takes two bank cycles on one macro. Each quadrant has two read paths,
one for snoops and one for evictions, so they meet only on a macro. On one macro in
one cycle the order is:

#. a snoop hit's beat,
#. an eviction beat that has waited two cycles,
#. a write,
#. any other eviction beat.

A snoop hit takes its two beats on two consecutive cycles. Only a write accepted
before the snoop can reach that macro ahead of them, so a snoop never returns a
torn line or a reused way. An entry is not released while a snoop that hit it
still has beats to read. A read of a row never passes a write to that row that was
scheduled before it. The eviction sequencer reads the beats of a block in any
order, one beat a cycle, and skips a macro that is taken, so the egress FIFO gets
one beat every core cycle. A write that loses a cycle to an eviction waits in the
ingress buffer.

Snoop hits cannot starve the other users of a macro. When an eviction beat, a
write's bank write or a release has waited 16 cycles, new snoops are held in D0
until it has been served. A stream of snoop hits to one quadrant would otherwise
stop egress and writes there without bound.

The quadrant enable covers the load of the write stage, the macro edge and the
read register edge. The scheduler sets it one cycle before the first of these.

A snoop that meets no contention returns its first beat five cycles after it is
accepted, against six in the specification's requirements. The sixth cycle is kept
as a spare for the route to the north edge.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - 0
     - snoop accepted into the request register
   * - 1
     - tag macros read (D0 arbitration and tag address in the cycle before)
   * - 2
     - hit and way registered at the quadrant's channel mouth
   * - 2.5
     - falling-edge address and chip enable of the data macro
   * - 3
     - data macro read
   * - 4
     - quadrant snoop read register
   * - 5
     - response register, first beat on host_rsp

Contention here means a write line to the same line address in the ingress
buffer, an eviction tag read or a write taking D0, an older snoop ahead, or the
16-cycle rule above.


Eviction and egress
===================

Evictions come from full blocks, the age scanner, flush, fences and set conflicts.
Each sets the pending bit of its entry. The egress sequencer takes one pending
entry at a time, reads its tag and its valid beats, writes them to the block slot
in the FIFO, writes the block header (block address, line mask) into an
eight-entry flop array, and then advances the block write pointer. The media side
sees only whole blocks.

The media side starts a block when the credit counter holds at least as many
credits as the block has lines. It sends the beats on consecutive cycles, lines in
increasing slot order, beat 0 before beat 1, and advances the block read pointer at
the last beat. With credits in hand and the next block in the FIFO, the next block
follows without an idle cycle. The core side releases the entry when the
synchronized read pointer passes its slot.

The age tick divides clk_core by AGE_PRESCALE in a divider on the ungated trunk.
Each entry stamps the 8-bit tick count when it is allocated. A sweep after every
tick queues each GATHERING entry whose age has reached AGE_LIMIT (1 to 127). A sweep
visits every set within 32 cycles and AGE_PRESCALE is at least 32, so an age
never wraps unseen.


Fences and flush
================

A fence starts once no write line accepted before it is still in the ingress
buffer or the pipeline. A sweep then marks every GATHERING and EVICTING entry, and
from then on the sequencer takes only marked entries. Once the sweep has visited
every set and no marked entry is left, the core records the block write count P,
holds further blocks back, and raises a four-phase request to the media side with
P held stable. The media side acknowledges once its read pointer has reached P and
every credit is home. The fence then completes (host_fence_done), the request
falls, and the barrier lifts. One fence is outstanding at a time.

P is recorded only after the sweep has ended, because a block marked in the last
set may still be gathering when the first set's block has already gone out. P
travels under the handshake, not as a count compared on the media side, because
the block counts wrap after 16 blocks of streaming.

Flush marks every GATHERING entry through the same sweep. STATUS.FLUSH_BUSY falls
and ERR_STATUS.FLUSH_DONE is set once the sweep has ended and every block that it
marked is in the FIFO.


Credits
=======

One credit is one line. The credit counter starts at MEDIA_CREDITS after a media
reset, drops by the block's line count at the block's first beat, and rises by one
for each cycle with media_cr_valid. It never exceeds MEDIA_CREDITS. A credit beyond
that sets ERR_STATUS.CREDIT_OVERFLOW and is dropped. The channel must reset its
credit state with rst_media_n and must return no credit for a line sent before
that reset. MEDIA_CREDITS is at least 4, so a full block can always start, and an
elaboration check enforces that bound.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 15 12 33 40

   * - clock
     - period
     - source
     - sinks
   * - clk_core
     - 1.111 ns
     - clock generator, southwest corner
     - everything but the registers and the media side
   * - clk_cfg
     - 2.222 ns
     - same generator, phase-aligned
     - registers, AXI4-Lite
   * - clk_media
     - 1.000 ns
     - channel PHY, asynchronous
     - FIFO read side, credits, media port

clk_cfg and clk_core are timed together. A register write reaches the core as a
level, or as the one-cycle FLUSH pulse that the core detects once on its rising
edge. An event that the core sends to the registers is a level held for exactly
two clk_core cycles, so exactly one clk_cfg edge samples it. Status is a level.

Every signal that crosses from or to clk_media is a Gray count that steps by one
per source cycle, a level of a four-phase handshake, a toggle, or data held stable
under one of these. Each count, level and toggle goes through a two-stage
synchronizer with a set_max_delay of one clk_media period, and the data held under
them crosses plainly. The synchronized signals are the block write pointer (core to
media), the block read pointer (media to core), the fence request and its
acknowledge, the resynchronization request and answer, the core-reset request and
its acknowledge, and the CREDIT_OVERFLOW toggle (media to clk_cfg). The header
array, P and the core's write pointer after a core reset are held stable under
them, and the beat data crosses in the two-clock FIFO macros. The synchronizers on
the core side sit on the ungated trunk, so a fence can complete while the egress
gate is off.


Resets
======

Each domain has its own asynchronous, active-low reset pin (rst_core_n, rst_cfg_n,
rst_media_n). A two-flop synchronizer per domain turns it into a synchronous reset
that reaches the logic two clock cycles after the pin falls and leaves it two
cycles after the pin rises. Every other flop has a synchronous reset, because the
scan flops of the kit have no asynchronous one. No port accepts a transfer while
the logic behind it is in reset. "Corncockle-WCB interface" gives the first cycle in
which each port accepts a transfer after its reset.

The behaviour below is what each reset does alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - rst_cfg_n
     - The registers return to their reset values and the core keeps working with
       them (age eviction on, AGE_LIMIT 64, AGE_PRESCALE 1024, no parity
       injection, interrupts masked). A flush in progress goes on, and
       FLUSH_BUSY still shows it. An event that arrives while the registers are in
       reset is lost. Neither this reset nor a media reset sets CREDIT_OVERFLOW.
   * - rst_core_n
     - The directory is emptied and its data dropped. Snoops in flight get no
       response, and a fence in flight is dropped without host_fence_done. The FIFO pointers and
       the published headers keep their values. The release map is cleared. After
       the reset the core passes its block write pointer to the media side by a
       four-phase handshake. The media side finishes the block that it is sending,
       skips the unsent blocks up to that pointer without using credits, and
       acknowledges. The core writes no block into the FIFO and records no fence P
       until that acknowledge.
   * - rst_media_n
     - The media side resets, which stops a block in mid-send and sets the credit
       counter to MEDIA_CREDITS. Its read pointer is held. It leaves reset with a
       resynchronization request, a level held until answered. The core then
       finishes any read-out in progress, starts no new one, releases the entries of
       the blocks in the FIFO (their data is dropped), sets ERR_STATUS.MEDIA_RESET,
       completes a pending fence with host_fence_error, drops any fence request, and
       answers. If no fence is pending, a loss flag is set instead, and the next
       fence completes with host_fence_error and clears it. The media side then
       loads its read pointer from the synchronized write pointer, so the FIFO is
       empty, and drops its request once the new value has settled in the core's
       synchronizers. From the request until it falls, the core ignores the read
       pointer and writes no block into the FIFO. Gathering entries are kept.
   * - all three
     - Every domain starts from its reset values, and both FIFO pointers start at
       zero. The media side resynchronizes as after its own reset, so the first
       fence completes with host_fence_error, and ERR_STATUS.MEDIA_RESET reads 1
       unless the registers were still in reset when the core answered.

Three rules keep these resets safe. A published header never changes, so the media
side never samples a mask that a core reset is clearing. The media read pointer is
never reset on its own, so the core never sees its Gray count jump. Every media
resynchronization reports its loss through a fence, so a fence never reports
success for blocks that were dropped.

A tag parity error in a way whose entry is not INVALID is fatal, because the
directory can no longer prove that one entry holds each block. The block then stops
answering and accepting on the host ports until a core reset, as "Corncockle-WCB
interface" (section Tag parity) specifies.


Modes and scan
==============

The modes are ``func`` and ``shift``. In shift mode scan_en is high, each clock pin
carries a 10 ns shift clock under its own name, and the clock gates' test enables
follow scan_en, so every gated flop shifts. The same 100 MHz shift clock drives all
three pins.

There are 16 scan chains (scan_in[15:0], scan_out[15:0]). Each chain lies inside
one clock domain, so no chain crosses between clocks. The falling-edge flops of a
chain are placed at its head, so that every flop holds its own bit during shift. The
chains are stitched by location after the first global placement. In the RTL,
scan_in is unread and scan_out is tied to 0.


Clock trunk and regional gates
==============================

clk_core enters at the southwest corner and runs on a planned trunk toward the bank
array in the northeast, on M7 at double width with SLVT or LVT buffers. Six
regional gates, each an ICG cell whose test enable is scan_en, sit at trunk taps.

.. list-table::
   :header-rows: 1
   :widths: 28 37 35

   * - gate
     - sinks
     - enable
   * - u_gate_quadrant_0 to 3
     - one bank quadrant each
     - scheduler flop, one cycle ahead
   * - u_gate_scan
     - age stamps, pending and mark bits, sweep state
     - scanner flop
   * - u_gate_egress
     - sequencer, FIFO write side, header array
     - egress flop

Ingress, snoop, directory, scheduler, the age tick and the crossing synchronizers
stay on the ungated trunk. So do the registers, on clk_cfg. A gate's enable comes
straight from a flop, with no logic after it.

Gated share
-----------

The table counts the clk_core sinks of each region from the structure, as an
estimate until the clock tree run counts them.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - region
     - sinks
     - count
   * - quadrants (4)
     - write stage, falling-edge write data, snoop and eviction read registers,
       each 256 bits (4 x 4 x 256), and 16 data macros
     - 4,112
   * - scanner
     - stamps (128 x 8), pending, fence mark and flush mark (128 x 3), sweep and
       picker (about 40)
     - 1,450
   * - egress
     - rising and falling stages into the FIFO (2 x 256 and about 10), header array
       (8 x 48), release map and sequencer (about 120), 4 FIFO write clocks
     - 1,030
   * - gated total
     -
     - 6,590
   * - trunk
     - ingress buffer (4 x (512 + 46) and control, about 2,260), entry state and
       line-valid (128 x 6) with D0 to D2 registers (about 300), scheduler
       (about 380), snoop request and response registers (about 400), tick,
       synchronizers and tag inputs (about 130), 4 tag macros
     - 4,240
   * - share gated
     - 6,590 / 10,830
     - 61%

The share is 61% against the specification's 40%. It would reach 40% only if the
trunk grew to about 9,900 sinks. The quadrants alone hold 38%, so the scanner and
egress gates are needed to meet the target with margin.

Insertion and skew
------------------

The farthest sink lies about 470 um from the clock port. Insertion to it is
budgeted at 330 ps nominal at SS, about 180 ps of trunk to the farthest tap and
120 ps for the gate and the LVT leaf tree, which leaves 30 ps of spare. With the
5% late derate that is 330 x 1.05 = 347 ps, within the specification's 350 ps.

Skew is budgeted at 70 ps at SS, so that 80 ps holds at FF, where padded branches
speed up more than wire-heavy ones. The clk_cfg tree is padded to the clk_core
mean, which keeps the skew between the two domains within the same 80 ps.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - arithmetic at SS
     - budget
   * - tag macro to way register
     - 1,111 ps less 35 ps uncertainty, 240 ps clock-to-output (218 ps plus
       10%) and about 25 ps setup
     - 810 ps for compare, parity, state and way select (estimate)
   * - data macro to quadrant read register
     - quadrant mux beside the macros
     - about 400 ps of slack (estimate)
   * - quadrant read register to response register
     - about 150 um of route and two mux levels
     - one cycle
   * - rising-edge stage into a falling-edge register at a macro
     - 555 ps less 35 ps uncertainty, 60 ps clock-to-output, 40 ps setup and about
       50 ps of derate and duty-cycle spread
     - 370 ps for under 50 um
   * - scheduler flop to a quadrant gate
     - 1,111 ps less 35 ps uncertainty, 150 ps by which the tap clock leads the
       leaf, 60 ps clock-to-output, 60 ps gate setup and about 25 ps derate, about
       780 ps
     - 650 ps for up to 260 um of route, 130 ps of margin
   * - snoop register to tag address
     - arbitration only, because the index is computed at acceptance
     - one cycle

The gate enable sees an early clock at the tap, which costs setup but leaves hold
at the gate met by the whole leaf insertion.


Floorplan
=========

The core is a 3:2 rectangle sized for the specification's 54% starting
utilization, counting the synthesized cell area C and the macro area M.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 10 20

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 16
     - 24,897.6
   * - fakeregfile_32x46
     - 6.08 x 16.8
     - 102.1
     - 4
     - 408.6
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.1
     - 4
     - 936.3
   * - M
     -
     -
     - 24
     - 26,242.5

The core area is A = (C + 26,242.5 um2) / 0.54, its width W = sqrt(1.5 A) and its
height H = sqrt(A / 1.5). The die adds the core margin m of the floorplan on every
side, so it measures (W + 2m) x (H + 2m).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - cell area C (um2)
     - core area A (um2)
     - W (um)
     - H (um)
     - west strip (um)
     - row gap (um)
   * - 5,000
     - 57,856
     - 294.6
     - 196.4
     - 111.6
     - 9.2
   * - 7,000
     - 61,560
     - 303.9
     - 202.6
     - 120.9
     - 15.4
   * - 9,000
     - 65,264
     - 312.9
     - 208.6
     - 129.9
     - 21.4
   * - trial synthesis
     - to be measured
     -
     -
     -
     -

A quadrant is two columns of two data macros whose pin edges face a 25 um channel.
The channel holds the quadrant's write stage, read registers and muxes. A quadrant
is 2 x 33.25 + 25 = 91.5 um wide and 2 x 46.8 = 93.6 um high, so the 2 x 2 bank
array is 183.0 x 187.2 um. The array is placed first, flush with the east, north and
south core edges. The west strip takes the remaining width (W - 183.0), and the
remaining height (H - 187.2) lies between the north and south rows of quadrants.
The channel of a quadrant offers 2,340 um2 for about 1,030 flops (about 380 um2 of
scan flops) and its muxes.

The macros block M1 to M4 only, so buses cross the array on M5 to M7, and the
supply straps over the array stay sparse on those layers. The global read muxes
sit at the array's west edge at mid height. The directory, the tag macros, the
scheduler and the age scanner sit in the centre of the west strip, ingress and
snoop in its north part, the FIFO macros and the media logic in its south part,
and the registers along the west edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - interface
     - edge
     - pins
     - I/O delay
     - note
   * - host write, snoop, response, fence
     - north
     - 632
     - 500 ps in, 450 ps out
     - about one pin per 0.47 um at W = 295 um
   * - media egress and credit
     - south
     - 311
     - 550 ps
     - placed under the FIFO and media logic
   * - AXI4-Lite and interrupt
     - west
     - 107
     - 1,000 ps
     -
   * - scan
     - west, south part
     - 33
     - shift clock
     -
   * - clocks and resets
     - southwest corner
     - 6
     -
     - next to the clock generator and PHY

Signals route on M1 to M7. M8 and M9 carry power.


Power grid and static IR drop
=============================

The grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh, with the
block's supply pins on M9. The figures below are an estimate. Sign-off measures the
static drop with the current fed at the M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - data macros, 16 x 1.5 mW
     - 24.0 mW
   * - tag macros, 4 x 0.6 mW
     - 2.4 mW
   * - FIFO macros, 4 x 1.0 mW
     - 4.0 mW
   * - logic, assumed
     - about 15 mW
   * - total, and current per rail at 0.63 V
     - 45.4 mW, 72 mA
   * - allowed drop per rail, 2% of 0.63 V
     - 12.6 mV
   * - lumped resistance for that drop
     - 0.175 ohm

The logic figure assumes about 1.5 fF of clock load per sink. The 10,800 clk_core
sinks then take 10,800 x 1.5 fF x (0.63 V)^2 x 900 MHz = 5.8 mW with every gate
open, data switching is taken as much again, and the rest is margin. The workload
run's activity replaces this assumption.

In the worst case the current crosses the full core height (about 200 um) on M8 to
reach an M9 pin. A uniformly loaded strap fed at both ends drops I x R / 8 at its
middle, so the M8 straps together may have up to 8 x 0.175 = 1.4 ohm end to end.
At 0.4 ohm per square (the platform's M7 sheet value, taken as an upper bound for
M8) that needs about 200 x 0.4 / 1.4 = 57 um of total M8 width across a 300 um
edge, about 19% density. The array draws 24 mW over 183 x 187 um, where M5 to M7
straps are sparse, so the M8 and M9 mesh over the array feeds each macro's supply
pins through its own via stacks.

Cell counts are estimates until trial synthesis, at about 28,000 to 35,000
synthesized cells and 40,000 to 45,000 placed instances against about 50,000 in the
specification. SLVT cells stay under 28% of instances.
