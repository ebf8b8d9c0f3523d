mut-3: core reset tests and crossing checks
============================================

``signoff run signoff/wcb.toml --only bench,mutants,coverage -j 4 --out build/h-ver/so``
ran on the RTL frozen at e99eb62 with assertion code added to two modules and
the new core reset trials in the bench. It took 4.5 minutes and ended::

  PASS  bench        17 of 17 items passed, 167 s
  PASS  coverage     3 of 3 items passed, 169 s
  PASS  mutants      2 of 2 items passed, 268 s
  SIGNOFF PARTIAL wcb (not signed off): 3 passed

The draw is the same 30 and 20 mutants as in so-3. Mutant 28 is now caught,
by ``test=reset_core``, and mutant 2 still survives.

.. list-table::
   :header-rows: 1

   * - run
     - all mutants
     - control mutants
     - lines
     - branches
     - survivors
   * - so-3
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 99.487% (1358 of 1365)
     - 97.868% (505 of 516)
     - 2 and 28
   * - mut-3
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 99.711% (1378 of 1382)
     - 98.269% (511 of 520)
     - 2

The twelve runs took 0.7 s together in ``make bench``, and the runs of
``make bench-seeds`` (seeds 4, 5 and 9) another 2 s.

What changed
------------

The core reset run gained three phases:

- A reset while the media side sends the one block that four returned
  credits allow, with five more blocks waiting in the FIFO. Exactly that block
  must finish, no other block may start, and eight full blocks afterwards must
  all start on MEDIA_CREDITS, which shows that the skipped blocks used none.
- A second reset of two cycles, 0 to 23 cycles after a first one, with a
  block on the media port at every other first reset. Five of these second
  resets end while the acknowledge of the first request is still high at the
  core, and one ends as it falls.
- Resets of 30 to 51 cycles, long enough for the acknowledge to arrive inside
  them.

Each reset has a write, a snoop and a fence waiting from inside it. They must
be taken at edge 4, the block written there must reach the media port, and a
fence after it must complete with every credit home.

``wcb_egress_core`` checks that the reserved slot count stays at 2 or less
and its sum with a new start at 3 or less, that P stands still for three
cycles before the fence request rises and until the cycle after it falls
(core reset included), and that the header of a published slot never changes.
``wcb_bank_sched`` starts its schedule check only after its reset has reached
it. The flags that arm these checks feed nothing else, and synthesis of the
changed RTL gave the same netlist as that of e99eb62.

Mutant 28, caught
-----------------

In the reset branch the state is ``{1'b0, ~restart_ack_sync}`` after
synthesis, and the mutant inverts its low bit. A reset whose last edge sees
the acknowledge high then leaves the core in RESTART_REQUEST with its request
low. If the acknowledge falls at that edge, the core waits for an answer to a
request that it never raised. At the ports, the write and the fence taken at
edge 4 are accepted, but no block leaves and no fence completes again. The
second reset 12 cycles after the first ends this way::

  CHECK FAILED: fence after two core resets: fence not accepted after 2000 cycles
  CHECK FAILED: block written at edge 4 after two core resets: block a5b1274c2db not sent within 2000 cycles

The same change, put by hand into a copy of the RTL, fails the run at the
same place, and the copy without it passes.

Mutant 2, survivor
------------------

The mutant holds bit 3 of ``reserved + evict_start`` at 0. That bit is never 1
in the whole design. The directory's D0 grant of a read-out is
``evict_start``. The read-out reaches D1 at the next edge and D2 at the one
after, because the pipeline squashes only writes, and in D2 it raises exactly
one of ``evict_info_valid`` and ``evict_cancel`` (the latter in the fatal
state). Both units take the same synchronous core reset, which clears
``reserved`` and the D1 and D2 valid flags at one edge. So ``reserved`` always
equals the number of read-outs in D1 and D2, at most 2, and the sum with a new
start is at most 3. From a start of zeros the count and both flags are 0, so
this holds from the first cycle as well. The sign-off command could not prove this because it cuts
the directory out and treats ``evict_start`` and ``evict_info_valid`` as free
inputs, under which the count can reach 8. The assertions
``reserved_within_two`` and ``reserved_sum_within_three`` hold in every run,
and both fired on a copy of the RTL whose count never falls. No port test can
catch this mutant, and it stays listed as a survivor.

Reset checks and random starts
------------------------------

Built from a random start state, the bench failed with
``+verilator+seed+4 +verilator+rand+reset+2``::

  [1.000 ns] %Error: wcb_bank_sched.sv:714: Assertion failed in wcb_tb.dut.u_bank_sched...

The mouth registers held random valid bits before reset reached them. The
check now waits for the first reset edge, and seed 4 passes in
``make bench-seeds``. ``make bench-schedule-fault`` applies
``tests/cases/schedule_fault.patch`` to a copy of the RTL, which lets an
eviction beat take the head write's macro. The check fired in 6 of the 12
runs, and the target passed.

Seed 14 then tripped the directory's D1 check at 1 ns
(``wcb_directory.sv:809``) in the same way. That check now waits for the first
reset edge too, and with it every run passed from seeds 1 to 40
(``make bench-seeds BENCH_SEEDS="$(seq -s ' ' 1 40)"``, 480 runs). Seed 14
joins the seeds that ``make bench`` runs. The whole sign-off run of this
commit repeats the bench, mutants and coverage with that change.

Each new check fired once on a planted fault in a copy of the RTL: a core
reset that clears the header masks (``header_held``, in ``test=reset_core``),
a fence request after one quiet cycle instead of four
(``fence_point_settled``), P cleared by a core reset while its request is kept
(``fence_point_held``), and a reserved count that never falls. The new bench
checks failed on a bench that returned eight credits instead of four and on
one that lost a credit before the eight full blocks.

Not checked
-----------

- The header check treats the core's view of the read pointer as the end of
  the published slots. After a media resynchronization during a core reset
  that view is stale, and the argument that no header is written before it is
  taken again rests on reading the RTL.
- The four-state simulator ran ``test=fence_flush`` with the new checks (it
  passes, and fires on the early fence request fault), not the other runs.
