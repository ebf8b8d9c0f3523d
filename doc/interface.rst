========================
Corncockle-WCB interface
========================

The write combiner has four host ports on clk_core at the north edge, a media
egress port and a credit input on clk_media at the south edge, and an AXI4-Lite
register port on clk_cfg at the west edge. Every port is sampled on the rising edge
of its clock. A transfer takes place at an edge at which valid and ready are both
high. In the rules below, edge 0 is the edge of the transfer named, and edge n is
the n-th rising edge of the same clock after it. A signal that rises at edge n is
driven from that edge, so edge n + 1 is the first to sample it high.

This document describes revision 2, which ID reads as 0x5743_4202. Revision 2
adds ERR_STATUS.FENCE_ERROR and its enable bit in IRQ_ENABLE. Revision 1
(release 1.0, ID 0x5743_4201) has neither: there, bit 5 of both registers reads
zero and ignores writes, and a failed fence is seen only on host_fence_error.
Every other port and register behaves the same in both revisions.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 12 43

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     -
     - southwest corner
     - core clock, 900 MHz
   * - clk_cfg
     - in
     - 1
     -
     - southwest corner
     - register clock, 450 MHz, phase-aligned to clk_core
   * - clk_media
     - in
     - 1
     -
     - southwest corner
     - channel clock, 1,000 MHz, asynchronous
   * - rst_core_n
     - in
     - 1
     - async
     - southwest corner
     - core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - southwest corner
     - register reset, active low
   * - rst_media_n
     - in
     - 1
     - async
     - southwest corner
     - media reset, active low
   * - host_wr_valid
     - in
     - 1
     - clk_core
     - north
     - write beat valid
   * - host_wr_ready
     - out
     - 1
     - clk_core
     - north
     - write beat accepted when valid is high
   * - host_wr_addr
     - in
     - 46
     - clk_core
     - north
     - line address (byte address bits 51:6), sampled on the first beat
   * - host_wr_data
     - in
     - 256
     - clk_core
     - north
     - beat data, bytes 0 to 31 of the line on the first beat
   * - host_wr_last
     - in
     - 1
     - clk_core
     - north
     - high on the second beat of a line
   * - host_snp_valid
     - in
     - 1
     - clk_core
     - north
     - snoop request valid
   * - host_snp_ready
     - out
     - 1
     - clk_core
     - north
     - snoop request accepted when valid is high
   * - host_snp_addr
     - in
     - 46
     - clk_core
     - north
     - line address of the snoop
   * - host_snp_id
     - in
     - 8
     - clk_core
     - north
     - request id, returned with the response
   * - host_rsp_valid
     - out
     - 1
     - clk_core
     - north
     - response beat valid (no back-pressure)
   * - host_rsp_id
     - out
     - 8
     - clk_core
     - north
     - id of the snoop answered
   * - host_rsp_hit
     - out
     - 1
     - clk_core
     - north
     - 1 for a hit with two data beats, 0 for a miss with one beat of zeros
   * - host_rsp_data
     - out
     - 256
     - clk_core
     - north
     - response beat data
   * - host_rsp_last
     - out
     - 1
     - clk_core
     - north
     - last beat of the response
   * - host_fence_valid
     - in
     - 1
     - clk_core
     - north
     - fence request valid
   * - host_fence_ready
     - out
     - 1
     - clk_core
     - north
     - fence accepted when valid is high
   * - host_fence_done
     - out
     - 1
     - clk_core
     - north
     - one-cycle pulse, the fence has completed
   * - host_fence_error
     - out
     - 1
     - clk_core
     - north
     - valid with done, the fence completed with an error
   * - media_eg_valid
     - out
     - 1
     - clk_media
     - south
     - egress beat valid (no back-pressure, credit based)
   * - media_eg_first
     - out
     - 1
     - clk_media
     - south
     - first beat of a block
   * - media_eg_last
     - out
     - 1
     - clk_media
     - south
     - last beat of a block
   * - media_eg_addr
     - out
     - 44
     - clk_media
     - south
     - block address (byte address bits 51:8), stable over the block
   * - media_eg_mask
     - out
     - 4
     - clk_media
     - south
     - lines of the block being sent, stable over the block
   * - media_eg_slot
     - out
     - 2
     - clk_media
     - south
     - line slot of this beat
   * - media_eg_beat
     - out
     - 1
     - clk_media
     - south
     - beat within the line
   * - media_eg_data
     - out
     - 256
     - clk_media
     - south
     - beat data
   * - media_cr_valid
     - in
     - 1
     - clk_media
     - south
     - one line credit returned in this cycle
   * - cfg_awvalid
     - in
     - 1
     - clk_cfg
     - west
     - write address valid
   * - cfg_awready
     - out
     - 1
     - clk_cfg
     - west
     - write address ready
   * - cfg_awaddr
     - in
     - 12
     - clk_cfg
     - west
     - write byte address
   * - cfg_wvalid
     - in
     - 1
     - clk_cfg
     - west
     - write data valid
   * - cfg_wready
     - out
     - 1
     - clk_cfg
     - west
     - write data ready
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - west
     - write data
   * - cfg_wstrb
     - in
     - 4
     - clk_cfg
     - west
     - byte strobes of the write data
   * - cfg_bvalid
     - out
     - 1
     - clk_cfg
     - west
     - write response valid
   * - cfg_bready
     - in
     - 1
     - clk_cfg
     - west
     - write response ready
   * - cfg_bresp
     - out
     - 2
     - clk_cfg
     - west
     - write response, OKAY (00) or SLVERR (10)
   * - cfg_arvalid
     - in
     - 1
     - clk_cfg
     - west
     - read address valid
   * - cfg_arready
     - out
     - 1
     - clk_cfg
     - west
     - read address ready
   * - cfg_araddr
     - in
     - 12
     - clk_cfg
     - west
     - read byte address
   * - cfg_rvalid
     - out
     - 1
     - clk_cfg
     - west
     - read data valid
   * - cfg_rready
     - in
     - 1
     - clk_cfg
     - west
     - read data ready
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - west
     - read data
   * - cfg_rresp
     - out
     - 2
     - clk_cfg
     - west
     - read response, OKAY (00) or SLVERR (10)
   * - cfg_irq
     - out
     - 1
     - clk_cfg
     - west
     - level interrupt
   * - scan_en
     - in
     - 1
     - shift clock
     - west, south part
     - scan enable, also the clock gates' test enable
   * - scan_in
     - in
     - 16
     - shift clock
     - west, south part
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - shift clock
     - west, south part
     - scan chain outputs

