=============
Design review
=============

The plan of the write combiner was reviewed against the specification's
requirements before design work began, by working concrete cases through it. A
second review of the plan covered resets, fences and errors. Each row gives the
failing case, its severity, the fix now in the design or the reason for none, and
the testbench run or flow run that covers it. The testbench's twelve runs all
pass on the current RTL at seed 1, in Verilator and in the four-state simulator,
and a run marked "passes" is one of them. A case marked planned is not yet in any
run.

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
     - +test=ordering (passes), pipeline model
   * - R2
     - A snoop that hit an ISSUED entry is delayed by an eviction on its quadrant.
       The entry is released and reused, so the snoop returns another block's data
       with hit set, or a torn line.
     - high
     - Snoop hit beats go first on consecutive cycles, and an entry is not
       released while a snoop that hit it has beats left.
     - +test=snoop (passes), pipeline model
   * - R3
     - Blocks at a stride of four all map to one quadrant and a quarter of the
       sets, so one read port serves both eviction and snoops and one of them
       starves.
     - high
     - XOR fold of the whole block address for the set index, and separate snoop
       and eviction read paths per quadrant.
     - +test=stride (passes, strides 1, 4 and 64 with snoops at 2.000 cycles
       per line), +test=workload (passes)
   * - R4
     - A miss on a set of four partial blocks queues a new victim at every replay
       and sends all four blocks to the media.
     - medium
     - The write records its victim, and a replay queues another only when no way
       of the set is queued, EVICTING or ISSUED.
     - +test=conflict (passes)
   * - R5
     - The age sweep starts a read-out in the cycle in which a write merges a
       line into the same block, and the read-out takes the mask without that line.
     - high
     - The start of a read-out is a directory request that takes the mask in its
       own D2, ordered against merges by the bypass.
     - +test=age (passes), pipeline model
   * - R6
     - A fence compares a wrapped 4-bit block count after 16 streamed blocks and
       completes while blocks are still in the FIFO.
     - high
     - The core sends P under a four-phase request, and the media side
       acknowledges once its read pointer has reached P with every credit home.
     - +test=fence_flush (passes), message model
   * - R7
     - A core reset clears the FIFO write pointer while the media side sends. The
       core then sees blocks outstanding that were never written, and the pointer
       jumps in a live synchronizer.
     - high
     - A core reset keeps the FIFO pointers and clears the release map, and the
       media side finishes its block and skips the unsent ones (refined by S2).
     - +test=reset_core (passes, three core resets in mid-egress), message
       model
   * - R8
     - A media reset clears its counts before the core knows. A pending fence
       completes without error, and the media side resends old FIFO slots.
     - high
     - The media side leaves reset with a resynchronization request. The core
       drops the FIFO's blocks, fails the fence and answers, and the media side
       then takes the write pointer as its read pointer.
     - +test=reset_media (passes), message model
   * - R9
     - A credit for a line sent before a media reset arrives after it, and the
       counter exceeds MEDIA_CREDITS. Below 4 credits a full block never starts.
     - medium
     - The counter is capped at MEDIA_CREDITS (at least 4), and an extra credit
       sets CREDIT_OVERFLOW and is dropped.
     - +test=errors (passes), elaboration check
   * - R10
     - The fence sweep has not reached the last set when the sequencer runs out of
       marked entries, so P is recorded with an older block still gathering. Flush
       has the same fault.
     - high
     - P is recorded, and flush completes, only after the sweep has visited every
       set and no marked entry is left.
     - +test=fence_flush (passes)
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
     - +test=stride (passes)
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
     - floorplan of placement runs pnr-1 and pnr-2 (array flush with the east,
       north and south edges), and ``scripts/check_floorplan.py`` in CI
   * - R16
     - With the tick divider and the crossing synchronizers behind gates, an idle
       partial block never ages out and a fence with an idle egress never sees its
       acknowledge.
     - medium
     - The tick divider, the tick count and every crossing synchronizer are on the
       ungated trunk.
     - +test=age (passes), +test=fence_flush (passes)
   * - S1
     - The media side resets while no fence is pending, and the core drops the
       FIFO's blocks. A later fence finds nothing older left and completes without
       error, although those writes were lost.
     - high
     - Fixed. A loss flag, set at a resynchronization when blocks were published
       since the last fence or core reset or a read-out was in progress, makes
       the next fence complete with host_fence_error. A pending fence fails at
       once. A core reset clears the flag, because it drops the directory's data
       anyway.
     - +test=reset_media (passes), message model
   * - S2
     - A core reset clears the mask of an unsent header in the cycle in which the
       media side samples it, so a block starts with credits taken for lines that
       are no longer sent.
     - high
     - Fixed. A published header never changes. After a core reset the core
       passes its write pointer to the media side by a four-phase handshake, the
       media side finishes its block and skips the unsent ones without credits,
       and the core writes no block until acknowledged.
     - +test=reset_core (passes, three core resets in mid-egress), message
       model
   * - S3
     - A media reset sets its read pointer to zero, and the core's synchronizer
       sees the Gray count jump by several bits, so it can release entries of
       blocks that were never sent.
     - high
     - Fixed. The read pointer is held through a media reset and loaded from the
       synchronized write pointer only after the core's answer. The request falls
       once the value has settled, and the core ignores the pointer until then.
     - +test=reset_media (passes), message model
   * - S4
     - A stream of snoop hits to one quadrant takes its macros every cycle ahead of
       evictions and writes, so egress and writes wait without bound.
     - medium
     - Fixed. When an eviction beat, a bank write or a release has waited 16
       cycles, new snoops are held in D0 until it has been served.
     - +test=snoop (passes), pipeline model
   * - S5
     - A tag read with a parity error has no defined outcome, so a lookup can miss
       a valid block, allocate a second entry for it, and send or return wrong
       data.
     - medium
     - Fixed. A parity error in a way that is not INVALID is fatal, with no
       further responses or blocks, readies low, and a pending fence failed,
       until a core reset.
     - +test=errors (passes)
   * - F1
     - A stream at a power-of-two stride reaches only 16 of the 32 sets, because
       with plain 2-bit and 3-bit groups both halves of the fold carry the parity
       of the whole address, so only sets of even parity occur.
     - medium
     - Fixed. fold[4] also takes every fourth block address bit. With 24 sets,
       96 consecutive blocks at any power-of-two stride reach every set.
     - +test=conflict (passes, every set reached and the full directory of
       96 entries filled), +test=stride (passes)
   * - F2
     - A stream of full-rate writes with a snoop every 5 cycles took 2.09 to 2.15
       cycles per line (+test=stride, seed 1, before the fix). A snoop that reserved a data macro ahead of a write
       cost that write a bank cycle, which is never made up at the host rate.
     - medium
     - Fixed. A snoop reserves its macro only when it wins D0 and waits there up
       to 8 cycles while a write in D1, D2 or the write queue uses the macro.
       The ingress buffer frees a slot in the cycle its done arrives. A snoop
       that a younger write to its line passes while it waits answers miss.
     - +test=stride (passes, 2.000 cycles per line at strides 1, 4 and 64)

