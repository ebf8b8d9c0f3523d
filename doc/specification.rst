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

This specification describes release 2.0, which holds 128 entries and the
function of revision 2, and its 950 MHz grade, release 2.1 (see Clock grade of
release 2.1). Releases 1.0 and 1.1 hold 96 entries and keep their own
specification in their commits (a6a3520 and 28e8174).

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
     - directory entries
   * - WAYS
     - 4
     - ways per set
   * - SETS
     - 32
     - ENTRIES / WAYS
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

An entry is numbered {set, way} (7 bits), with sets 0 to 31.

ENTRIES is the one size parameter of the RTL (``rtl/wcb_pkg.sv``), and SETS
follows from it. The entry state, the line-valid bits and the age stamps
(128 x 8 bits) grow with it, as do the age scanner's pending, fence and flush
vectors (128 bits each), its picker (16 groups of 8 entries) and the directory's
allocation. The release map (8 FIFO slots of 7-bit entry numbers) and the egress
ready path do not depend on ENTRIES. At 128 entries every row of the tag and
data macros is used (see Memories).

The plan sizes the directory at 128 entries and allows 96, 112 or 128 once trial
synthesis has counted the design, against about 50,000 placed instances in the
specification's requirements. Trial synthesis gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - ENTRIES
     - synthesized cells
     - placed instances in the trial
   * - 128
     - 47,456
     - 60,055 in the first placement, with taps and repair buffers
   * - 112
     - 45,363
     - not placed
   * - 96
     - 43,469
     - not placed

Placement added about 27% to the cell count at 128 entries. At that ratio 96
entries place about 55,000 instances, the size nearest 50,000, so releases 1.0
and 1.1 were built at 96 entries, which left 8 of the 32 rows of each tag macro
and 16 of the 64 rows of each data macro unused. Release 2.0 goes to the plan's
128 entries. Its first synthesis gave 47,230 cells (11,755 flops) with
6,822.3 um2 of cell area.

Set index
---------

The set index is an XOR fold of the whole block address ``block[43:0]``. It is
computed when a line or a snoop is accepted and travels with the request, because
a reduction of the 44-bit address in D0 would not fit the cycle.

* ``fold[1:0]`` is the XOR over k = 0 to 21 of ``block[2k+1:2k]``.
* ``fold[4:2]`` is the XOR over k = 0 to 14 of ``block[3k+2:3k]``, where bits
  above 43 read as 0, and ``fold[4]`` is further XORed with every fourth address
  bit, ``block[0]``, ``block[4]``, up to ``block[40]``.
* With 32 sets the set is ``fold`` itself.
* The bank quadrant is ``set[1:0]``.

The RTL keeps a reduction for fewer than 32 sets, which moves a fold of SETS or
more down by 32 - SETS (by 8 at 24 sets). It subtracts a multiple of 4, so it
never changes the quadrant, and it drops out at 32 sets. At 24 sets it changed
only set bit 3, so dropping it does not shorten the path from host_wr_addr to
``u_ingress.slot_set``, and that path is expected to stay the worst setup path at
128 entries, as it was at 96.

Because bits 1:0 of the fold take every 2-bit group of the address, blocks at any
power-of-two stride fall in different quadrants. The controller may interleave its
channels on 256-byte blocks, which fixes block address bits 1:0 in each combiner,
and the fold still spreads such a stream over all quadrants and sets. The extra
term in ``fold[4]`` is needed because with plain groups both halves of the fold
carry the parity of the whole address, so only the 16 sets of even parity could
be reached. With it, the 32 sets are reached evenly. Evaluated from the index
function for strides of 1 to 2^36 blocks, 128 consecutive blocks from block 0
give exactly four blocks to each set. A tag word holds the whole block address,
so the correctness of a lookup does not depend on the index function.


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
     - one per way, row = set (all 32 rows used), word = {parity_hi,
       parity_lo, block[43:0]}
     - rclk and wclk on clk_core, ungated
   * - block data
     - fakeram7_64x256
     - 16
     - one per quadrant q and line slot s, row = {set[4:2], way, beat}, with
       set[4:2] from 0 to 7 (all 64 rows used)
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
lookup or an eviction tag read (the start of a read-out). D0 grants them in this
order:

#. A read-out start wins, except that a write present in the same cycle goes
   first once. A read-out that has been passed over once wins the next cycle.
#. A write line, unless a waiting write holds the pipeline (see below).
#. A snoop, when neither of the others is granted, no snoop is in D1, the
   starvation rule does not hold snoops back and no write ahead of it uses its data
   macro (see Bank access and snoop latency). Snoops are therefore granted at most
   every other cycle.

The ingress buffer has one spare cycle at one line every two cycles, so a write
can lose D0 once without slowing the host, but a second loss would cost the host a
cycle. The response port needs two cycles for a hit, so snoops lose nothing by
entering every other cycle.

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
and it waits. The oldest is the entry with the oldest age stamp, and a tie goes to
the lowest way. A replay queues another victim only when no way of the set is
queued, EVICTING or ISSUED, so that one miss never sends more than one partial
block to the media.