Every ready is driven by a flop and gated only with the domain's synchronous
reset, so no ready depends on a valid input, and every ready is low from the first
cycle of a reset. AXI4-Lite has no protection bits here. scan_en is low in the ``func``
mode.


Host write port
===============

A line is exactly two beats. The first beat carries the line address and bytes 0
to 31, the second beat carries bytes 32 to 63 with host_wr_last high. A line is
written whole, without byte enables. host_wr_ready can fall between the two beats
of a line, and the host can leave host_wr_valid low between them. Sustained, the
port takes one line every two clk_core cycles.

If host_wr_last disagrees with the beat count (high on a first beat or low on a
second), ERR_STATUS.WR_FRAMING is set and the line still ends at its second beat.

The line address selects a block (bits 45:2) and a line slot (bits 1:0). A write
to a line that is already valid in a gathering block replaces it. Every write line
reaches the media port, merged into the block of its address, unless a later write
to the same line replaces it first, a reset drops it, or a tag parity error stops
the block.


Snoop and response ports
========================

A snoop is accepted on host_snp_valid and host_snp_ready. It hits when an entry in
GATHERING, EVICTING or ISSUED holds its block and the line's valid bit is set. A
block therefore stays visible to snoops until the media side has sent its last
beat. Snoops are answered in acceptance order, one response at a time.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 56

   * - outcome
     - beats
     - hit
     - last
     - data
   * - hit
     - 2, on consecutive cycles
     - 1, 1
     - 0, 1
     - bytes 0 to 31, then bytes 32 to 63 of the newest write to the line
       ordered before the snoop
   * - miss
     - 1
     - 0
     - 1
     - zero

host_rsp_id carries host_snp_id on every beat. A hit that meets no contention
drives its first beat from edge 5 after its acceptance, one cycle inside the six
that the host allows, and a miss without contention is answered at edge 5 as well.
Snoops enter the directory at most every other cycle. A snoop meets contention
when:

* a write line to the same line address is still in the ingress buffer,
* a read-out start or a write takes the directory in its cycle, or a snoop is
  already in the directory's lookup stage,
