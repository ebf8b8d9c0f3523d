so-33: sign-off of the spare-cell grade with the fence loss flag mended
======================================================================

A media reset that failed a pending fence cleared the loss flag in the same
cycle in which the resynchronization loaded it. A block that held a line
accepted after that fence's acceptance, read out under the fence's sweep and
dropped by the reset, was then reported by no fence. The media reset run of
the bench (``+test=reset_media``) has a directed phase for that case, and on
the RTL of 0c4238d it failed at 1.111 ns and 1.0526 ns with::

  CHECK FAILED: fence done with error 0, expected 1
  CHECK FAILED: the fence after the failed one completed without error, though the block written while that fence was pending was dropped

The mend (f01be9e) marks each line whose last beat is accepted while a fence
is pending, follows whether a read-out starts after such a mark, and keeps the
loss flag set at a resynchronization that fails the fence when one did. A
resynchronization with no fence pending now adds to the flag. The bench built
from f01be9e passed all 12 runs at both periods from the default start state
and from seeds 4, 5, 9 and 14 (120 runs), and lint gave the same six warnings
as before.

Because the main sources changed, each of their layouts was built anew, and
the released layouts are now rebuilt from release 2.2's commit.

Runs on this machine, in order:

- pnr-35: ``make spare-route`` on f01be9e. Synthesis gave 47,221 cells
  (11,758 flops, three more than release 2.2) and 6,821.9 um2, so the
  starting utilization stays 53.5%. Placement read clk_core at -37.4 ps with
  ideal clocks (pnr-28: -80.5 ps), the tree and its repair left +24.7 ps, and
  routing +48.9 ps on the router's extraction (pnr-28: +52.5 ps), with no
  router violation. The shift-mode stage added 412 hold buffers (pnr-28:
  247). 58,999 cells, 66 islands.
- pnr-36: ``make g950-route`` (the 950 MHz grade, so-34) and pnr-37, ``make
  route`` (the 900 MHz design) on f01be9e. pnr-37's own pin placement moved
  the register port's pins (cfg_araddr[3] from y = 123.18 to 106.188 um), so
  the 900 MHz design now takes release 2.0's floorplan table, as the grades
  do: pnr-38, ``make route`` on f0f2a98 (so-35). Both abstracts are release
  2.0's (``make outline-check``, ``make r2-outline-check``).
- pnr-39, pnr-40 and pnr-41: releases 2.0, 2.1 and 2.2 rebuilt from a clone
  of 25bda0b under ``build/r22`` (``make r2-def-check r21-def-check
  r22-layout``). All three final DEFs are the releases' byte for byte
  (d08fa432..., 3d2786ff..., 72e31584...).
- ci-15: ``.ci/run`` with an empty HOME in a fresh clone of cb1a8cb with an
  empty build folder: 10 of 10 steps passed, 572 s summed (the sign-off's
  lock, design, bench, mutant and coverage step 398 s).
- so-33: ``make signoff SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-35`` on
  cb1a8cb: **SIGNOFF PASS wcb_spare**, 28 checks, the record rows written to
  ``runs/signoff.csv``, and every own step passed, the hand-off read-back
  included.

After so-33 ended, its report folder ``build/spare/signoff/wcb_spare`` was
emptied by a sign-off of the same configuration that was started by mistake
and stopped within minutes. The lines below come from so-33's console log and
``runs/signoff.csv``. The hand-off, the spare check and the outline check had
already been read from that folder and were not affected.

Sign-off figures
----------------

Lines of the console log::

  PASS  gatesim      24 of 24 items passed, 1619 s
  PASS  slack        36 of 36 items passed, 1115 s
  PASS  drc          3 of 3 items passed, 2310 s
  PASS  mutants      2 of 2 items passed, 2314 s
  SIGNOFF PASS wcb_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  handoff-check: PASS (abstract, model, netlist, constraints and parasitics read back at SS and FF)
  spare-outline-check: the LEF is release 2.1's byte for byte
  signoff: every step of release 2.2 passed

The last line comes from the make file of cb1a8cb, which still named the
configuration after the release. The worst setup path ran from
host_wr_addr[21] to u_ingress.slot_set[2][3], the same class as release 2.2's.

========================================= ===================== =====================
figure                                    release 2.2 (so-26)   mended (so-33)
========================================= ===================== =====================
setup, func SS                            +55.5 ps              +52.9 ps
hold, func FF                             +8.7 ps               +11.0 ps
static IR drop, VDD / VSS                 0.92% / 0.87%         1.01% / 1.25%
power on the workload (TT)                122.4 mW              122.1 mW
placed cells                              59,080                58,999
SLVT share                                3.8%                  3.5%
latest insertion, SS / FF                 313.5 / 212.4 ps      335.2 / 222.6 ps
clk_core skew, SS / FF                    52.9 / 56.8 ps        50.3 / 48.1 ps
with clk_cfg, SS / FF                     52.9 / 63.3 ps        53.4 / 57.7 ps
gated share of clk_core sinks             59.9%                 59.7%
line / branch coverage                    99.7% / 98.3%         99.7% / 98.3%
mutants, all / control                    29 of 30 / 19 of 20   29 of 30 / 19 of 20
on the locked bench alone                 28 of 30 / 18 of 20   28 of 30 / 18 of 20
snoop hit latency                         5 cycles              5 cycles
hand-off read-back                        cfg_arvalid hold miss passed
========================================= ===================== =====================

The latest region is quadrant_3, 335.2 ps at SS, 14.8 ps inside the 350 ps
limit; release 2.2's tree put it at 313.5 ps. The tree was not tuned for the
mended netlist. The region table is ``doc/region_table_spare.rst``, written
from so-33's arrivals. The surviving mutants are 2 and 101, as before, and the
locked bench alone also misses 28, which the restart bench catches.

Spare check on the final DEF
----------------------------

::

  check_spares: mix: PASS (66 islands, 858 cells, 118.4 um2, 1.45% of 58999 placed instances, ...)
  check_spares: placed utilization 56.54% with the spares, 56.35% without, of a 304.56 x 203.04 um core
  check_spares: proof: PASS (132 spare registers let off, exactly the two flops of each of 66 islands, with every other register paired)
  check_spares: coverage: PASS (0 of 2196712 standard-cell sites beyond 27 um of an island centre, farthest 25.79 um at (121.69, 27.945))

The islands per region moved with the placement: 26 on the trunk (18 in
so-26), 3 on the age scanner's clock (10) and 7 on the egress gate's (9),
8 on clk_media (7), and the quadrants' as before.

Not run
-------

The release bars were not applied, and no fresh clone of the mended commit
was signed off, so the mended design is not a release.
