mut-5: the restart mutant at 950 MHz
====================================

Mutant 28 of the draw inverts the low bit of ``u_egress_core.restart_state``
in the core reset branch, after ``if (restart_ack_sync)``. A core reset whose
last edge sees the media side's restart acknowledge high then leaves the core
in the request state with its request low, and if the acknowledge falls at
that edge, the core waits for an answer to a request it never raised: a write
and a fence taken after the reset are accepted, but the block never leaves and
the fence never completes (mut-3). At 1.111 ns the locked bench's second core
reset, 12 cycles after the first, meets that phase. At the grade's 1.0526 ns
no run of the locked bench does, and the mutant survived so-19.

The restart bench
-----------------

``tests/restart_tb.sv`` (top ``wcb_restart_tb``, run ``+test=restart_sweep``)
sweeps core resets across the restart handshake in two passes at shifted
phases: single resets of 2 to 64 cycles, and pairs of a reset of 3, 7 or 26
cycles followed 1 to 28 cycles later by one of 2 or 5 cycles. After each trial
it writes a full block from edge 4 after the pin rises, then a fence. The
block must reach the media port whole and once within 87 cycles of the first
edge out of reset, and the fence must complete without error within 154.

The bench sees only the ports. It runs a model of the handshake beside the
design, with a two-flop synchronizer each way, for media answer times of 1 to
40 cycles, and keeps the one answer time that fits the measured first-beat
latency of every trial. It fails when none or more than one fits, when no
reset was released at the edge at which the acknowledge fell, or when the
releases miss any of ten phase bins of clk_media. The interface gives no
answer time for the restart; the bench finds 11 clk_media cycles at both
periods.

========================================== ============ ============
``make bench-restart``                     1.111 ns     1.0526 ns
========================================== ============ ============
resets in trials                           686 in 406   686 in 406
releases at the falling acknowledge        15           19
worst first beat / fence (cycles)                       44 / 58
run time in Verilator                      3.1 s        2.8 s
========================================== ============ ============

``make bench-restart-negative`` applies ``tests/cases/restart_inverted.patch``,
the mutant made by hand, to a copy of the RTL, and passes only when the sweep
reports a lost block or fence. At 1.0526 ns::

  BENCH FAIL single reset of 20 cycles: block 3c500000257 lost, not sent within 87 cycles of the first edge out of reset

From Verilator seeds 1, 4, 5, 9 and 14 with random start states, the bench
passed at both periods. The counts of releases at the falling acknowledge
were compared, trial for trial, with the design's own restart signals in a
probe copy of the bench outside the repository, and matched in all 14 runs.

The bench is an extra bench of ``signoff/wcb_950.toml``, so it counts for the
grade's mutants and coverage but not at a release, where only the locked
bench counts. Release 2.0's configuration keeps its content. ``make
bench-restart`` runs in CI at the grade's period and among the own checks of
``make signoff`` and ``make signoff-2.0``. Not checked: the other effect of the fault, a restart that completes
without a handshake when the last two reset edges both see the acknowledge
high, which no port shows.

Run mut-5
---------

``signoff run signoff/wcb_950.toml --only mutants`` with the bench listed
(on the grade's sources of afbb1c5 and the bench as committed with this
record)::

  PASS  mutants      2 of 2 items passed, 357 s
  all     | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
  control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  28,all,caught,wcb_restart_tb.test=restart_sweep,...
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release

Mutants 2 and 101 survive, as in so-14 and so-19 (mut-3, so-14).
