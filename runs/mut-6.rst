mut-6: the block-complete flag kept through a core reset
=======================================================

The fault removes ``complete_delayed <= 1'b0;`` from the core reset branch of
the block counters in ``rtl/wcb_egress_core.sv`` (line 307 of c9e2692).
``complete_delayed`` is high for the one cycle between a block's last beat
and its commit. With the fault, a core reset that starts in that cycle keeps
the flag high, and the first edge out of reset commits the block: the write
pointer moves after the reset, the media side sends the block or skips it,
and the core counts a block as published since the reset, so the next media
reset sets the loss flag and the next fence fails. After power-up the flag
holds its start value through the reset, with the same effect when it
starts at 1.

The fault was applied with ``tests/cases/complete_delayed_kept.patch``. The
RTL was not changed.

What ran on the fault
---------------------

============================================== ========== ==================
Run                                            Period     Result on the fault
============================================== ========== ==================
sign-off bench check, wcb_spare (``--only``    1.0526 ns  17 of 17 items pass
bench``, 12 locked runs)
locked bench, default start, seeds 4, 5, 9     both       12 of 12 pass each
locked bench, start seed 14                    both       12 of 12 fail
restart bench, ``+test=restart_sweep``         both       pass
restart bench, ``+test=reset_in_readout``      both       fail at delay 46
locked bench, four-state (``make bench-sim``)  both       12 of 12 fail
============================================== ========== ==================

From seed 14 the flag starts at 1, and every locked run ends with::

  BENCH FAIL fence done with error 1, expected 0

The four-state runs keep the flag unknown through the power-up reset, and
the block counts become unknown after it (for example ``BENCH FAIL fence
over the first and last set: fence not done after 4000 cycles``).

The read-out run
----------------

The new run ``+test=reset_in_readout`` of ``tests/restart_tb.sv`` reads only
the ports. Each of its 106 trials starts from a 64-cycle core reset and 32
quiet cycles, writes a whole block of set 0, fences it, and drops
``rst_core_n`` 24 to 76 cycles after the fence's acceptance, for 64 cycles
and for 3. It then waits for the media port to go quiet, resets the media
side, and presents a fence with the host idle. It checks that:

* after a 64-cycle reset, no block written before the reset starts on the
  media port (the media side finishes only the block that it is sending);
* the fence after the media reset completes without error, because the
  core reset cleared the loss flag and nothing was published after it;
* the fence dropped by the core reset gives no done pulse.

On the unchanged RTL at 1.111 ns, the block is dropped at delays 24 to 47.
At 48 to 55 it starts on the media port after the pin falls, and from 56
before, and from 69 the fence completes before the reset. At 1.0526 ns the
only change is delay 56 of the 64-cycle resets, where the block starts after
the pin falls. On the fault both lengths fail at delay
46 alone, the one cycle in which the flag is high::

  reset_in_readout: failing delays: 64-cycle resets: 46, 3-cycle resets: 46
  reset_in_readout: checks fired: stale block 1, fence error after the media reset 2, late fence done 0
  BENCH FAIL reset 46 cycles after fence acceptance, 64-cycle reset: block 3c5000002ce sent after the core reset

The run also fails on the inverted restart state of mut-5 at 1.0526 ns
(delays 49 and 50, fence after the media reset not done).

Results on the unchanged RTL
----------------------------

====================================== ============ ============
Run                                    1.111 ns     1.0526 ns
====================================== ============ ============
``+test=restart_sweep``                pass, 2.3 s  pass, 3.2 s
``+test=reset_in_readout``             pass, 2.4 s  pass, 2.0 s
locked bench, four-state, 12 runs      pass, 7.5 s  pass, 7.2 s
====================================== ============ ============

Both restart runs also passed from start seeds 5 and 23. ``make
bench-restart-negative`` and ``make bench-sim-negative`` passed at 1.0526
ns (the four-state check: 12 of 12 runs failed on the fault).

CI did not catch the fault because the sign-off command's bench check runs
the locked bench alone, and extra benches count only for its mutants and
coverage. CI now runs ``make spare-bench-restart`` and
``make spare-bench-sim`` and their negative cases. In ci-17 (``.ci/run``
with an empty HOME in a fresh clone of c9e2692) all 14 steps passed, and the
sign-off command's mutant step, with the read-out run listed, caught 29 of 30
and 19 of 20, with mutants 2 and 101 surviving as before.

Weaknesses and what was not run
-------------------------------

* The fault shows for one delay of the sweep. The sweep takes every delay
  from 24 to 76, so it holds that cycle while the read-out stays inside the
  window, which has 22 cycles of margin below delay 46 and 30 above.
* The stale-block check depends on the phase of clk_media. A copy of the
  bench outside the repository moved the media clock's offset from 0 to
  0.9 ns in ten steps: at 1.0526 ns the stale-block check fired at 5 of 10
  offsets, because the media side skipped the block at the others, and the
  fence check fired at all ten, at both periods and both lengths.
* Short resets have no stale-block check, because the media side can still
  start a published block before a 3-cycle reset's request reaches it.
* At a release only the locked bench counts, and it catches the fault only
  from a start state with the flag at 1.
* Not run: the sign-off command's mutants and gate-level runs on the
  faulted RTL.
* Seen but not followed: a fence taken right after a whole block delays that
  block's first media beat from about 28 to 53 cycles after its last write
  beat. The specification states no bound for it.