* a write on the same data macro (same bank quadrant and line slot) is in the
  directory or waits for its bank cycle, which holds the snoop for up to 8 cycles
  and includes writes that waiting eviction beats hold back,
* an older snoop is ahead of it,
* the starvation rule below holds snoops.

Under a full-rate write stream with snoops, the mean latency is above six cycles.
"Corncockle-WCB write combiner" (section Bank access and snoop latency) gives the
figures that the testbench measured.

Snoop starvation
----------------

When an eviction beat or a write's bank write has waited 16 clk_core cycles for a
data macro, or an entry release has waited 16 cycles behind snoops, new snoops are
held in the directory until it has been served. The six-cycle bound holds only
without contention, and you should expect a snoop that meets this rule to take
longer.


Fence port
==========

A fence is accepted on host_fence_valid and host_fence_ready. host_fence_ready
stays low from the acceptance through the edge that samples host_fence_done, so
the next fence can be taken one edge later at the earliest. host_fence_done is a
one-cycle pulse, and host_fence_error is valid with it.

When host_fence_done is high with host_fence_error low, every write line whose last
beat was accepted at or before the fence's acceptance edge has been sent on the
media port, or a later write to the same line has replaced it and been sent, and
the channel has returned every credit. A fence with nothing to
wait for still completes through the handshake with the media side, after a few
cycles of both clocks.

A fence sweeps the directory with the age scanner, which runs one sweep at a
time. With nothing to wait for and the scanner idle, the fence's request to the
media side is raised at edge SETS + 9 after the acceptance (edge 41 at 128
entries and edge 33 at 96). A fence whose sweep is due while an age sweep runs
waits for the end of that sweep, so the request, and with it host_fence_done,
comes up to SETS - 1 cycles later (31 at 128 entries and 23 at 96). A fence that
finds the scanner running but no sweep in progress starts its sweep one cycle
sooner than with the scanner idle. At 128 entries with PRESCALE 32 the age sweeps
run back to back, so every fence meets one, and over the phases of the sweep the
change ranges evenly from one cycle earlier to 31 cycles later. A flush meets the
age sweeps in the same way, and FLUSH_BUSY falls and FLUSH_DONE is set up to
SETS - 1 cycles later than with the scanner idle.

A fence completes with host_fence_error high in three cases:

* a media reset resynchronized the egress while the fence was pending, and the
  fence then completes as soon as the resynchronization request reaches the core,
* a media reset resynchronized the egress since the previous fence completed (or
  the last core reset) with blocks published in that time or a read-out in
  progress, or it failed the previous fence after a read-out had started that
  began after a line whose last beat was accepted after that fence's acceptance
  edge. Such a read-out fails this fence whether its block held that line or
  only older ones, and whether that block was still held or already sent.
  The block keeps the loss in a flag that every fence completion and every core
  reset clears,
* a tag parity error made the block fatal while the fence was pending, and the
  fence then completes at once.

In each case ERR_STATUS.FENCE_ERROR is set as well. Counting from the clk_core
edge that raises host_fence_done, the core holds the event for two cycles from
the next edge, so the bit is set at the clk_cfg edge that coincides with the
second or the third clk_core edge after the one that raised the pulse.

The media reset at power-up sets ERR_STATUS.MEDIA_RESET but finds nothing
published, so the first fence after power-up completes without error. A fence in
flight during a core reset gets no done pulse. Its handshake with the media side,
if started, is finished by the block, and a fence accepted
after the reset completes only after that. A core reset drops every line in the
directory and clears the loss flag, so you must treat a core reset as the loss of
every line that no completed fence covers.


Media egress and credit ports
=============================

A block is sent as a burst of beats on consecutive clk_media cycles, two beats for
each line in media_eg_mask, lines in increasing slot order, beat 0 before beat 1.
media_eg_first is high on the first beat and media_eg_last on the last. The address
and mask hold over the block, the mask is never zero, and media_eg_slot and
media_eg_beat name each beat. Between blocks media_eg_valid can be low, and with
the next block waiting and enough credits the next block follows without a gap, so
the port sustains one full block every eight cycles. A block address can appear
again in a later block when it was written again after its earlier block started
its read-out. Blocks leave in the order in which their read-outs started. After a
core reset the block that was being sent completes, and every other block then in
the FIFO is skipped without credits.

