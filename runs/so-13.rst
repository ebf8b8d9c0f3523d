so-13: sign-off of pnr-17
=========================

``make signoff SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-17`` ran on commit
7289029 in the working checkout, the first layout whose routing and
shift-mode stages time on the router's extraction read back. Its sign-off
``signoff run signoff/wcb_128.toml --record -j 4`` ended::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2490 s
  SIGNOFF PASS wcb_128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals now hold the die area of the frozen outline (64,049.4 um2). Every
own check of ``make signoff`` passed, the hand-off read-back and the empty
ECO among them (``signoff: every step passed``).

The run passed, but clk_core setup read +42.1 ps at SS against +82.1 ps in
so-12, on ``host_wr_addr[11]`` to ``u_ingress.slot_set[0][2]``, where the
shift-mode stage had added a hold buffer. Hold at FF rose from 10.1 to
12.1 ps. pnr-18 guards the functional paths from that stage, and so-14 signs
it off. The figures that so-13 wrote to ``runs/signoff.csv`` were not
committed.

=========================== ============= =============
figure                      so-12         so-13
=========================== ============= =============
setup, worst (func, SS)     +82.1 ps      +42.1 ps
hold, worst (FF)            +10.1 ps      +12.1 ps
placed cells                57,260        57,762
static drop VDD             0.92%         0.92%
power on the workload (TT)  117.9 mW      117.9 mW
mutants, all / control      29/30, 18/20  29/30, 18/20
=========================== ============= =============

The refill bench was not yet an extra bench of wcb_128 in this run.