Writes are placed in acceptance order. When a write waits, every younger write in
D0 to D2 is squashed and replayed after it, and the ingress buffer holds the rest
with host_wr_ready low. No write is granted again until an entry of the waiting
write's set is released, and the waiting write then replays first. The start of a read-out is itself a directory request. It
takes the line mask in its own D2, so merges ahead of it are included and merges
behind it see EVICTING through the bypass.

A snoop is ordered after every write line whose last beat was accepted before it or
in the same cycle, and it waits while such a line to its own line address is still
in the ingress buffer. The buffer holds a line until both its beats are in the
quadrant's write stage. Snoops hit GATHERING, EVICTING and ISSUED entries, because a
block stays readable until the media side has sent it.

A snoop whose line has a placed write that has not yet stored both beats answers
miss. Only a write accepted after the snoop can be in that state, so the miss is
one of the outcomes that the ordering allows. Without this rule a snoop
that waits behind another snoop could read the new first beat and the old second
beat. For the same reason a snoop answers miss when a write to its line that was
accepted after it passes through D1 while the snoop still waits for D0, because
that write can store both beats before the snoop reads them.


Bank access and snoop latency
=============================

A line write takes two bank cycles on one macro. Each quadrant has two read paths,
one for snoops and one for evictions, so they meet only on a macro. On one macro in
one cycle the order is:

#. a snoop hit's beat,
#. an eviction beat that has waited two cycles,
#. a write,
#. any other eviction beat.

A snoop reserves its data macro only in the cycle in which it wins D0, because the
bank decision for its first beat is made in that cycle. A snoop that is not
granted reserves nothing. A snoop hit takes its two beats on two consecutive
cycles, and it starts them only when no write has stored just the first beat of
that row pair. With the miss rule
of the directory, a snoop never returns a torn line. An entry is not released
while a snoop in D1 of its set, a snoop hit on it in D2, or a snoop response
queued for it still has beats to read, so a snoop never returns a reused way. A
read of a row never passes a write to that row that was scheduled before it, and
an eviction beat skips a row whose earlier write is not yet stored. The eviction sequencer reads the beats of a block in any
order, one beat a cycle, and skips a macro that is taken, so the egress FIFO gets
one beat every core cycle. A write that loses a cycle to an eviction waits in the
ingress buffer.

Writes use the data macros at exactly the host rate, so a bank cycle that a write
loses to a snoop is never made up. A snoop therefore waits in D0 while a write in
D1, in D2 or in the scheduler's write queue uses the same data macro (same
quadrant and line slot), for at most 8 cycles, and is then granted as usual.

Snoop hits cannot starve the other users of a macro. When an eviction beat, a
write's bank write or a release has waited 16 cycles, new snoops are held in D0
until it has been served. A stream of snoop hits to one quadrant would otherwise
stop egress and writes there without bound.

The quadrant enable covers the load of the write stage, the macro edge and the
read register edge. The scheduler sets it one cycle before the first of these.

A snoop that meets no contention returns its first beat five cycles after it is
accepted, against six in the specification's requirements, and a miss is answered
at the same edge. The sixth cycle is kept as a spare for the route to the north
edge. On the RTL of release 1.0 (96 entries) the snoop run of the testbench
(``+test=snoop``, seed 1) measured at most five cycles for its snoops without
contention, in Verilator (28 hits) and in the four-state simulator (25 hits).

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

A snoop meets contention in any of these cases:

* a write line to its line address is still in the ingress buffer,
* a read-out start or a write takes D0, or a snoop is in D1,
* a write in D1, D2 or the write queue uses its data macro (up to 8 cycles), also
  when an eviction beat that has waited two cycles holds that write back,
* an older snoop is ahead of it in the queue or still owns the response port,
* the 16-cycle starvation hold is in force.

Under load the latency grows. The stride run of the testbench (``+test=stride``,
seed 1) streams 200 full blocks at the full host rate with a snoop every 5 cycles
to a line written shortly before, at strides of 1, 4 and 64 blocks. On the RTL
of release 1.0 it measured:

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - stride (blocks)
     - snoops
     - mean latency (cycles), Verilator / four-state simulator
     - maximum (cycles), Verilator / four-state simulator
   * - 1
     - 313 / 313
     - 6.9 / 6.9
     - 16 / 19
   * - 4
     - 313 / 314
     - 6.6 / 6.5
     - 12 / 12
   * - 64
     - 313 / 313
     - 6.5 / 6.7
     - 13 / 12

The write stream held one line every 2.000 cycles in all six cases of release
1.0. The six-cycle bound of the requirements therefore holds only without
contention.