The credit counter starts at MEDIA_CREDITS (32) after a media reset. A block starts
only when the counter holds at least the number of lines in its mask, and the
counter drops by that number when the block starts. A credit sampled at edge 0 is
in the counter from edge 1, a block can start at edge 2 on it, and a block that
starts at edge s drives its first beat from edge s + 3. Each cycle with
media_cr_valid high returns one credit. The channel returns credits in issue order,
resets its credit state with rst_media_n, and never returns a credit for a line
sent before that reset. The counter never exceeds MEDIA_CREDITS. A credit that
would take it beyond sets ERR_STATUS.CREDIT_OVERFLOW and is dropped. A credit
counted at the edge at which a block starts is added after the block's lines are
taken, so it never overflows. Dropped credits at most eight clk_media cycles
apart set CREDIT_OVERFLOW once, and credits 11 or more cycles apart set it again.
Between those, either can occur.


Register port
=============

The registers are 32 bits wide at word offsets of a 12-bit byte address. Address
bits 1:0 are ignored. One write and one read can be in flight at once.

* The write address and the write data are taken on their own handshakes, in one
  cycle or in either order. cfg_awready and cfg_wready are driven by flops and do
  not follow the valids. A channel that is taken first is held, and its ready
  stays low until the other channel has been taken. The write is accepted at the
  edge at which the second channel is taken, and both readies are low while its
  response waits. cfg_bvalid is high from edge 1 and holds until cfg_bready.
* A read is accepted on cfg_arvalid and cfg_arready. cfg_rvalid is high from
  edge 1 and holds with its data until cfg_rready. cfg_arready is high whenever
  no read data waits, whatever cfg_arvalid is.
* A new read is not accepted at the edge at which the previous data is taken,
  only from the next edge on, and the same holds for writes. Back-to-back reads
  therefore take two cycles each.
* A byte of a register is written only where its strobe is set.
* A defined offset answers OKAY. A write to a read-only register is ignored with
  OKAY. Any other offset reads zero, ignores writes, and answers SLVERR.
* cfg_irq is a registered OR of ERR_STATUS and IRQ_ENABLE, so it follows a change of
  either at the next clk_cfg edge.

A write takes effect at its acceptance edge, so a read accepted at the same edge
returns the value from before the write. The core sees a new register value at
its next edge, because the two clocks are timed together. A core event reaches
ERR_STATUS at the single clk_cfg edge that samples it. CREDIT_OVERFLOW crosses from
clk_media through a two-flop synchronizer and is set a few clk_cfg cycles after the
credit.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 16 40

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x5743_4202
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - age enable, flush, parity injection
   * - 0x008
     - AGE_LIMIT
     - RW
     - 0x0000_0040
     - age at which a partial block is queued
   * - 0x00C
     - AGE_PRESCALE
     - RW
     - 0x0000_0400
     - clk_core cycles per age tick
   * - 0x010
     - STATUS
     - RO
     - live
     - flush, fence, fatal, FIFO and entry counts
   * - 0x014
     - ERR_STATUS
     - W1C
     - 0x0000_0000
     - sticky error and completion bits
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - interrupt enable per ERR_STATUS bit

Bits not listed below read zero and ignore writes.

ID (0x000)
----------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 16 46

   * - field
     - bits
     - access
     - reset
     - meaning
   * - ID
     - 31:0
     - RO
     - 0x5743_4202
     - identifies the write combiner, revision 2

CTRL (0x004)
------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 16 46

   * - field
     - bits
     - access
     - reset
     - meaning
   * - AGE_EN
     - 0
     - RW
     - 1
     - age eviction enabled
   * - FLUSH
     - 1
     - W, reads 0
     - 0
     - writing 1 starts a flush, which has no effect while FLUSH_BUSY is 1 or
       while the core is in reset
   * - PARITY_INJECT
     - 2
     - RW
     - 0
     - while 1, every tag write stores parity_lo inverted (test use)

AGE_LIMIT (0x008)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 16 46

   * - field
     - bits
     - access
     - reset
     - meaning
   * - LIMIT
     - 6:0
     - RW
     - 0x40
     - age in ticks at which a GATHERING entry is queued (1 to 127, 0 acts as 1)

AGE_PRESCALE (0x00C)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 16 46

   * - field
     - bits
     - access
     - reset
     - meaning
   * - PRESCALE
     - 15:0
     - RW
     - 0x0400
     - clk_core cycles per age tick (values below 32 act as 32)

