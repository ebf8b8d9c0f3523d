RTL freeze
==========

The RTL is frozen at commit e99eb62, the last commit that changes ``rtl/``.
The changes that the first whole sign-off pass asked for went in before it:

- 9c4e603 narrowed two egress slot counts whose unread top bit left the
  equivalence check without a verdict (ci-3).
- 4b15a20 made the core-reset handshakes depend only on known synchronized
  levels, after the four-state reset simulation of the layout netlist found
  host_fence_done and media_eg_valid unknown after reset.
- e99eb62 made a FLUSH that meets a core reset drop cleanly, after the bench
  found FLUSH_BUSY stuck at 1.

At the freeze, synthesis gives 44,192 cells, 11,191 of them flops, and
6,427.7 um2 of cell area (run pnr-4). 54% starting utilization in a 3:2
rectangle then gives a core of 302.40 x 200.88 um (60,746.1 um2) and a die of
306.72 x 205.20 um (62,938.9 um2), as the specification derives under
Floorplan, Frozen outline. The layout holds this outline from now on.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Known weaknesses at the freeze, not changed:

- The schedule assertion in ``wcb_bank_sched`` runs on the falling edge
  whenever the synchronized reset is low. From a random start, the first
  falling edge can come before the reset has reached the logic, and some
  Verilator seeds (``+verilator+seed+4``) trip it at 1 ns. The bench with its
  fixed seed and the sign-off runs so far have not tripped it.
- Two mutants survive: bit 3 of the reserved slot sum in ``wcb_egress_core``,
  which never exceeds 3, so no port shows it; and the inverted restart state in
  core reset, for which no test yet shows an outcome at the ports.

Since the freeze
----------------

Commit 9e86497 changed assertion code only, for a failing test: the bench
from random start states (``+verilator+seed+4`` and ``+verilator+seed+14``)
fired the schedule check of ``wcb_bank_sched`` and the D1 check of
``wcb_directory`` before reset had reached the logic. Both checks now wait for
their first reset edge, and ``wcb_egress_core`` gained checks on the reserved
slots, the fence count and published headers. Synthesis gives the same netlist
as at the freeze, and the bench, mutants, coverage and both equivalence checks
passed again in so-4. Mutant 28 is now caught, and mutant 2 is argued in
``mut-3.rst``.

Release 2.0
-----------

The RTL of release 2.0 is frozen at commit 2716fe9, which folded revision 2
into ``rtl/`` and set ENTRIES to 128 in ``wcb_pkg``. No later commit changes
``rtl/``. At the freeze, synthesis gives 47,230 cells, 11,755 of them flops,
and 6,822.3 um2 of cell area (run pnr-16). 54% starting utilization in a 3:2
rectangle gives a core of 304.56 x 203.04 um and a die of 308.88 x 207.36 um
(64,049.4 um2), one 2.16 um step larger each way than release 1.0.
``signoff/wcb_128.toml`` holds this outline as a goal on the die area, and the
layout keeps it from now on.

Known weaknesses at the freeze, not changed:

- Mutant 2 of the 1.0 draw (bit 3 of the reserved slot sum) survives as
  before, argued in ``mut-3.rst``.
- Two control mutants of the 2.0 draw survive the locked bench (so-12):
  101 keeps one entry EVICTING where it should become ISSUED, which no port
  shows because every reader of the state treats the two alike, and 106
  loses one entry's release to INVALID, which the locked bench never
  notices because it does not fill that set again.