The other requests take these edges without contention, counted from edge 0 as
named in each row (directed simulation of the RTL):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - request, edge 0
     - edges
   * - write line, last beat accepted
     - D0 ends at edge 1, D1 at 2, D2 (placement) at 3. The ingress slot is freed
       in the cycle in which its second beat is read out toward the write stage,
       and the next line's first beat can be stored in it at the end of the next
       cycle.
   * - read-out, start granted in D0 (evict_start)
     - block address and mask to the egress at edge 2, first beat at edge 7, then
       one beat a cycle unless a macro is taken
   * - release, presented by the egress
     - taken in the same cycle unless a snoop holds the entry, and the entry is
       INVALID from the next edge



Eviction and egress
===================

Evictions come from full blocks, the age scanner, flush, fences and set conflicts.
Each sets the pending bit of its entry. The egress sequencer takes one pending
entry at a time, reads its tag and its valid beats, writes them to the block slot
in the FIFO, writes the block header (block address, line mask) into an
eight-entry flop array, and then advances the block write pointer. The media side
sees only whole blocks.

The sequencer asks for a read-out only while the FIFO has room for one more block,
counting slots reserved by read-outs in progress. A beat that the scheduler
presents in one cycle is taken by the rising stage beside the FIFO at the end of
that cycle, passes the falling-edge register half a cycle later, and is written
into the four FIFO macros at the next rising edge. The header is written when the
read-out's block address and mask arrive. The write pointer steps two edges after
the last beat is taken, one edge after that beat is in the macros, so the media
side never sees a block before its data. The block write and read pointers count
to 16 for the 8 slots, so a full FIFO and an empty one differ, and both start at 0
after every media reset.

The media side starts a block when the credit counter holds at least as many
credits as the block has lines. It sends the beats on consecutive cycles, lines in
increasing slot order, beat 0 before beat 1, and advances the block read pointer at
the last beat. With credits in hand and the next block in the FIFO, the next block
follows without an idle cycle.

On the media side a credit sampled at edge 0 is in the counter from edge 1. A block
that starts at edge s takes its lines from the counter at edge s, reads the FIFO
from edge s + 1 and drives its first beat on the port from edge s + 3. The media
side fetches the next header while a block is sent, so a block of any size can
follow the previous one without a gap.

The core side releases the entry when the synchronized read pointer passes its
slot. Releases go in slot order, one at a time, and a release that a snoop holds
back waits (see Bank access and snoop latency).

The age tick divides clk_core by AGE_PRESCALE in a divider on the ungated trunk.
Each entry stamps the 8-bit tick count when it is allocated. A sweep after every
tick queues each GATHERING entry whose age has reached AGE_LIMIT (1 to 127). A sweep
visits one set per cycle, and AGE_PRESCALE acts as 32 or more. The timing of the
passes, and the reason why an age never wraps unseen, are given below.

Age passes at 32 sets
---------------------

Age, fence and flush sweeps share one pass of the scanner over the sets, and
requests that wait when a pass starts share that pass. A pass starts at the edge
after its request is registered. After an age tick that is edge 2 when the
scanner's gate is already open, and edge 3 when it is closed, because the gate's
enable is registered and the one-cycle tick leaves it closed for one more edge. A
fence or flush request loses the same edge to a closed gate. The pass reads the
state and stamps of set s in cycle s after its start, compares them at edge
s + 1 with the tick count that holds after that edge, and sets the pending bits
at edge s + 2. It holds the scanner for SETS + 1 cycles (25 at 24 sets and 33 at
32 sets), and a request that arrives meanwhile starts the next pass at edge
SETS + 1.

At 96 entries every pass has ended 28 cycles after its tick, inside the
smallest tick of 32 cycles. At 128 entries with AGE_PRESCALE 32 a pass lasts 33
cycles, so the next tick always waits when a pass ends. The age passes then run
back to back, one every 33 cycles, and the scanner's gate stays open as long as
the prescale is that small. Once in 33 ticks two ticks share a pass, which loses
nothing because each visit compares with the count of its own edge. Every set is
visited every 33 cycles at any phase of the tick, which gives the window of
L x P + 32 in "Corncockle-WCB interface" (section AGE_PRESCALE). With
AGE_PRESCALE 33 to 35 the pass of one tick can reach the last sets after the
next tick, so those sets see the newer count and their window is given as
bounds.

A fence or flush whose request arrives while an age pass runs waits for the end
of that pass. Relative to a fence or flush that finds the scanner idle, its own
pass starts from one cycle sooner (gate open, no pass running) to SETS - 1 cycles
later (the request registered at the edge at which the age pass starts), which
is 31 cycles at 32 sets and 23 at 24. The end of its pass, the fence's request to
the media side and FLUSH_DONE move by the same amount.

Counted against an age pass that finds the scanner idle, a fence or flush pass
that holds an age pass back delays it and the passes behind it by up to
SETS - 1 cycles. The delay shrinks by P - SETS - 1 cycles a tick, so at
P = SETS + 1 it stays. Raising AGE_PRESCALE from 32 keeps the delay that the
back-to-back passes have built up, and raising it from a value of 33 to 35
leaves a pass that reaches the last sets after the next tick. The fence or flush
pass itself queues every block that it reaches, so only a block allocated in a
set after that pass has left it meets the delay.

