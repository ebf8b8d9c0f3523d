mut-2: mutants after the sharper tests
======================================

``signoff run signoff/wcb.toml --only bench,mutants -j 4`` ran on the bench
with tests for the nine survivors of mut-1 (the second beat's id, the media
beat fields between beats, FLUSH_BUSY at the write response, the FIFO level
with credits held, the late tag bypass for (A,0), (B,0), (A,0), the age window
of each set, and an AXI write whose data comes after its address).

.. list-table::
   :header-rows: 1

   * - run
     - all mutants
     - control mutants
     - survivors
   * - mut-1
     - 26 of 30 (86.7%)
     - 15 of 20 (75.0%)
     - 9
   * - mut-2
     - 29 of 30 (96.7%)
     - 16 of 20 (80.0%)
     - 5

Both bars pass. The survivors still need sharper tests, and the design is
left as it is:

- ``wcb_egress_core.sv`` line 228, bit 3 of the reserved slot count stuck at
  0. No test yet holds all eight FIFO slots reserved while a ninth eviction
  waits.
- ``wcb_snoop.sv`` line 154, ``tail_passed`` stuck at 0.
- ``wcb_regs.sv`` line 217, ``flush_requested_q`` stuck at 0.
- ``wcb_directory.sv`` line 260, bit 1 of the yield count inverted on its
  clear.
- ``wcb_age_scan.sv`` line 229, ``fence_complete_q`` held in reset.

The mutant set is drawn by the sign-off command from the RTL, so a change to
the RTL draws a new set.