Protocol model check
====================

Two Murphi models check the protocol at the smallest size at which requests
collide. The message model covers the core and media sides of the egress (blocks,
pointers, credits, fences, and the core and media resets) and treats a message that
a state does not expect as an error. The pipeline model covers the directory
pipeline cycle by cycle for one set, with its tables and only the stalls and
bypasses that the design states. Both check ownership, data, order and deadlock,
and ``make model`` runs them outside CI with every fix set, without an error. Each
fix was also run once switched off, and every one of those runs failed.
"Protocol models" gives the sizes, state counts and what each run leaves out.

.. list-table::
   :header-rows: 1
   :widths: 14 16 36 18 16

   * - finding
     - model, run
     - case
     - fix
     - test
   * - (a) loss flag (S1)
     - message, media
     - A media reset drops blocks with no fence pending, and a later fence
       completes without error.
     - loss flag
     - +test=reset_media (passes)
   * - (b) headers kept (S2)
     - message, core
     - A core reset clears a published header's mask while the media side
       samples it.
     - headers never change, skip by handshake
     - +test=reset_core (passes)
   * - (c) read pointer held (S3)
     - message, media
     - A media reset sets the read pointer back and the core samples it before
       the resynchronization request arrives.
     - read pointer held through a media reset
     - +test=reset_media (passes)
   * - (e) fence not withdrawn
     - message, core and media
     - A core reset drops a raised fence request, and the next fence records P
       while the media side still sees the old request. A media reset clearing
       the acknowledge does the same. Without also stopping block writes under
       the kept request, the fence port stays busy.
     - keep the request and P until acknowledged, start no read-out and hold a
       new fence until it ends
     - +test=reset_core (passes), +test=reset_media (passes, media reset with
       a fence pending)
   * - (f) read-out dropped
     - message, media (liveness)
     - A read-out is in progress when the resynchronization request arrives. The
       core would answer only without one, and the read-out cannot publish while
       the request is high, so the egress deadlocks.
     - answer 7 cycles after the request arrives, drop the read-out and count
       it as lost
     - +test=reset_media (passes, three media resets during a stream of
       read-outs; the run does not check that a read-out was in flight at the
       request)
   * - late tag bypass
     - pipeline, ownership
     - Writes to (A,0), (B,0), (A,0) on consecutive cycles. The third compares
       before the first's tag is in the macro and misses A.
     - compare against D2 and one stage later
     - +test=ordering (planned)
   * - squash of younger writes (R1)
     - pipeline, ownership
     - A younger write to a line allocates after the release, and the older
       write's replay merges over it.
     - squash and replay in acceptance order
     - +test=ordering (passes)
   * - one victim (R4)
     - pipeline, ownership
     - A waiting write queues a second victim on its replay.
     - record the victim
     - +test=conflict (passes)
   * - mask in D2 (R5)
     - pipeline, ownership
     - A read-out that takes its mask in D0 leaves out a line merged in D2.
     - mask taken in the read-out's D2
     - +test=age (passes)
   * - release hold (R2)
     - pipeline, snoops
     - An entry is released while a third snoop waits, a write reuses the way,
       and the snoop returns another block's line.
     - hold the release while a snoop may still read the entry
     - +test=snoop (passes)
   * - torn snoop
     - pipeline, snoops
     - A snoop waits behind another, and a younger write to its line stores
       beat 0, so the snoop reads beat 0 new and beat 1 old.
     - the snoop answers miss while the write has stored one beat
     - +test=ordering (passes, two snoops back to back, write right after)
   * - snoop hold (d) (S4)
     - pipeline, starvation and stream
     - A stream of snoop hits keeps one macro, so a write's second beat or an
       eviction beat waits without bound.
     - hold new snoops after a 16-cycle wait
     - +test=snoop (passes)