While the passes lag, they run back to back and visit every set every SETS + 1
cycles, as at AGE_PRESCALE 32. The tick at which the age reaches L comes at most
L x P - 1 cycles after the allocation, the set is visited at most SETS cycles
after that tick, and the pending bit is set at the next edge, which gives a
latest time of L x P + SETS (L x P + 32 at 32 sets). A visit can fall at the
edge of that tick, which gives an earliest time of (L - 1) x P + 1. A block
whose set is next visited after the passes have caught up is queued by the
latest time of its row, so "Corncockle-WCB interface" (section AGE_PRESCALE)
bounds it by the later of the two.

The stamp and the tick count are 8 bits wide, and the age is their difference
modulo 256. A block is queued at the first visit at which its age is at least
AGE_LIMIT (at most 127), so it could only be missed if its age passed from
AGE_LIMIT through 255 between two visits of its set. That range is at least 129
ticks of at least 32 cycles each, more than 4,000 cycles, while the set is
visited once in every tick, or every 33 cycles at AGE_PRESCALE 32. The first
visit therefore sees an age of at most AGE_LIMIT + 1. The argument needs AGE_EN
set, because the tick count runs while AGE_EN is clear. A block held for 256
ticks or more with AGE_EN clear can read as young when AGE_EN is set again, and
it then waits up to another 256 ticks.


Fences and flush
================

A fence starts once no write line accepted before it is still in the ingress
buffer or the pipeline. A sweep then marks every GATHERING and EVICTING entry, and
from then on the sequencer takes only marked entries. Once the sweep has visited
every set and no marked entry is left, the core holds further blocks back. Once no
read-out is in progress and the write pointer has been still for four cycles, so
that P has settled in the media side's synchronizers, the core raises a
four-phase request to the media side with the block write count P held stable. The
media side acknowledges once its read pointer has reached P, every credit is home
and no block is being sent. The fence then completes (host_fence_done), the
request falls, and the barrier lifts. A new request waits until the previous
acknowledge has fallen. One fence is outstanding at a time.

A fence completes at once, with host_fence_done and host_fence_error, when the
resynchronization request of a media reset reaches the core or when a tag parity
error makes the block fatal while the fence is pending. Its request to the media
side, if raised, is then dropped.

From revision 2, every fence that completes with host_fence_error also sets
ERR_STATUS.FENCE_ERROR. Two flops on the ungated trunk copy the done pulse with
its error into a two-cycle event, which reaches the registers as every other core
event does. The fence protocol itself is the same in both revisions, so the
protocol models were not changed for revision 2.

P is recorded only after the sweep has ended, because a block marked in the last
set may still be gathering when the first set's block has already gone out. P
travels under the handshake, not as a count compared on the media side, because
the block counts wrap after 16 blocks of streaming.

Flush marks every GATHERING entry through the same sweep. STATUS.FLUSH_BUSY falls
and ERR_STATUS.FLUSH_DONE is set once the sweep has ended and every block that it
marked is in the FIFO. A flush that is in progress or started after a tag parity
error never completes, because no block starts in the fatal state. A core reset
clears FLUSH_BUSY without FLUSH_DONE.


Credits
=======

One credit is one line. The credit counter starts at MEDIA_CREDITS after a media
reset, drops by the block's line count at the block's first beat, and rises by one
for each cycle with media_cr_valid. It never exceeds MEDIA_CREDITS. A credit beyond
that sets ERR_STATUS.CREDIT_OVERFLOW and is dropped. The channel must reset its
credit state with rst_media_n and must return no credit for a line sent before
that reset. MEDIA_CREDITS is at least 4, so a full block can always start, and an
elaboration check enforces that bound.

A dropped credit raises a level on the media side, held until eight clk_media
cycles after the last dropped credit. The level crosses to clk_cfg through a
two-flop synchronizer, and the registers set CREDIT_OVERFLOW at its rising edge.
A run of dropped credits at most eight cycles apart therefore sets the bit once.
The level is 0 in reset, so a media reset never sets the bit.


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
per source cycle, a level of a four-phase handshake, a status level, or data held
stable under one of these. Each count, level and toggle goes through a two-stage
synchronizer with a set_max_delay of one clk_media period, and the data held under
them crosses plainly. The synchronized signals are the block write pointer (core to
media), the block read pointer (media to core), the fence request and its
acknowledge, the resynchronization request and answer, the core-reset request and
its acknowledge, the link-running status (media to core, low from a media reset
until the resynchronization ends), and the CREDIT_OVERFLOW level (media to clk_cfg). P is a binary
count held stable for at least three core cycles before its request rises, and it
also passes a two-flop synchronizer. The header array is held stable under the
write pointer and read without a synchronizer, and the beat data crosses in the
two-clock FIFO macros. Both have a maximum delay of one clk_media period. The synchronizers on
the core side sit on the ungated trunk, so a fence can complete while the egress
gate is off.