Both fields read back as written. An entry takes the tick count when it is
allocated, and merges do not renew it. With AGE_EN set and both fields unchanged
since the allocation, a partial block that is not evicted for another reason is
queued for eviction within the window below. The window is counted in clk_core
cycles from the edge that allocates the entry. L and P are LIMIT and PRESCALE as
they act, s is the block's set (0 to SETS - 1, with SETS = ENTRIES / 4, as
"Corncockle-WCB write combiner" derives it in section Set index), and the
read-out follows any blocks queued before it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - case
     - earliest
     - latest
   * - P of s + 5 or more, except P of 32 at 128 entries (every block at 96
       entries, and at 128 entries with P of 36 or more)
     - (L - 1) x P + s + 4
     - L x P + s + 4
   * - 128 entries, P of 33 to 35, s of P - 4 or more
     - (L - 1) x P + 1
     - L x P + s + 4
   * - 128 entries, P of 32
     - (L - 1) x P + 1
     - L x P + 32

A block is never queued sooner than 2 cycles after its allocation. The latest
time of the first row is reached when P is at least SETS + 4 and the block is
otherwise idle at the tick, so the bound over the whole directory is L x P + 27
at 96 entries and L x P + 35 at 128 entries. The earliest time of the first row
needs other traffic that keeps the age scanner running at the tick, and without
it the earliest is one cycle later. Both ends of the last row are reached, and
those of the second row are bounds only.

The first two rows hold while the age passes keep pace with the ticks. After a
fence, a flush, a change of PRESCALE or a time at P of 32, they can lag, and at
128 entries with P of 33 they stay behind. A block is then queued from
(L - 1) x P + 1 to the later of its row's latest time and L x P + SETS
(L x P + 24 at 96 entries and L x P + 32 at 128), within the bound over the whole
directory above. At 128 entries with P of 33 both ends are reached.

You can see the window at the ports. A write line whose last beat is accepted at
edge 0 and that meets no other request allocates its entry at edge 3. A block of
n lines that is queued at clk_core edge q while the egress is idle (FIFO empty,
no block being read out or sent, and at least as many credits as the block has
lines) drives its first media beat from the seventh clk_media edge after
clk_core edge q + 11 + 2n. A clk_media edge at the same instant as that clk_core
edge does not count. A full block is queued at edge 4 after the last beat of the
line that fills it. With the age scanner otherwise idle, its read-out starts one
cycle later. For example, with 128 entries, L = 1 and P = 32, a single line
written to an idle block in set 31 is queued 2 to 64 cycles after its
allocation, so its first beat comes from the seventh clk_media edge after a
clk_core edge between edge 18 and edge 80 after the line's last beat.

STATUS (0x010)
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 16 46

   * - field
     - bits
     - access
     - reset
     - meaning
   * - FLUSH_BUSY
     - 0
     - RO
     - 0
     - 1 from the write response of a FLUSH write until the flush completes
   * - FENCE_BUSY
     - 1
     - RO
     - 0
     - a fence is accepted and not yet done
   * - FATAL
     - 2
     - RO
     - 0
     - a tag parity error stopped the block, until a core reset
   * - FIFO_BLOCKS
     - 11:8
     - RO
     - 0
     - blocks in the egress FIFO as the core sees them (0 to 8). A read-out
       dropped at a media resynchronization counts once its beats are complete,
       until its entry is released.
   * - ENTRIES_USED
     - 23:16
     - RO
     - 0
     - directory entries not INVALID (0 to 128)

The reset column gives the values after a reset of all domains. STATUS shows the
core's state, so a reset of clk_cfg alone does not change it.

ERR_STATUS (0x014)
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 16 46

   * - field
     - bits
     - access
     - reset
     - meaning
   * - CREDIT_OVERFLOW
     - 0
     - W1C
     - 0
     - a credit beyond MEDIA_CREDITS was dropped
   * - MEDIA_RESET
     - 1
     - W1C
     - 0
     - a media resynchronization reached the core, which dropped the FIFO's
       blocks (also at power-up once the registers are out of reset)
   * - TAG_PARITY
     - 2
     - W1C
     - 0
     - a lookup found a tag parity error and the block is fatal
   * - WR_FRAMING
     - 3
     - W1C
     - 0
     - host_wr_last disagreed with the beat count of a line
   * - FLUSH_DONE
     - 4
     - W1C
     - 0
     - a flush completed
   * - FENCE_ERROR
     - 5
     - W1C
     - 0
     - a fence completed with host_fence_error (revision 2)

