=============
Design review
=============

The plan of the write combiner was reviewed against the specification's
requirements before design work began, by working concrete cases through it. A
second review of the plan covered resets, fences and errors. Each row gives the
failing case, its severity, the fix now in the design or the reason for none, and
the testbench run or flow run that covers it. A run marked planned is not yet
written, and its row is not covered until it passes.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write to a line waits on an ISSUED entry. A younger write to the same
       line passes it, allocates after the release, and is then overwritten by the
       older write's replay.
     - high
     - Writes are placed in acceptance order, and every younger write in D0 to D2
       is squashed and replayed behind a waiting one.
     - +test=ordering (planned), pipeline model
   * - R2
     - A snoop that hit an ISSUED entry is delayed by an eviction on its quadrant.
       The entry is released and reused, so the snoop returns another block's data
       with hit set, or a torn line.
     - high
     - Snoop hit beats go first on consecutive cycles, and an entry is not
       released while a snoop that hit it has beats left.
     - +test=snoop (planned), pipeline model
   * - R3
     - Blocks at a stride of four all map to one quadrant and a quarter of the
       sets, so one read port serves both eviction and snoops and one of them
       starves.
     - high
     - XOR fold of the whole block address for the set index, and separate snoop
       and eviction read paths per quadrant.
     - +test=stride (planned), +test=workload (planned)
   * - R4
     - A miss on a set of four partial blocks queues a new victim at every replay
       and sends all four blocks to the media.
     - medium
     - The write records its victim, and a replay queues another only when no way
       of the set is queued, EVICTING or ISSUED.
     - +test=conflict (planned)
   * - R5
     - The age sweep starts a read-out in the cycle in which a write merges a
       line into the same block, and the read-out takes the mask without that line.
     - high
     - The start of a read-out is a directory request that takes the mask in its
       own D2, ordered against merges by the bypass.
     - +test=age (planned), pipeline model
   * - R6
     - A fence compares a wrapped 4-bit block count after 16 streamed blocks and
       completes while blocks are still in the FIFO.
     - high
     - The core sends P under a four-phase request, and the media side
       acknowledges once its read pointer has reached P with every credit home.
     - +test=fence_flush (planned), message model
   * - R7
     - A core reset clears the FIFO write pointer while the media side sends. The
       core then sees blocks outstanding that were never written, and the pointer
       jumps in a live synchronizer.
     - high
     - A core reset keeps the FIFO pointers and clears the release map, and the
       media side finishes its block and skips the unsent ones (refined by S2).
     - +test=reset_core (planned), message model
   * - R8
     - A media reset clears its counts before the core knows. A pending fence
       completes without error, and the media side resends old FIFO slots.
     - high
     - The media side leaves reset with a resynchronization request. The core
       drops the FIFO's blocks, fails the fence and answers, and the media side
       then takes the write pointer as its read pointer.
     - +test=reset_media (planned), message model
   * - R9
     - A credit for a line sent before a media reset arrives after it, and the
       counter exceeds MEDIA_CREDITS. Below 4 credits a full block never starts.
     - medium
     - The counter is capped at MEDIA_CREDITS (at least 4), and an extra credit
       sets CREDIT_OVERFLOW and is dropped.
     - +test=reset_media (planned), +test=errors (planned), elaboration check
   * - R10
     - The fence sweep has not reached the last set when the sequencer runs out of
       marked entries, so P is recorded with an older block still gathering. Flush
       has the same fault.
     - high
     - P is recorded, and flush completes, only after the sweep has visited every
       set and no marked entry is left.
     - +test=fence_flush (planned)
   * - R11
     - Trunk and leaf tree together reach 340 to 390 ps at the farthest sinks,
       over 350 ps with the derate.
     - high
     - Trunk on M7 at double width with SLVT or LVT buffers, LVT gate and leaf
       tree, 330 ps nominal and 70 ps skew at SS.
     - clock tree run with the insertion and skew table at both corners (planned)
   * - R12
     - The host rewrites one line at full rate in the quadrant of a block under
       eviction, so the eviction never gets its macro and egress stops.
     - medium
     - An eviction beat that has waited two cycles goes ahead of writes, and the
       write waits in the ingress buffer.
     - +test=conflict (planned)
   * - R13
     - With 24 or 28 sets, a modulo of the 44-bit block address in D0 takes 450 to
       600 ps.
     - medium
     - The index is a fold reduced by 8 or 4, computed at acceptance, and it
       travels with the request.
     - synthesis and placed timing of the index path (planned)
   * - R14
     - The half-cycle path from the way register to the far quadrant's address
       registers is about 285 um with a fanout of 16 macros and misses the 370 ps
       left. Write and egress data have the same fault.
     - high
     - The D1 result is registered per quadrant at its channel mouth, and write
       and egress data pass a rising-edge stage beside their macros.
     - placed timing of every falling-edge path at SS (planned)
   * - R15
     - At 5,000 um2 of cells the core is 295 x 196 um, the 183 um array does not
       fit the east 60%, and the corridor left for about 830 signals is 9 um.
     - medium
     - The array is placed first, flush with the east, north and south edges, and
       buses cross it on M5 to M7.
     - floorplan run and the floorplan check in CI, after trial synthesis
       (planned)
   * - R16
     - With the tick divider and the crossing synchronizers behind gates, an idle
       partial block never ages out and a fence with an idle egress never sees its
       acknowledge.
     - medium
     - The tick divider, the tick count and every crossing synchronizer are on the
       ungated trunk.
     - +test=age (planned), +test=fence_flush (planned)
   * - S1
     - The media side resets while no fence is pending, and the core drops the
       FIFO's blocks. A later fence finds nothing older left and completes without
       error, although those writes were lost.
     - high
     - A loss flag set at every media resynchronization makes the pending fence,
       or else the next one, complete with host_fence_error, and then clears.
     - +test=reset_media (planned), message model
   * - S2
     - A core reset clears the mask of an unsent header in the cycle in which the
       media side samples it, so a block starts with credits taken for lines that
       are no longer sent.
     - high
     - A published header never changes. After a core reset the core passes its
       write pointer to the media side by a four-phase handshake, the media side
       skips the unsent blocks without credits, and the core writes no block
       until acknowledged.
     - +test=reset_core (planned), message model
   * - S3
     - A media reset sets its read pointer to zero, and the core's synchronizer
       sees the Gray count jump by several bits, so it can release entries of
       blocks that were never sent.
     - high
     - The read pointer is held through a media reset and loaded from the
       synchronized write pointer only after the core's answer. The request falls
       once the value has settled, and the core ignores the pointer until then.
     - +test=reset_media (planned), message model
   * - S4
     - A stream of snoop hits to one quadrant takes its macros every cycle ahead of
       evictions and writes, so egress and writes wait without bound.
     - medium
     - When an eviction beat, a bank write or a release has waited 16 cycles, new
       snoops are held in D0 until it has been served.
     - +test=snoop (planned), pipeline model
   * - S5
     - A tag read with a parity error has no defined outcome, so a lookup can miss
       a valid block, allocate a second entry for it, and send or return wrong
       data.
     - medium
     - A parity error in a way that is not INVALID is fatal, with no further
       responses or blocks, readies low, and a pending fence failed, until a core
       reset.
     - +test=errors (planned)


Protocol model check
====================

Two Murphi models in model/ check the protocol before the RTL is written, at the
smallest size at which requests collide. The message model covers the core and
media sides of the egress (blocks, pointers, credits, fences, and the core and
media resets) and treats a message that a state does not expect as an error. The
pipeline model covers the directory pipeline cycle by cycle, with its tables and
only the stalls and bypasses that the design states. Both check ownership, data,
order and deadlock, and ``make model`` runs them outside CI.

.. list-table::
   :header-rows: 1
   :widths: 8 14 38 22 18

   * - id
     - model
     - finding or decision
     - outcome
     - test
   * - M1
     -
     - no finding recorded yet
     -
     -