Resets
======

Each domain has its own asynchronous, active-low reset pin (rst_core_n, rst_cfg_n,
rst_media_n). A two-flop synchronizer per domain turns it into a synchronous reset
that reaches the logic two clock cycles after the pin falls and leaves it two
cycles after the pin rises. Every other flop has a synchronous reset, because the
scan flops of the kit have no asynchronous one. No port accepts a transfer while
the logic behind it is in reset. Each ready is gated with its domain's synchronous
reset, so it is low from the first cycle of the reset. "Corncockle-WCB interface" gives the first cycle in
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
       response, a flush in progress ends without FLUSH_DONE, and a fence in
       flight is dropped without host_fence_done. The loss flag is cleared. The
       reset drops the directory's data anyway, and you must treat a core reset
       as the loss of every line that no completed fence covers. The FIFO
       pointers and the published headers keep their values, and the release
       map is cleared, so blocks from before the reset release no entry. While the
       reset is held the core raises a four-phase request that passes its block
       write pointer to the media side. The media side finishes the block that it
       is sending, drops a header that it has fetched but not started, skips the
       other unsent blocks up to that pointer without using credits, and
       acknowledges. If the acknowledge of an earlier request is still high
       when the reset starts, the core waits for it to fall and then raises the
       request again. The core starts no read-out and records no fence P until that
       acknowledge. A fence request to the media side that is raised at the reset
       is kept with its P until the media side acknowledges it (or resynchronizes),
       and the handshake then ends without host_fence_done. This holds only while
       the media link runs (the media side has ended its resynchronization). With
       the link down the media side answers nothing, and the reset drops the
       request. In reset, both handshakes depend only on synchronized levels that
       the media reset sets, so a power-up with every reset asserted leaves no
       unknown state in them. While that request is
       raised the core starts no read-out, and a fence accepted meanwhile waits
       until the handshake has ended.
   * - rst_media_n
     - The media side resets, which stops a block in mid-send, drops a fence
       acknowledge and sets the credit counter to MEDIA_CREDITS. Its read pointer
       is held. It leaves reset with a resynchronization request, a level held
       until answered, and it sends no block and acknowledges no fence until the
       resynchronization has ended. When the request reaches the core, the core
       completes a pending fence at once with host_fence_done and
       host_fence_error, drops its fence request, sets ERR_STATUS.MEDIA_RESET,
       clears its write pointer and stops writing the FIFO. A read-out in progress
       is dropped. Its beats still arrive and are discarded, no block is published
       for it, its entry is released after its last beat, and the failed fence
       or the loss flag reports it. The entries of the blocks in the FIFO are released and their
       data dropped. The core answers 7 core cycles after the request arrives at
       its synchronizer, whatever is in flight. The media side then loads its
       read pointer from the synchronized write pointer, so both pointers are 0
       and the FIFO is empty, and it drops its request six cycles later, once the
       value has settled in the core's synchronizers. From the request until it
       falls, the core ignores the read pointer. The egress offers read-outs to
       the directory again (evict_ready) once the request has fallen and every
       dropped entry is released.
       Gathering entries are kept.
   * - all three
     - Every domain starts from its reset values. The media side resynchronizes
       as after its own reset, which brings both FIFO pointers to 0.
       The resynchronization sets ERR_STATUS.MEDIA_RESET, unless the registers
       were still in reset when its request reached the core. It sets the loss
       flag only if a block was published since the core reset or a read-out was
       in flight, so the first fence after power-up completes without error
       unless blocks were published before the resynchronization.

The loss flag records lines that a media reset dropped and that no failed fence
reports. When the resynchronization request reaches the core with no fence
pending, the flag is set if a block has been published since the last fence
completed at the media side or the last core reset, or if a read-out was in
progress, and a flag already set stays set. A fence pending at that point fails
and reports every line accepted up to its acceptance. It leaves the flag set if a
read-out had started after a line whose last beat was accepted after the fence's
acceptance edge, whether or not that read-out held the line and whether its block
was in flight, in the FIFO or already sent, and clears it otherwise. The ingress
marks such a line at its last beat, and the egress follows the read-outs that
start after the mark until the fence completes. The next fence to complete then
has host_fence_error. Every fence completion and every core reset clears the
flag.

Four rules keep these resets safe. A published header never changes, so the media
side never samples a mask that a core reset is clearing. The media read pointer is
never reset on its own, so the core never sees its Gray count jump. Every media
resynchronization that drops lines reports it through a fence, so a fence never
reports success for blocks that were dropped. A fence request is never withdrawn
by a reset while the other side may still see it, so P never changes under a
raised request.