Writing 1 to a bit clears it. If an event sets a bit at the edge at which a write
clears it, the bit stays set. A register reset clears every bit, and an event
that occurs while the registers are in reset is not recorded. A core reset or a
media reset clears none of the bits. A core event is held for two clk_core
cycles, so a core reset that starts within that time can shorten it, and the
event is then recorded only if a clk_cfg edge sampled it first.

IRQ_ENABLE (0x018)
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 16 46

   * - field
     - bits
     - access
     - reset
     - meaning
   * - ENABLE
     - 5:0
     - RW
     - 0
     - bit i enables ERR_STATUS bit i onto cfg_irq (bit 5 from revision 2)


Tag parity
==========

Every tag word carries even parity over each 22-bit half of the block address. A
lookup (write, snoop or eviction tag read) that finds a parity error in any way
whose entry is not INVALID is fatal:

* STATUS.FATAL rises and ERR_STATUS.TAG_PARITY is set,
* a snoop whose lookup came before the failing one is still answered, and no
  other snoop is,
* no block starts with that tag, and a read-out that has started is cancelled,
* host_wr_ready, host_snp_ready and host_fence_ready fall and stay low,
* a pending fence completes with host_fence_error.

The state holds until a core reset. A parity error in an INVALID way is ignored.
You can provoke the fatal state with CTRL.PARITY_INJECT, because the next lookup
of a set whose tag was written with that bit set finds the error.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or one
resource. "Free" means that either order can occur and the testbench must accept
both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two writes to one line, entry GATHERING or not yet allocated
     - Applied in acceptance order. A snoop ordered after both, and the block on
       the media port, carry the second line.
   * - two writes to one block, different lines, in flight together
     - Both merge into one entry and leave in one block, unless a read-out of the
       block starts between them. A line merged before the read-out takes the
       mask goes with that block, and a later one goes in a later block.
   * - second write to a line whose entry is EVICTING or ISSUED
     - The write waits until the media side has sent the block and the entry is
       released, then allocates a new entry. The media port sees the old line in
       the first block and the new line in a later block. Younger writes wait
       behind it in acceptance order.
   * - write and snoop to one line, snoop accepted at the edge of the write's last
       beat or later
     - The snoop is ordered after the write and returns its data as a hit.
   * - write and snoop to one line, snoop accepted before the write's last beat
     - Free. The snoop returns the line as it was before the write, the written
       line, or a miss, never a mix of the two. A miss can come even when the
       line was valid before the write: a snoop answers miss while a write to its
       line is placed and has stored only one beat, and when the write enters the
       directory while the snoop still waits to enter it.
   * - snoop and eviction of the same entry
     - The snoop hits and returns the data. The entry is not released until the
       snoop has read both beats, and the block is sent unchanged.
   * - snoop and write on the same data macro
     - A write that is in the directory or waits for its bank cycle goes first.
       The snoop waits to enter the directory for up to 8 cycles. Once it has
       entered, its two beats go ahead of any write on the macro.
   * - snoop and eviction on the same data macro
     - The snoop's two beats go first on consecutive cycles. The eviction reads
       another macro or waits, and the egress port is unaffected. The starvation
       rule bounds the wait.
   * - write and fence
     - A line whose last beat was accepted at or before the fence's acceptance
       edge is sent before host_fence_done. A later line can leave before or after
       it, which is free.
   * - write and flush
     - A flush queues every block held by the directory when its sweep visits the
       block's set. A line still in the ingress buffer or the directory pipeline at
       that point can miss the flush, which is free. Use a fence when every older
       line must be sent.
   * - fence and flush
     - Both can be outstanding. Each completes by its own rule, and the order of
       host_fence_done and FLUSH_DONE is free.
   * - two fences
     - The second is not accepted until the first is done.
   * - fence and media reset
     - A pending fence completes with host_fence_error as soon as the media
       side's resynchronization request reaches the core. The next fence fails as
       well if a read-out had started after a line whose last beat was accepted
       after the pending fence's acceptance edge. With no fence pending, the next
       fence reports the loss as described under Fence port.
   * - fence and core reset
     - The fence gets no done pulse. A fence accepted after the reset waits until
       the earlier fence's handshake with the media side has ended.
   * - flush and core reset
     - A FLUSH write taken while the core is in reset has no effect, and
       FLUSH_BUSY stays 0. A core reset that starts before the core has taken a
       FLUSH pulse drops the flush: FLUSH_BUSY falls and no FLUSH_DONE follows.
       A flush in progress ends the same way.
   * - flush and tag parity error
     - A flush in progress or started in the fatal state never completes, and
       FLUSH_BUSY stays 1 until a core reset.
   * - register written and read in the same cycle
     - The read returns the value from before the write.
   * - ERR_STATUS event and W1C write of the same bit at one edge
     - The bit stays set.
   * - credit while the media side is in reset
     - Ignored, with no error. The counter leaves reset at MEDIA_CREDITS.
   * - credit after a media reset for a line sent before it
     - A channel fault. The credit sets CREDIT_OVERFLOW and is dropped.
   * - credit beyond MEDIA_CREDITS
     - Sets CREDIT_OVERFLOW and is dropped. The counter stays at MEDIA_CREDITS.


