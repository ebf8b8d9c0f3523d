mut-4: planted faults in the ECO's new logic
=============================================

None of the 30 and 20 mutants that sign-off drew on the patched RTL (so-5,
so-7) fell in the logic that revision 2 adds, so the bars say nothing about
it. ``make eco-faults`` therefore plants sixteen faults there, one at a time,
each in a copy of the patched RTL (``tests/cases/eco_faults/``, written by
``scripts/eco_faults.py``), builds the patched bench on the copy and runs all
13 runs of ``make eco-bench`` once from the first start state. A fault counts
as caught when a run fails; with no fault, ``make eco-bench`` first ran all 65
runs and start states and every one passed.

The run was ``make eco-faults THREADS=4`` on commit 9a3ff3b, on the ECO of
the main build folder (its patched sources are those of eco-2). It took 14
minutes (16 Verilator builds of about 50 s at -O0) and ended::

  eco-faults: PASS (16 of 16 faults caught)

``make eco-faults-negative`` then planted the change that no output shows
(the two operands of the hold flop's AND swapped) and took 72 s::

  eco_fault_negative: SURVIVED (every run passed)
  eco-faults-negative: PASS (the fault that changes no output was reported as a survivor)

A fault file that is missing or does not apply was also tried by hand and
gave ``ERROR (no fault file ...)`` and ``ERROR (the fault does not apply)``.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first failing check of the fence error test, or of the first run
   * - 01 hold_without_error: a fence without error raises the event
     - snoop, fence_flush, age, stride, regs, errors, reset_cfg, reset_media,
       fence_error
     - snoop: register 014 reads 00000030, expected 00000010
   * - 02 event_one_cycle: the event lasts one clk_core cycle
     - errors, reset_media, fence_error
     - media reset with lines lost before the fence: FENCE_ERROR not set at
       core edge 3735, where it is due
   * - 03 event_late_cycle_only: the event lasts only its second cycle
     - errors, fence_error
     - media reset with the fence pending, after a W1C taken at the setting
       edge: FENCE_ERROR reads 0, expected 1
   * - 04 hold_reset_high: the hold flop resets to 1
     - reset_core, fence_error
     - core reset from edge 2 after a failed fence's done pulse: FENCE_ERROR
       reads 1, expected 0
   * - 05 event_reset_high: the event flop resets to 1
     - reset_core, fence_error
     - tag parity error with the fence pending, before the bit: cfg_irq is not
       0
   * - 06 set_bits_swapped: FENCE_ERROR and FLUSH_DONE exchanged
     - all 13
     - workload: register 014 reads 00000020, expected 00000010
   * - 07 clear_without_bit5: a W1C of bit 5 does not clear it
     - reset_media, fence_error
     - media reset with the fence pending, after W1C: FENCE_ERROR reads 1,
       expected 0
   * - 08 same_edge_event_lost: an event at the edge of a clearing write is lost
     - fence_error
     - after a W1C taken at the setting edge: FENCE_ERROR reads 0, expected 1
   * - 09 core_reset_clears_bit5: a core reset alone clears the bit
     - errors, fence_error
     - resets with the bit set, after a core reset: FENCE_ERROR reads 0,
       expected 1
   * - 10 cfg_reset_keeps_bit5: a cfg reset leaves the bit
     - regs, fence_error
     - register 014 reads 00000022, expected 00000000
   * - 11 enable_without_bit5: IRQ_ENABLE bit 5 cannot be set
     - regs, fence_error
     - with the bit: cfg_irq is not 1
   * - 12 irq_without_bit5: the bit never raises cfg_irq
     - fence_error
     - with the bit: cfg_irq is not 1
   * - 13 irq_ignores_enable5: the bit raises cfg_irq with its enable clear
     - fence_error
     - IRQ_ENABLE bit 5 clear: cfg_irq is not 0
   * - 14 status_read_without_bit5: ERR_STATUS reads bit 5 as 0
     - errors, reset_media, fence_error
     - after a W1C taken at the setting edge: FENCE_ERROR reads 0, expected 1
   * - 15 enable_read_without_bit5: IRQ_ENABLE reads bit 5 as 0
     - regs
     - regs: register 018 reads 0000000d, expected 0000002d
   * - 16 revision_1_id: ID reads 0x5743_4201
     - all 13
     - register 000 reads 57434201, expected 57434202

Faults 08, 12 and 13 are caught by the fence error test alone, and fault 15
by the register test alone: those rules have one test each. The faults are
chosen by hand from the patch's own lines; they are not a random draw, so the
table shows that each rule of the change has a test that fails without it,
not a share that a draw would give. ``make eco-faults`` is not part of
``make signoff`` or CI, because its builds take about 15 minutes.