A tag parity error in a way whose entry is not INVALID is fatal, because the
directory can no longer prove that one entry holds each block. Until a core
reset, the block then stops accepting on the host ports and answers no snoop
looked up after the error, as "Corncockle-WCB interface" (section Tag parity)
specifies.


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

The table counts the clk_core sinks of each region at 128 entries. The quadrant
and scanner rows are the counts of the layout of release 2.0, and the egress and
trunk rows are estimates from the structure.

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
     - stamps (128 x 8), pending, fence mark and flush mark (128 x 3), sweep
       state and the picker of 16 groups
     - 1,557
   * - egress
     - rising and falling stages into the FIFO (2 x 256 and about 10), header array
       (8 x 48), release map and sequencer (about 120), 4 FIFO write clocks
     - 1,030
   * - gated total
     -
     - 6,700
   * - trunk
     - ingress buffer (4 x (512 + 46) and control, about 2,260), entry state and
       line-valid (128 x 6) with D0 to D2 registers (about 300), scheduler
       (about 380), snoop request and response registers (about 400), tick,
       synchronizers and tag inputs (about 130), 4 tag macros
     - 4,240
   * - share gated
     - 6,700 / 10,940
     - 61%

The share is about 61% against the specification's 40%. It would fall to 40% only
if the trunk grew to about 10,000 sinks. The quadrants alone hold about 38%, so
the scanner and egress gates are needed to meet the target.

Insertion and skew
------------------

The farthest sink lies about 470 um from the clock port. Insertion to it is
budgeted at 330 ps nominal at SS, about 180 ps of trunk to the farthest tap and
120 ps for the gate and the LVT leaf tree, which leaves 30 ps of spare. With the
5% late derate that is 330 x 1.05 = 347 ps, within the specification's 350 ps.

Skew is budgeted at 70 ps at SS, so that 80 ps holds at FF, where padded branches
speed up more than wire-heavy ones. The clk_cfg tree is padded to the clk_core
mean, which keeps the skew between the two domains within the same 80 ps. Every
region is therefore aimed at 330 ps or less and the skew at 70 ps or less at SS,
against the specification's limits of 350 and 80 ps, with at least 40% of the
clk_core sinks gated.

A quadrant's tree stays within that aim only while its sinks stay together, so
its registers are held in its channel during global placement (see Floorplan).
At 128 entries the age scanner's gate drives 1,557 sinks, against about 1,190 at
96 entries, through a tree of three levels. On the router's extraction of the
layout of run pnr-16 the latest region reads 307.1 ps at SS and the clk_core skew
35.9 ps at SS. The figures on the sign-off's parasitics are in the region clock
table (doc/region_table.rst).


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
height H = sqrt(A / 1.5). Both sides are then rounded to whole steps of 2.16 um, a
common multiple of the row height, the site width and the M4 pitch, with the width
at 1.5 times the height in steps. The die adds the core margin m = 2.16 um on every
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
     - 7.5
   * - 7,000
     - 61,560
     - 303.9
     - 202.6
     - 120.9
     - 13.7
   * - 9,000
     - 65,264
     - 312.9
     - 208.6
     - 129.9
     - 19.7
   * - 6,802 (trial synthesis at 128 entries, pnr-1)
     - 61,193.5
     - 303.0
     - 202.0
     - 120.0
     - 13.1
   * - 6,822.3 (first synthesis of release 2.0)
     - 61,231.1
     - 303.1
     - 202.0
     - 120.1
     - 13.1

A quadrant is two columns of two data macros whose pin edges face a 25 um channel.
The channel holds the quadrant's write stage, read registers and muxes. The two
macros of a column stand 0.864 um apart (18 M4 pitches), because the lowest pin of
the upper macro lies 0.048 um above its edge and needs room for its via. A quadrant
is 2 x 33.25 + 25 = 91.5 um wide and 2 x 46.8 + 0.864 = 94.464 um high, so the
2 x 2 bank array is 183.0 x 188.928 um. The array is placed first, flush with the
east, north and south core edges. The west strip takes the remaining width
(W - 183.0), and the remaining height (H - 188.928) lies between the north and
south rows of quadrants.

The channel of a quadrant offers 2,340 um2 for the 1,024 registers behind the
quadrant's gate (about 380 um2 of scan flops) and its muxes. During global
placement those registers, 512 of which are the snoop and eviction read
registers, and the logic that starts and ends in the quadrant are held in the
channel. This keeps the read registers from spreading toward the global read
mux, which would deepen the quadrant's clock tree, and the cycle after them
carries the route of about 150 um to that mux (see Timing budgets).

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
     - about one pin per 0.48 um at W = 304.56 um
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


Outline
-------

The first synthesis of release 2.0, with the same synthesis script as release
1.0, gives C = 6,822.3 um2 and, with the 26,242.5 um2 of macros, A = 61,231.1 um2,
W = 303.06 um and H = 202.04 um. Rounded to steps of 2.16 um, H is 94 steps and W
is 141 steps, so the core is 304.56 x 203.04 um (61,837.9 um2, 53.5% starting
utilization) and the die is 308.88 x 207.36 um (64,049.4 um2). The west strip is
121.56 um wide, and the rows of quadrants are 14.112 um apart.