Resets
======

Each reset pin is asynchronous and active low, and each domain synchronizes its
own. Number the rising edges of the domain's clock from the pin's change, edge 1
being the first edge after it. The domain's logic is in reset from edge 3 after the
pin falls through edge 2 after the pin rises. No port accepts a transfer at an
edge of that span, so each ready is low in every cycle that ends at one of those
edges. The pin must change at least a flop setup time before edge 1, or the
sequence starts one edge later.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset pin
     - first transfer after the pin rises
     - note
   * - rst_core_n
     - edge 4 of clk_core on the write, snoop and fence ports
     - The readies are registered and rise at edge 3. A fence accepted then
       records its block count only after the media side has acknowledged the
       core's write pointer, and a line written then waits for the same
       acknowledge before its block enters the FIFO.
   * - rst_cfg_n
     - edge 3 of clk_cfg on the AXI4-Lite port
     - cfg_awready, cfg_wready and cfg_arready are high from that edge. A
       write or read accepted before the
       registers entered reset and not yet answered gets no response, so the
       master must be idle or reset with them.
   * - rst_media_n
     - edge 3 of clk_media for media_cr_valid
     - The counter is full at that edge, so a credit there overflows. No block
       starts until the resynchronization with the core has ended, and the first
       block sent is one that the core wrote after that.

After a core reset the first block and the first fence wait for the media side to
acknowledge the core-reset request. The request and the acknowledge are the levels
of a four-phase handshake, and each passes a two-flop synchronizer. The core
raises the request at edge 3 after rst_core_n falls, or, if the acknowledge of an
earlier request is still high then, once that acknowledge has fallen. Number the
clk_media edges from the first one at which the media side acts on the request,
the edge after the request has passed its synchronizer, as edge 0. With the media
link running, the media side raises the acknowledge at edge 11 when it is sending
no block and the FIFO holds no unsent block. Each unsent block that it skips adds
one cycle, and a block that it is still sending adds up to five, so the
acknowledge rises at edge 11 to 23.

The phase between clk_core and clk_media moves only edge 0. The acknowledge falls
at the first clk_media edge at which the media side sees the request low. The
restart bench (``make bench-restart``) measured edge 11 at clk_core periods of
1.111 and 1.0526 ns (run mut-5), with the media side idle at every reset. No bench
measures the longer answers, which follow from the design of the media side.

What each reset does to the block, alone and together, is given in
"Corncockle-WCB write combiner" (section Resets). Seen at the ports:

* A core reset drops every write line in the block and answers no snoop or fence
  in flight. The media side finishes the block that it is sending, sends none of
  the other blocks then in the FIFO, and takes no credit for them.
* A register reset returns the registers to their reset values. The other ports
  are unaffected, and an event that occurs during the reset is not recorded.
* A media reset cuts the block in progress, drops every block in the FIFO and any
  read-out in progress when its request reaches the core, sets
  ERR_STATUS.MEDIA_RESET, and makes the pending fence, or else the next one when
  lines were lost, complete with host_fence_error. Blocks that were still
  gathering are sent later as usual. The directory starts no read-out from the
  request until the resynchronization has ended and every dropped read-out's
  entry is released.