Review of the 128-entry derivative
==================================

Release 2.0 is the design at 128 entries (32 sets of four ways, with every row of
the tag and data macros in use) and the function of revision 2. Its plan was
reviewed in the same way, against the requirements, the released design and the
run records of releases 1.0 and 1.1, and every finding below is fixed. Runs are
named as in runs/, and a cover marked not yet run has no run on record.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Moving quadrant 1's gate to a tap between its two groups of sinks does
       not shorten its tree. With the gates at the mean x of their sinks (ct-1)
       every quadrant got later, because the read registers spread from x = 111
       to 271 um and need four levels under the gate. With that spread, and the
       age scanner's gate growing from about 1,190 to 1,560 sinks, insertion
       reaches about 348 ps against the 330 ps that the clock margin needs.
     - medium
     - Every register behind a quadrant's gate (1,024 per quadrant, 512 of
       them the snoop and eviction read registers) and the logic that starts
       and ends in the quadrant (2,560 cells) are held in the quadrant's channel
       during global placement and then released (``flow/place.tcl``). The
       cycle after the read registers carries the distance to the global read
       mux, and the scanner's larger tree is budgeted.
     - pnr-16 on the router's extraction: quadrants 0 to 3 at 301.2, 290.5,
       287.3 and 307.1 ps at SS, age_scan 285.1 ps (1,557 sinks), clk_core
       skew 35.9 ps at SS and 34.6 ps at FF, 59.8% gated. pnr-15, the same flow
       without the regions: quadrant 1 at 351.1 ps, skew 46.3 ps. so-12, on the
       sign-off's parasitics: every region at 319.6 ps or less at SS, clk_core
       skew 52.4 ps at SS (doc/region_table.rst).
   * - D2
     - Once revision 2 is part of the main sources, ``make eco`` applies its
       patch to sources that already hold it and stops. signoff/wcb.toml runs
       the RTL of 1.0 against the locked revision-2 testbench (ID 0x5743_4202,
       ERR_STATUS bit 5), so release 1.0 fails, or passes only on a bench that
       is not the locked one.
     - medium
     - The whole input set of 1.0 is taken from the commit of release 1.1
       (28e8174), whose RTL, model, bench, design description, macros,
       constraints, layout and synthesis scripts equal those of a6a3520. It is
       checked out as a clone in build/r1/tree and built there by its own make
       files. signoff/wcb.toml reads that tree's design description and bench,
       and ``make r1-eco`` applies the patch of 1.1 to the sources of 1.0.
     - pnr-14, a clean clone of 28e8174: the final DEF of 1.0 has the SHA-256
       recorded in runs/releases.sha256, which ``make r1-layout-check`` compares.
       so-10, 1.0 signed off from the main checkout: SIGNOFF PASS, 29 checks.
       so-11, 1.1 signed off: SIGNOFF PASS, 30 checks, and its DEF is eco-2's
       but for the path in its first line (r1-1). so-12, 2.0 signed off with
       wcb_128: SIGNOFF PASS, 28 checks. Not yet run: ``make signoff-1x`` and
       the sign-off of 2.0 from a fresh clone with the release bars.
   * - D3
     - With 32 sets, an entry allocated in the last set just after a tick is
       queued about LIMIT x PRESCALE + 35 cycles after its allocation, later than
       the +32 that the interface gave. At the smallest prescale (32) a sweep
       pass lasts longer than a tick, so age passes run back to back, and a
       fence accepted during one waits for its end, later than the interface
       allowed.
     - medium
     - The interface states the exact age window and the fence and flush delay
       for each size ("Corncockle-WCB interface", sections AGE_PRESCALE (0x00C)
       and Fence port). The reason why no stamp wraps unseen is given in
       "Corncockle-WCB write combiner", section Eviction and egress.
     - +test=age_last_set (an entry of the last set at every phase of the tick
       and the sweep, against the window) and +test=fence_in_age_pass (fences
       during age passes, against the delay) of tests/age_bound_tb.sv, run by
       ``make bench-age``, which passed in CI (ci-10) and in so-12: latest 64
       and earliest 2 cycles at LIMIT 1 and PRESCALE 32 in set 31, fence delay
       -1 to 31 cycles.
   * - D4
     - The plan grew each side of the outline by 1.5 to 3%, an area growth
       applied to lengths, which would leave about 51% utilization. It expected
       the host input path to shorten, although the dropped set reduction only
       changed set bit 3 and the worst path ends at bit 2. It also listed the
       release map as growing, but it holds 8 slots of 7-bit entry numbers at
       either size.
     - medium
     - The outline grows by one 2.16 um step each way, derived at the first
       synthesis of 2.0 (core 304.56 x 203.04 um, 53.5% at the floorplan). Host
       inputs are expected to stay the worst setup path, and the release map and
       the egress ready path are unchanged.
     - floorplan of the first 2.0 synthesis (47,230 cells, 6,822.3 um2 of
       cells), with the bank array flush with the east, north and south edges
       (pnr-16), and ``scripts/check_floorplan.py`` in CI. ``make margins`` in
       so-12: the host inputs stay the worst setup path, host_wr_addr[40] to
       u_ingress.slot_set at +84.1 ps at SS.
   * - G1
     - The periods sit in the functional constraints that synthesis, layout,
       margins and the sign-off modes of 2.0, 1.1 and 1.0 read, and a grade in
       the same build folder could sign off 2.0's netlist, or 2.0 the grade's
       DEF. No target compared 2.0's DEF.
     - high
     - The grade has its own functional constraints
       (``constraints/func_950.sdc``), design description, sign-off
       configuration with its own mode entries (``signoff/wcb_950.toml``), and
       build folder (``build/g950``). The files that 2.0 and 1.x read keep
       their content. 2.0's full DEF SHA-256 is in ``runs/releases.sha256``.
     - ``make r2-def-check`` in CI: the rebuilt DEF was the release's byte for
       byte (pnr-21), and failed on a changed copy (``make
       r2-def-check-negative``). Not yet run: the release run of 2.1 with 2.0
       signed off from the same clone.
   * - G2
     - Sign-off adds the period of the design description's first clock to
       every bench run, so the grade's bench, gate simulation, mutants,
       coverage and power would run at 900 MHz.
     - high
     - The grade's design description ``designs/wcb_950.json`` gives 1.0526,
       2.1052 and 1.0 ns. It is written with the grade's shared sign-off
       settings by ``scripts/grade_inputs.py`` from 2.0's files, and ``make
       grade-inputs-check`` compares them.
     - so-19: the bench group's clock items read "the runs applied 1.053 ns"
       and "2.106 ns", and the power check's workload ran clk_core at 1.053
       ns. The own benches' logs open with "clk_core 1.053 ns".
   * - G3
     - A change that only the grade needs, made in the main RTL, changes 2.0's
       netlist while the ID stays.
     - medium
     - The main RTL stays 2.0's. A change for the grade alone would be a patch
       on a copy for the grade's build, with its own review row. None was
       needed: every class of path closed by sizing and buffering (runs
       gl-1).
     - ``make r2-def-check``; the grade's netlists proved equal to the RTL in
       sign-off's equiv and rtl checks (so-19), and in CI's two steps (ci-12).
   * - G4
     - The floorplan derived the core from the synthesized area, and a 0.4%
       smaller synthesis would move the outline by a step, with the macros and
       pins. Nothing compared pins.
     - high
     - The outline, SRAM places and orientations, and pins are read from 2.0's
       final DEF into ``flow/fixed_floorplan_2.0.tcl`` by
       ``scripts/fixed_floorplan.py``, and the power grid script is 2.0's.
       ``make outline-check`` compares the grade's abstract and SRAM
       placement with 2.0's.
     - ``make outline-check`` in CI and in so-19: 1,091 pins with 1,145
       shapes and 24 SRAMs equal; ``make outline-check-negative`` refused a
       pin moved by one M4 track. Starting utilization 53.5% against 54%.