Release 1.0 derived its outline in the same way from 6,427.7 um2 of cells at its
RTL freeze, with a core of 302.40 x 200.88 um (53.8%) and a die of
306.72 x 205.20 um (62,938.9 um2). The outline of 2.0 is one step larger each
way. The bank array stays flush with the east, north and south edges, and the
west strip takes the added width. The die area will become a goal in
``signoff/wcb_128.toml`` once the RTL of 2.0 is frozen.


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

The logic figure assumes about 1.5 fF of clock load per sink. About 10,900 clk_core
sinks (see Gated share) then take 10,900 x 1.5 fF x (0.63 V)^2 x 900 MHz = 5.8 mW
with every gate open, data switching is taken as much again, and the rest is
margin. The workload run's activity replaces this assumption.

In the worst case the current crosses the full core height (about 200 um) on M8 to
reach an M9 pin. A uniformly loaded strap fed at both ends drops I x R / 8 at its
middle, so the M8 straps together may have up to 8 x 0.175 = 1.4 ohm end to end.
At 0.4 ohm per square (the platform's M7 sheet value, taken as an upper bound for
M8) that needs about 200 x 0.4 / 1.4 = 57 um of total M8 width across a 300 um
edge, about 19% density. The array draws 24 mW over 183 x 187 um, where M5 to M7
straps are sparse, so the M8 and M9 mesh over the array feeds each macro's supply
pins through its own via stacks.

The plan estimated 28,000 to 35,000 synthesized cells and 40,000 to 45,000 placed
instances. The first synthesis of release 2.0 gave 47,230 cells (11,755 flops),
and the trial placement at 128 entries held 60,055 instances, above the
specification's estimate of about 50,000 (see Addresses and sizes). Trial
synthesis at 96 entries had 165 SLVT cells (0.4%). SLVT cells must stay under 28%
of instances.


Clock grade of release 2.1
==========================

Release 2.1 is release 2.0 closed for clk_core at 950 MHz (1.0526 ns) and
clk_cfg at 475 MHz (2.1052 ns), from one source, phase-aligned at 2:1 and timed
together. clk_media stays at 1.000 ns and asynchronous, and scan shift stays at
100 MHz. At 1 GHz the host's line rate would equal the channel's block rate and
leave nothing for credit return; at 950 MHz the core offers 118.75 M blocks per
second against the channel's 125 M, a reserve of 5%. Every other target holds
in picoseconds, as for release 2.0. A cycle count of the interface keeps its
number and shrinks in time: P is held from three core cycles (3.16 ns) before
the fence request rises, which still spans the 1 ns bound of the crossing and
the two media flops behind it.

The grade builds the main RTL unchanged, so its function, ports, registers and
ID are release 2.0's. It has its own functional constraints, design
description, sign-off configuration and build folder, and nothing that
releases 2.0, 1.1 or 1.0 read is changed. Its outline, SRAM places, pins and
power grid are release 2.0's, taken from 2.0's final DEF, because the core of
94 placement steps that 2.0 derived from its synthesis holds only for 6,795.7
to 7,506.1 um2 of synthesized cells. The grade's synthesis gave 6,821.7 um2,
so its starting utilization in that core is 53.5%.

.. list-table:: Budgets at 950 MHz (at SS)
   :header-rows: 1
   :widths: 34 40 26

   * - path
     - arithmetic
     - release 2.1 (so-19)
   * - full-cycle core paths
     - 1,052.6 ps, 58.5 ps less than at 900 MHz
     - host inputs +87.7 ps, egress ready flag +88.9 ps
   * - rising-edge stage into a falling-edge register at a macro
     - 526.3 ps less the same terms as at 900 MHz, about 340 ps for under 50 um
     - +251.9 ps
   * - scheduler flop to a quadrant gate
     - 58 ps less than at 900 MHz, about 590 ps for up to 260 um
     - +524.1 ps
   * - clk_cfg to clk_core
     - 1,052.6 ps, clk_cfg launching on a shared edge
     - +171.3 ps

The trunk, the six regional gates, the quadrant channels and the tree settings
are those of release 2.0, with the same aim of 330 ps and 70 ps at SS. On the
sign-off's parasitics of so-19 the latest region (quadrant 3) reads 323.2 ps at
SS and the clk_core skew 42.5 ps (doc/region_table_950.rst).


Spare cells of release 2.2
==========================

Release 2.2 is release 2.1 with islands of spare cells in its base layers, so
that a fix found after the masks are made can be made in the metal and via
layers alone. Its RTL, ID, clocks, outline, pins, SRAM places, power grid and
bars are 2.1's.

Each island holds two scan flops (SDFHx1), two inverters (INVx2), two NAND2,
two NOR2, one AOI22, one OAI22, one XOR2, one buffer (BUFx4) for a longer
repaired net, and a tie-low cell that holds every spare data input low, all in
the regular threshold voltage: 13 cells and 1.8 um2. A fix within reach of any
logic needs every standard-cell site within 27 um (Manhattan) of an island's
centre, which leaves 3 um of a 30 um reach for the island's own extent. The
islands are placed after legal placement by a coverage pass over sample
points of the free rows, one row in four and 1.08 um apart. A site lies within
1.08 um of a sample point, so the pass covers every sample point to 25.8 um,
and the spare check then measures every site exactly. The pass seeds one
island in the directory's channel between the tag macro columns and one on
the pin side of each FIFO macro, then covers the rest greedily. At 25.8 um a
cover needs more islands than the 58 that 27 um would allow: 66 in release
2.2 (858 cells, 118.4 um2, 1.45% of the placed instances and 1.7% of the
synthesized cell area). The starting utilization stays 53.5%, and the placed
utilization is 56.6% with the spares and 56.4% without (so-26).

Each spare flop is clocked from the region of its island, the most common
among its 20 nearest functional flops, so that no register is left unclocked
for timing and the tree balances the spares with their region. clk_cfg counts
as the ungated trunk for this choice, because the plan puts the trunk's clock
on the islands of the west strip. The spares are in no scan chain, are fixed
in place, and the spare gates keep dont_touch through every repair.

Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - revision
     - ID
     - release
     - change
   * - 1
     - 0x5743_4201
     - 1.0
     - the design as frozen
   * - 2
     - 0x5743_4202
     - 1.1
     - ERR_STATUS.FENCE_ERROR (bit 5) and IRQ_ENABLE bit 5, made as an ECO on
       the routed layout of 1.0
   * - 2
     - 0x5743_4202
     - 2.0
     - the function of 1.1 in the main sources, at 128 entries
   * - 2
     - 0x5743_4202
     - 2.1
     - release 2.0 at clk_core 950 MHz and clk_cfg 475 MHz, in 2.0's outline
       and pins, with its own netlist
   * - 2
     - 0x5743_4202
     - 2.2
     - release 2.1 with 66 spare-cell islands in its base layers, in 2.1's
       outline, pins and abstract

Revision 2 adds four flops and their logic. Release 1.1 added them as an ECO on
the 96-entry layout of 1.0, and release 2.0 holds them in its own sources. The
fence protocol, the pipelines and the protocol models are the same in both
revisions. The ports, registers, clocks, modes and targets are the same in every
release, except that STATUS.ENTRIES_USED counts up to ENTRIES and that release
2.1 runs clk_core and clk_cfg faster.


Departures from the plan
========================

The design as built differs from the architecture plan in these points. Each was
forced by a failing case of the protocol models or by timing, as given.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - point
     - plan
     - design, and why
   * - D0 order
     - eviction tag reads win, then writes, then snoops
     - a read-out start lets a write of the same cycle go first once, then wins,
       because the ingress buffer has only one spare cycle at one line every two
       cycles, and a write that loses D0 twice costs the host a cycle
   * - snoop grants
     - one request of any kind per cycle
     - at most one snoop every other cycle, which the two-beat response port
       cannot exceed anyway
   * - snoop and writes on one data macro
     - snoop beats go first
     - a snoop reserves its macro only when it wins D0 and waits there up to 8
       cycles while a write ahead uses the macro, because a write's lost bank
       cycle is never made up at the host rate
   * - snoop and a younger write
     - only an older write can reach the macro ahead of a snoop's beats
     - a younger write can, so a snoop whose line has a placed write with one
       beat stored, or that a younger write to its line passes in D1 while it
       waits, answers miss, to avoid a torn line
   * - headers at a core reset
     - unsent headers have their masks cleared
     - published headers never change, and the media side skips unsent blocks up
       to a pointer passed by handshake, because a mask cleared while the media
       side samples it takes credits for lines never sent
   * - fence request at a core reset
     - dropped with the core's state
     - kept with its P until acknowledged, with no read-out started meanwhile
       and a new fence held until it ends, because the media side may still see
       the old request
   * - media read pointer
     - reset with the media side
     - held through a media reset and loaded after the core's answer, because a
       reset pointer jumps by several bits in the core's synchronizer
   * - read-out at a media reset
     - the core finishes it before answering
     - dropped, with its beats discarded, its entry released after its last
       beat and the loss reported, and the core answers 7 cycles after the
       request arrives, because waiting for the read-out deadlocks while the
       request stops publishing
   * - fence after a media reset
     - the pending fence fails
     - the pending fence, or else the next one, fails through the loss flag, so
       lines dropped with no fence pending are still reported. The next fence
       fails as well when a read-out that began after a line younger than the
       failed fence was dropped. The reset at
       power-up fails no fence unless blocks were already published.