Review of the spare-cell plan (release 2.2)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The scan stitch takes every scan flop and walks its clock to a port. A
       spare flop on a tie cell stops it, and the clock report asks the tie
       cell for an input that it lacks.
     - high
     - Every spare has the prefix ``spare_``. The stitch and the floorplan and
       scan check leave spares out of the chains by name, and the clock
       report, region table and gated share read spare flops as sinks of their
       region's clock.
     - pnr-28: 16 chains of 11,755 flops; the scan shift simulation of every
       chain passed on so-26's layout once the netlist simulation kept spares
       apart (69be44a); the region table of so-26 counts 11,919 sinks; the
       spare check's chains item.
   * - S2
     - The quadrant regions are in force when the placer legalizes, and
       islands inserted before legalization land on region sites where the
       detailed placer refuses them.
     - high
     - The islands are inserted on free sites after the regions are released
       and the placement is legal, and are fixed after detailed placement.
     - the placement log of pnr-28 (0 cells moved by legalization) and the
       spare check's fixed item on the placed DEF in CI.
   * - S3
     - A flop whose clock pin is tied is an unclocked register for the
       constraint check, so the early check and the whole run fail on every
       spare flop.
     - high
     - Each spare flop's clock joins its region's clock before the tree is
       built, and its data, scan input and scan enable are tied low.
     - ``make spare-ci-early`` (SIGNOFF PARTIAL with lock, sdc, constrained,
       exceptions and taps passed) and so-26's constrained check (19 of 19).
   * - S4
     - The layout equivalence pairs registers one to one and refuses the
       spare flops that the synthesized netlist lacks.
     - high
     - The proof is told which registers are spares. Its own way of letting
       off unread registers asks for a reset on every register, which most
       data registers here lack, so the spare instances are taken out of the
       proof's copy by name, and the spare check holds that list to exactly the
       islands.
     - ``make spare-ci-equiv`` in CI and the proof of the routed netlist after
       so-26: EQUIVALENT, every register paired, 132 spare flops let off; the
       spare check's proof item.
   * - S5
     - A 30 um grid leaves sites 31 to 45 um from an island and none in the
       tag channel, and a grid that covers exactly 30 um leaves no room for
       the island's width.
     - medium
     - A coverage pass to 27 um (25.8 um on its sample points), seeded in the
       tag channel and beside every FIFO; the check's failing case removes
       the tag channel's islands.
     - the spare check's coverage item on pnr-28 (every site within 25.86 um)
       and ``make spare-spare-check-negative`` (35,312 sites beyond 27 um
       without the tag channel's two islands).

