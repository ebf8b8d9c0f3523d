Runs
====

Each row is one run of the flow or of sign-off that decided something. The
records beside this file give the cause and fix for each. Slack is the worst
setup slack at the slow corner (SS, 0.63 V, 100 C) with the committed
constraints, 5% derates and the specification's uncertainty, from the flow's
own timing: ideal clocks before the clock tree, propagated clocks and the
flow's own extraction after routing. Hold is the worst at FF in the functional
mode unless the row says otherwise. DRC is the router's count of violations.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - stage reached
     - WNS core / cfg / media (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - syn-1
     - first synthesis, 128 entries
     - synthesis
     - -328 / +561 / -197
     - not read
     - not run
     - not run
     - not run
     - 6,777 cells + 25,526 macros
   * - syn-2
     - synthesis after the first timing fixes, 128 entries
     - synthesis
     - -124 / +16 / +168
     - not read
     - not run
     - not run
     - not run
     - 6,802 cells + 25,526 macros
   * - pnr-1
     - placement of syn-2, 128 entries
     - global placement
     - +67 / +86 / +161
     - 0
     - not run
     - not read
     - not run
     - 34,581 (57%)
   * - syn-3, syn-4
     - size trial at 112 and 96 entries
     - synthesis
     - -186 / +16 / +106 and -204 / -20 / -49
     - not read
     - not run
     - not run
     - not run
     - 6,580 and 6,361 cells
   * - syn-5
     - synthesis at 96 entries
     - synthesis
     - -204 / -20 / -49
     - not read
     - not run
     - not run
     - not run
     - 6,361 cells + 25,526 macros
   * - pnr-2
     - placement of syn-5, 96 entries
     - global placement, global route estimate
     - +104 / +86 / +150
     - 0
     - not run
     - 0 after global route
     - not run
     - 34,079 (56%)
   * - pnr-3
     - first route, stacked bank macros abutted
     - detailed route, GDS
     - +45 / +475 / +181 (routed, propagated clocks)
     - not read
     - +8.9 at FF
     - 0
     - 8 router violations (M4 spacing)
     - 54,000 cells
   * - pnr-4
     - 0.864 um between stacked banks, RTL of e99eb62
     - GDS, so-1
     - +35 / +501 / +175
     - not read
     - +10.3 at FF (functional)
     - 0
     - 0
     - 54,218 cells
   * - pnr-5
     - shift-mode hold ECO, scan enable repair, scan input buffers kept
     - GDS
     - +12 / +489 / +168
     - not read
     - +9.1 at FF; shift -26.3 before, +10.3 after the ECO
     - 0
     - 0
     - 54,101 cells
   * - pnr-6
     - closer M6 and M7 straps over the banks, M5 straps over the register files
     - GDS, checked by ir, electrical and slack
     - +65 / +523 / +166
     - not read
     - +8.0 at FF
     - 0
     - 0
     - 53,960 cells
   * - pnr-7
     - register-file straps, M6 at 5.4 um over the banks, M7 at 10.8 um, mesh at 16.2 um
     - GDS, views, so-2
     - +74 / +460 / +173
     - not read
     - +10.5 at FF; 48 shift hold buffers by ECO
     - 0
     - 0
     - 54,117 cells
   * - pnr-8
     - register files' own M6 and M7 straps joined to M8
     - GDS, checked by ir
     - +85 / not read / not read
     - not read
     - 105 shift hold buffers by ECO
     - 0
     - 0
     - 53,666 cells
   * - pnr-9
     - M8 and M9 mesh at 10.8 um
     - GDS, checked by ir, so-3
     - +61.0 / +501.5 / +187.4 (so-3)
     - 0 (so-3)
     - +10.3 at FF (so-3); 35 shift hold buffers by ECO
     - 0
     - 0
     - 53,700 cells

   * - ct-1
     - quadrant gates at their sinks' centre, judged at the clock tree stage
     - clock tree, not routed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 53,700 cells (pnr-9's placement)
   * - pnr-10
     - the layout of the final commit from a clean clone (ms-2), byte for byte
       the DEF of pnr-9
     - GDS, views, hand-off, so-4
     - +61.0 / +501.5 / +187.4 (so-4)
     - 0 (so-4)
     - +10.3 at FF (so-4); 35 shift hold buffers by ECO
     - 0
     - 0
     - 53,700 cells

   * - pnr-11
     - the layout of release 1.0 (commit a6a3520) from a clean clone, byte for
       byte the DEF of pnr-10
     - GDS, views, hand-off, release-1.0
     - +61.0 / +501.5 / +187.4 (release-1.0)
     - 0 (release-1.0)
     - +10.3 at FF (release-1.0)
     - 0
     - 0
     - 53,700 cells
   * - eco-2
     - revision 2 as an ECO on the routed database of pnr-11: 4 flops and 14
       gates added, 7 cells rewired, 49 nets rerouted
     - ECO layout, GDS, hand-off, so-5
     - +60.9 / +502.0 / +187.4 (so-5)
     - 0 (so-5)
     - +10.3 at FF (so-5)
     - 0
     - 0
     - 53,718 cells
   * - pnr-12
     - the layout of candidate 170da51 from a clean clone, byte for byte the
       DEF of pnr-11, and its ECO rebuilt on it
     - GDS, frozen hand-off, ECO layout, release-1.1
     - +61.0 / +501.5 / +187.4 (so-6)
     - 0 (so-6)
     - +10.3 at FF (so-6)
     - 0
     - 0
     - 53,700 cells; ECO 53,718
   * - pnr-13
     - the layout of release 1.1 (commit 28e8174) from a clean clone inside
       ms-3, byte for byte the DEF of pnr-11, and its ECO, byte for byte that
       of eco-2
     - GDS, both hand-offs, ECO layout, release 1.1
     - +61.0 / +501.5 / +187.4 (so-8); ECO +60.9 / +502.0 / +187.4 (so-9)
     - 0 (so-8, so-9)
     - +10.3 at FF (so-8, so-9)
     - 0
     - 0
     - 53,700 cells; ECO 53,718
   * - pnr-15
     - release 2.0, 128 entries, with 1.0's flow unchanged
       (`pnr-16 <pnr-16.rst>`_)
     - route
     - +47.6 / +492.0 / +151.0
     - 0
     - 10.4
     - 0
     - 0
     - 6,822 cells + 26,243 macros
   * - pnr-16
     - release 2.0 with each quadrant's registers held in its channel
     - route, every region 307.1 ps or less at SS
     - +76.2 / +479.6 / +168.2
     - 0
     - 10.3
     - 0
     - 0
     - 6,822 cells + 26,243 macros
   * - pnr-17
     - routing and shift-mode hold stages timed on the extraction read back
       (`pnr-17 <pnr-17.rst>`_)
     - route, so-13
     - +42.1 (so-13)
     - 0 (so-13)
     - 12.1 (so-13)
     - 0
     - 0
     - 57,762 cells
   * - pnr-18
     - functional paths within 150 ps of setup guarded from the shift-mode
       repair (`pnr-17 <pnr-17.rst>`_)
     - route, so-14, layout of release 2.0
     - +82.0 (so-14)
     - 0 (so-14)
     - 11.8 (so-14)
     - 0
     - 0
     - 57,822 cells
   * - pnr-21
     - release 2.0 rebuilt from the main sources after the make include,
       floorplan, settings and margin scripts took the grade's variables
       (`so-19 <so-19.rst>`_)
     - route
     - +82.0 (so-14, same DEF)
     - 0 (so-14)
     - 11.8 (so-14)
     - 0
     - 0
     - 57,822 cells; DEF the release's byte for byte
   * - pnr-22
     - 950 MHz grade: release 2.0's RTL at 1,052.6 ps in 2.0's outline, SRAM
       places and pins (`so-19 <so-19.rst>`_)
     - route, so-18, so-19
     - +86.1 (so-19)
     - 0 (so-19)
     - 12.1 (so-19)
     - 0
     - 0
     - 58,254 cells
   * - pnr-23
     - probe at 975 MHz, not signed off (`gl-1 <gl-1.rst>`_)
     - route
     - +22.6 / +424.6 / not read (router's)
     - not read
     - not read
     - 0
     - 0
     - not read
   * - pnr-24
     - probe at 1 GHz, not signed off (`gl-1 <gl-1.rst>`_)
     - route
     - +54.4 / +382.4 / +132.8 (router's)
     - not read
     - not read
     - 0
     - 0
     - 57,980 cells
   * - pnr-28
     - release 2.2: the 950 MHz grade with 66 spare-cell islands added after
       legal placement (`so-26 <so-26.rst>`_)
     - route, so-26
     - +55.5 (so-26)
     - 0 (so-26)
     - 8.7 (so-26)
     - 0
     - 0
     - 59,080 cells, 858 of them spares
   * - pnr-29
     - release 2.1 rebuilt after the placement and scan stitch scripts
       learned the spare cells (`so-26 <so-26.rst>`_)
     - route
     - +86.1 (so-19, same DEF)
     - 0 (so-19)
     - 12.1 (so-19)
     - 0
     - 0
     - 58,254 cells; DEF the release's byte for byte
   * - pnr-30
     - release 2.0 rebuilt after the same changes (`so-26 <so-26.rst>`_)
     - route
     - +82.0 (so-14, same DEF)
     - 0 (so-14)
     - 11.8 (so-14)
     - 0
     - 0
     - 57,822 cells; DEF the release's byte for byte
   * - pnr-35
     - the spare-cell grade with the fence loss flag mended
       (`so-33 <so-33.rst>`_)
     - route, so-33
     - +52.9 (so-33)
     - 0 (so-33)
     - 11.0 (so-33)
     - 0
     - 0
     - 58,999 cells, 858 of them spares
   * - pnr-36
     - the 950 MHz grade with the mend (`so-34 <so-34.rst>`_)
     - route, so-34
     - +48.1 (so-34)
     - 0 (so-34)
     - 12.7 (so-34)
     - 0
     - 0
     - 58,053 cells
   * - pnr-37
     - the 900 MHz design with the mend and its own pin placement, which
       moved the register port's pins (`so-33 <so-33.rst>`_)
     - route
     - +72.0 on the router's extraction
     - not read
     - 2.9 on the router's extraction
     - 0
     - 0
     - not kept
   * - pnr-38
     - the 900 MHz design with the mend in release 2.0's floorplan table
       (`so-35 <so-35.rst>`_)
     - route, so-35
     - +90.5 (so-35)
     - 0 (so-35)
     - 7.2 (so-35)
     - 0
     - 0
     - 58,289 cells
   * - pnr-39, pnr-40, pnr-41
     - releases 2.0, 2.1 and 2.2 rebuilt from commit 25bda0b under
       ``build/r22`` (`so-33 <so-33.rst>`_)
     - route
     - +82.0, +86.1, +55.5 (so-14, so-19, so-26, same DEFs)
     - 0
     - 11.8, 12.1, 8.7
     - 0
     - 0
     - DEFs the releases' byte for byte

The WNS and TNS of pnr-9 and later rows are the sign-off's, read from its
setup report by path group and from its list of endpoint slacks at SS in the
functional mode; the hold is its worst at FF.

The pictures ``pnr-2.png`` and ``pnr-9.png`` were drawn from the placed DEF
of pnr-2 and the final DEF of pnr-9 by ``flow/picture.tcl`` (1600 pixels wide)
and halved by ``scripts/shrink_png.py``. ``pnr-10.png`` is the routed layout of
pnr-10, drawn by ``scripts/layout_picture.py`` (``make layout-picture``) in
ms-2, with the clock trunk, the six regional gates and the units marked.

Verification runs
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ci-2
     - ``make ci`` at 96 entries, after the snoop and throughput fixes
     - bench 12 of 12 runs pass (core 2.000 cycles per line, media 8.000
       cycles per block), flow through placement, early sign-off and the
       floorplan checks pass; the placed netlist against the RTL stayed
       undecided after 866 s (fails)
   * - mut-1
     - ``signoff run --only mutants -j 4``
     - passes the bars: 26 of 30 (86.7%) and 15 of 20 in control logic (75.0%),
       nine survivors
   * - cov-1
     - ``signoff run --only coverage -j 4``
     - passes: 99.5% of lines, 97.7% of branches
   * - ci-3
     - ``make ci`` on the committed state after mut-1
     - five of six steps pass; the synthesized netlist against the RTL ended
       undecided after 716 s (fails), on two unread count bits that
       synthesis dropped
   * - mut-2
     - ``signoff run --only bench,mutants -j 4`` after the sharper tests and
       the narrower egress slot counts
     - passes the bars: 29 of 30 (96.7%) and 16 of 20 in control logic
       (80.0%), five survivors listed in mut-2.rst
   * - ci-4
     - ``.ci/run`` on commit 7c8d578, empty build folder
     - all six steps pass in 418 s
   * - so-1
     - ``signoff run signoff/wcb.toml -j 4`` on pnr-4
     - SIGNOFF FAIL: 21 checks pass; bench, coverage, mutants and gatesim
       fail on a stale bench test; electrical (scan enable slew, scan input
       buffers), slack (shift hold -22.2 ps), ir (6.2%) and record fail
   * - f3-so
     - ``signoff run --only ir,electrical,slack`` on pnr-6
     - electrical and slack pass; ir fails at 4.3% (VDD) and 3.1% (VSS) at
       the tag macros
   * - ci-5
     - ``.ci/run`` on commit 505891e, empty build folder
     - all six steps pass
   * - so-2
     - ``signoff run signoff/wcb.toml -j 4 --record`` on pnr-7
     - SIGNOFF FAIL: 27 checks pass; ir fails at 2.12% (VDD) at the tag
       macros; figures recorded in ``signoff.csv``
   * - f4-so, f5-so
     - ``signoff run --only ir`` on pnr-8 and pnr-9
     - 2.01% (fails) and 0.76% (passes) on VDD
   * - so-3
     - ``signoff run signoff/wcb.toml -j 4 --record`` on pnr-9
     - SIGNOFF PASS: 28 checks pass, 6 N/A; setup +61.0 ps, hold +10.3 ps,
       drop 0.76%, 117.2 mW
   * - ms-1
     - ``make signoff`` on commit d6a1dcc, layout of pnr-9
     - SIGNOFF PASS, 29 checks pass (record within 2% of so-3); scan shift,
       reset simulation, clock table, floorplan check and final figures pass
   * - ci-6
     - ``.ci/run`` on commit 048a41d, empty build folder, with the routed
       layout step
     - all seven steps pass; the routed layout step takes 181 s
   * - mut-3
     - ``signoff run --only bench,mutants,coverage -j 4`` with the new core
       reset trials and the egress assertions
     - passes the bars: 29 of 30 (96.7%) and 20 of 20; 99.7% of lines, 98.3%
       of branches; one survivor, argued equivalent in mut-3.rst
   * - rt-1
     - ``signoff run signoff/wcb.toml --release -j 4`` on commit 31b85eb with
       the layout of pnr-9, in a clone without the lock beside it
     - SIGNOFF PASS with the release bars, 28 checks pass; lock not applicable
       there, so the trial counts for nothing but the bars themselves
   * - ci-7
     - ``.ci/run`` with an empty HOME on commit a6a3520, empty build folder
     - all seven steps pass in 531 s
   * - eco-1
     - ``make eco`` with the empty patch and edits, then
       ``signoff run signoff/wcb_eco.toml --only lock,frozen`` and a resized
       buffer as a bad input
     - the empty ECO keeps the frozen database and passes frozen, 26 of 26;
       the resized buffer fails it, 19 of 26
   * - so-4
     - the whole sign-off inside ms-2, on pnr-10
     - SIGNOFF PASS: 29 checks pass, the outline goal and the lock among them
   * - ms-2
     - ``make signoff`` on commit 406ee20 from a fresh clone and an empty
       build folder
     - every step passes in 54 minutes: so-4, the hand-off and its read-back,
       the empty ECO's frozen check, scan shift, reset simulation, region
       table, floorplan check, final figures, margins and picture
   * - release-1.0
     - ``signoff run signoff/wcb.toml --release -j 4`` and ``make handoff
       handoff-check`` on commit a6a3520 from a fresh clone and an empty build
       folder
     - SIGNOFF PASS with the release bars, 29 checks pass; the hand-off of 11
       files and its read-back pass
   * - tc-1
     - the ECO stage and the hand-off timed path by path against sign-off on
       the layout of pnr-11, func mode at SS and FF
     - the ECO stage on sign-off's parasitics agrees within 0.7 ps of hold on
       register paths and 5 ps of setup (it read -26.0 ps of SS hold without
       wires); the hand-off carries sign-off's parasitics and reads back with
       9.8 ps of FF hold on clk_core (6.4 before, sign-off 10.3)
   * - so-5
     - ``signoff run signoff/wcb_eco.toml -j 4`` on eco-2, with the bench of
       the first patch
     - SIGNOFF FAIL on design alone (13 bench runs, at most 12); 29 checks
       pass, frozen 27 of 27 with the listed exceptions, goals 8 of 8, record
       19 of 19
   * - ci-8
     - ``.ci/run`` with an empty HOME on commit 170da51, empty build folder,
       with the new ECO step
     - all eight steps pass in 727 s, the ECO step in 213 s
   * - so-6
     - ``signoff/wcb.toml --release`` inside release-1.1
     - SIGNOFF PASS with the release bars, 29 checks pass
   * - so-7
     - ``signoff run signoff/wcb_eco.toml --release`` by hand in the clone of
       release-1.1
     - SIGNOFF FAIL on gatesim alone, whose compiler was killed by hand while
       make signoff was stopped; the other 29 checks pass, mutants and drc
       among them
   * - release-1.1
     - first attempt: ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` on
       commit 170da51 from a fresh clone and an empty build folder; then ms-3
     - the first attempt was stopped during the patched bench's build, after
       the frozen sign-off (so-6) and every own check of 1.0 had passed and
       the ECO had been rebuilt byte for byte; ms-3 on 28e8174 is the release
   * - mut-4
     - ``make eco-faults`` and ``make eco-faults-negative`` on commit 9a3ff3b,
       sixteen faults planted one at a time in the ECO's new logic
     - 16 of 16 caught, 12 of them by more than one run; the change that no
       output shows is reported as a survivor
   * - so-8
     - ``signoff run signoff/wcb.toml --release -j 4`` inside ms-3
     - SIGNOFF PASS with the release bars, 29 checks pass; mutant 2 set aside
       by the sign-off's rule and redrawn, so 30 of 30
   * - so-9
     - ``signoff run signoff/wcb_eco.toml --release -j 4`` inside ms-3, on the
       ECO of pnr-13
     - SIGNOFF PASS with the release bars, 30 checks pass (frozen 27 of 27,
       goals 8 of 8, record 19 of 19, mutants 29 of 30 and 20 of 20)
   * - ms-3
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=4``, then ``make
       handoff handoff-check LAYOUT_RUN=ms-3``, on commit 28e8174 from a fresh
       clone and an empty build folder
     - every step passes in 74 minutes: pnr-13, so-8 and the own checks of
       1.0, the ECO, its bench, so-9 and the ECO's own checks; the ECO's
       hand-off of 11 files reads back; release 1.1
   * - ci-9
     - ``.ci/run`` with an empty HOME on commit 2a2d703, empty build folder
     - all eight steps pass, 665 s in the steps, the ECO step 194 s
   * - pnr-14
     - ``make route`` and ``make eco`` in a plain clone of commit 28e8174
       with an empty build folder, for the reference DEFs
       (`r1-1 <r1-1.rst>`_)
     - release 1.0's final DEF, SHA-256 ec3a3584...; the ECO timed on the
       router's extraction differs from eco-2, as expected
   * - so-10
     - ``make signoff-1.0`` from the main checkout, 1.0 rebuilt in the
       history tree and signed off with ``signoff/wcb.toml``
     - SIGNOFF PASS, 29 checks; the DEF is pnr-14's; the tree's hand-off
       passed once the tree was a clone
   * - so-11
     - ``make signoff-1.1``, the ECO of 1.1 on so-10's layout and parasitics
     - SIGNOFF PASS, 30 checks (frozen 27 of 27); the DEF is eco-2's but for
       the path in its first line
   * - ci-10
     - ``.ci/run`` with an empty HOME on commit fcb81f1, in a fresh clone
       with an empty build folder
     - all nine steps pass in 1,353 s, 1.1's ECO step 331 s
   * - so-12
     - ``make signoff SIGNOFF_FLAGS=--record`` on pnr-16, commit fcb81f1
       (`so-12 <so-12.rst>`_)
     - SIGNOFF PASS for wcb_128, 28 checks; the hand-off read-back and the
       empty ECO's check failed and were mended after it
   * - so-13
     - ``make signoff SIGNOFF_FLAGS=--record`` on pnr-17, commit 7289029
       (`so-13 <so-13.rst>`_)
     - SIGNOFF PASS for wcb_128, 28 checks, every own check passed; setup
       +42.1 ps, mended in pnr-18
   * - so-14
     - ``make signoff SIGNOFF_FLAGS=--record`` on pnr-18, commit 6e4bea7
       (`so-14 <so-14.rst>`_)
     - SIGNOFF PASS for wcb_128, 28 checks, every own check passed; setup
       +82.0 ps, hold +11.8 ps, mutants 29/30 and 19/20
   * - ci-11
     - ``.ci/run`` with an empty HOME on commit 213673c, in a fresh clone
       with an empty build folder
     - all nine steps pass in 1301 s, 1.1's ECO step 281 s
   * - release-2.0
     - ``make signoff SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-19``, ``make
       signoff-1x SIGNOFF_FLAGS=--release`` and ``make handoff
       handoff-check`` on commit 2d34046 from a fresh clone and an empty
       build folder (`release-2.0 <release-2.0.rst>`_)
     - pnr-19 is pnr-18's DEF byte for byte; so-15 (wcb_128), so-16 (wcb)
       and so-17 (wcb_eco) SIGNOFF PASS with the release bars, 29, 29 and
       30 checks; pnr-20 and eco-3 are the DEFs of releases 1.0 and 1.1
       byte for byte; every own check and the hand-off read-back pass;
       release 2.0
   * - so-18
     - ``make signoff`` on 96d3c98, the 950 MHz grade's layout pnr-22
       (`so-19 <so-19.rst>`_)
     - SIGNOFF FAIL on ``record`` alone (no row for wcb_950 yet), 28 checks
       passed; the hand-off read-back missed host_wr_ready (check fixed in
       358ee6c) and cfg_arvalid hold (model's own, listed)
   * - so-19
     - ``make signoff SIGNOFF_FLAGS=--record`` on 358ee6c, pnr-22
       (`so-19 <so-19.rst>`_)
     - SIGNOFF PASS wcb_950, 28 checks; setup +86.1 ps, hold +12.1 ps, IR
       0.97%, 121.8 mW, mutants 28/30 and 19/20; every own check passed but
       the read-back's cfg_arvalid hold figure (6.3 ps at SS, 3.1 ps at FF
       beyond 3 ps); outline, pins and SRAMs equal to release 2.0's
   * - mut-5
     - ``signoff run signoff/wcb_950.toml --only mutants`` with the restart
       bench ``tests/restart_tb.sv`` as an extra bench (`mut-5 <mut-5.rst>`_)
     - mutant 28, which survived so-19, caught by the restart sweep; 29 of 30
       and 19 of 20 (28 and 18 by the locked bench alone)
   * - ci-12
     - ``.ci/run`` with an empty HOME on commit f0cd7e3, in a fresh clone
       with an empty build folder
     - 13 of 14 steps passed in 2,158 s (grade's sign-off step 494 s, its
       routed layout 412 s); the grade's floorplan check negative failed,
       because its pins are FIXED where the case looked for PLACED, mended
       in afbb1c5 (the target then passed)
   * - so-20
     - ``make signoff-2.0 SIGNOFF_FLAGS=--release`` on d2667a2 in the main
       checkout (not a fresh clone), release 2.0 rebuilt from the main
       sources (`so-19 <so-19.rst>`_)
     - SIGNOFF PASS wcb_128 with the release bars, 29 checks (record 19/19),
       setup +82.0 ps, hold +11.8 ps, 118.0 mW; every own check passed,
       the read-back within 1.9 and 1.5 ps with the figures timed without
       reconvergence credit, and the DEF the release's byte for byte
   * - so-21
     - ``make signoff-1x SIGNOFF_FLAGS=--release`` on 5e98b7e in the main
       checkout, after the locked pending list's text changed
     - wcb (1.0) and wcb_eco (1.1) SIGNOFF PASS with the release bars, 29 and
       30 checks; both DEFs the releases' byte for byte; every step passed
   * - release-2.1
     - ``make signoff SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-25``, ``make
       signoff-2.0 SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-26``, ``make
       signoff-1x SIGNOFF_FLAGS=--release`` and ``make handoff
       handoff-check`` (again with ``LAYOUT_RUN=pnr-25``, for the
       manifest) on commit 0236383 from a fresh clone and an empty
       build folder (`release-2.1 <release-2.1.rst>`_)
     - pnr-25 is pnr-22's DEF byte for byte; so-22 (wcb_950) SIGNOFF PASS
       with the release bars, 29 checks, the figures of so-19; every own
       check of the grade passed but the read-back's listed cfg_arvalid
       hold figure; outline check equal, the hand-off LEF release 2.0's
       byte for byte; pnr-26, pnr-27 and eco-4 are the DEFs of releases
       2.0, 1.0 and 1.1 byte for byte; so-23 (wcb_128), so-24 (wcb) and
       so-25 (wcb_eco) SIGNOFF PASS with the release bars, 29, 29
       and 30 checks, every own check of 2.0, 1.0 and 1.1 passed;
       release 2.1
   * - ci-13
     - ``.ci/run`` with an empty HOME on commit 7752190, in a fresh clone
       with an empty build folder
     - all 14 steps passed, 1,648 s summed over the steps (the grade's
       sign-off step 413 s, its routed layout 293 s, 1.1's ECO step 280 s)
   * - so-26
     - ``make spare-signoff-design SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-28``
       on 64af0c9, release 2.2's layout (`so-26 <so-26.rst>`_)
     - SIGNOFF PASS wcb_spare, 28 checks, record row written; setup +55.5 ps,
       hold +8.7 ps, IR 0.92%, 122.4 mW, mutants 29/30 and 19/20; scan shift
       and reset simulations stopped on the spare flops (mended in 69be44a,
       then passed on the same layout); the read-back's listed cfg_arvalid
       hold figure; every other own check, the spare check and the outline
       check against 2.1 passed
   * - ci-14
     - ``.ci/run`` with an empty HOME on commit da84707, in a fresh clone
       with an empty build folder, with release 2.2 as the current design
     - all 10 steps passed, 669 s summed over the steps (the sign-off's
       lock, design, bench, mutant and coverage step 459 s, the early
       sign-off 121 s, the flow through global placement 61 s)
   * - so-27
     - ``make signoff-metal`` on 8b72f8d, the metal-only trial metal-1 on
       pnr-28's routed database (`metal-1 <metal-1.rst>`_)
     - SIGNOFF FAIL wcb_metal on ``record`` alone (no row, as the run had no
       ``--record``); 29 checks passed, frozen with 0 cells added, removed,
       resized or moved and 4 nets routed again; setup +55.5 ps and hold
       +8.7 ps, as so-26
   * - release-2.2
     - ``make signoff SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-31``, ``make
       signoff-2.1 SIGNOFF_FLAGS=--release LAYOUT_RUN=pnr-32``, ``make
       signoff-1.0``, ``make r1-eco r1-eco-check``, ``make signoff-2.0`` and
       ``make signoff-1.1`` with the release bars, and the metal-only trial
       with its frozen check, on commit 25bda0b from a fresh clone and an
       empty build folder (`release-2.2 <release-2.2.rst>`_)
     - pnr-31 is pnr-28's DEF byte for byte; so-28 (wcb_spare) SIGNOFF PASS
       with the release bars, 29 checks, the figures of so-26; every own
       check passed but the read-back's listed cfg_arvalid hold figure (the
       empty ECO stage passed when run again after the disk had filled);
       metal-2 is metal-1's DEF and its frozen check passed; pnr-32, pnr-33,
       pnr-34 and eco-5 are the DEFs of releases 2.1, 2.0, 1.0 and 1.1 byte
       for byte; so-29 (wcb_950), so-30 (wcb), so-31 (wcb_128) and so-32
       (wcb_eco) SIGNOFF PASS with the release bars, 29, 29, 29 and 30
       checks, every own check of 2.0, 1.0 and 1.1 passed; release 2.2
   * - ci-15
     - ``.ci/run`` with an empty HOME on commit cb1a8cb, in a fresh clone
       with an empty build folder, with the mended spare-cell grade
     - all 10 steps passed, 572 s summed over the steps (the sign-off's
       lock, design, bench, mutant and coverage step 398 s)
   * - so-33
     - ``make signoff SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-35`` on cb1a8cb,
       the spare-cell grade with the fence loss flag mended
       (`so-33 <so-33.rst>`_)
     - SIGNOFF PASS wcb_spare, 28 checks, record rows written; setup +52.9
       ps, hold +11.0 ps, IR 1.25%, 122.1 mW, mutants 29/30 and 19/20
       (28/30 and 18/20 on the locked bench); every own step passed, the
       hand-off read-back, the spare check and the outline check against
       2.1 included
   * - so-34
     - ``make signoff-2.1 SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-36`` on
       cb1a8cb, the 950 MHz grade with the mend (`so-34 <so-34.rst>`_)
     - SIGNOFF PASS wcb_950, 28 checks, record rows written; setup +48.1 ps,
       hold +12.7 ps, IR 0.96%, 121.9 mW, mutants 29/30 and 19/20; every own
       step passed, the hand-off read-back and the outline check against
       release 2.0 included
   * - so-35
     - ``make signoff-2.0 SIGNOFF_FLAGS=--record LAYOUT_RUN=pnr-38`` on
       8e54944, the 900 MHz design with the mend (`so-35 <so-35.rst>`_)
     - SIGNOFF PASS wcb_128, 28 checks, record rows written; setup +90.5 ps,
       hold +7.2 ps, IR 0.89%, 117.8 mW, mutants 29/30 and 19/20; the
       hand-off read-back missed cfg_arvalid hold by 4.6 ps (SS) and 4.0 ps
       (FF) against 3 ps (listed), and r2-outline-check looked for the LEF
       in the wrong folder, then passed alone with the path mended; every
       other own step passed
   * - so-36
     - ``make signoff-metal SIGNOFF_FLAGS=--record`` on dc31a0f, the
       metal-only trial metal-3 on pnr-35's routed database
       (`metal-3 <metal-3.rst>`_)
     - SIGNOFF FAIL wcb_metal on ``record`` alone (the pending row
       wcb_metal:record had nothing left under it); 29 checks passed, frozen
       with 0 cells added, removed, resized or moved and 4 nets routed
       again; the 17 record rows written
   * - so-37
     - ``make signoff-metal`` on 8674587, the trial metal-3 compared with
       so-36's record rows (`metal-3 <metal-3.rst>`_)
     - SIGNOFF PASS wcb_metal, 30 checks, record 19 of 19 and frozen 4 of 4
   * - so-38, so-39
     - ``make signoff-1x`` on ffc88cb: releases 1.0 and 1.1 rebuilt from
       commit 28e8174 under ``build/r1`` and signed off with the checkout's
       locked bench and limits in place
     - SIGNOFF PASS wcb (1.0, 29 checks, record 19 of 19) and SIGNOFF PASS
       for ``signoff/wcb_eco.toml`` (1.1, 30 checks); every own step of both
       passed, and both DEFs are the releases' byte for byte; figures as
       released (1.0: setup +61.0 ps, hold +10.3 ps; 1.1: +60.9 ps, +10.3 ps)
   * - ci-16
     - ``.ci/run`` with an empty HOME on commit 146e710, in a fresh clone
       with an empty build folder
     - all 10 steps passed, 522 s summed over the steps (the sign-off's
       lock, design, bench, mutant and coverage step 361 s)
   * - mut-6
     - a core reset that no longer clears the egress's block-complete flag,
       planted by ``tests/cases/complete_delayed_kept.patch`` in the RTL of
       248a5dc (unchanged since), with the new read-out run of
       ``tests/restart_tb.sv`` (`mut-6 <mut-6.rst>`_)
     - passed by the sign-off's bench check (17 of 17) and the locked bench
       from the default start and seeds 4, 5, 9; caught by the read-out run
       at delay 46 of 24 to 76 (both periods, both reset lengths), by the
       four-state runs (12 of 12) and by the locked bench from seed 14
   * - ci-17
     - ``.ci/run`` with an empty HOME on commit c9e2692, in a fresh clone
       with an empty build folder
     - all 14 steps passed, 865 s summed over the steps (the sign-off's
       lock, design, bench, mutant and coverage step 562 s; mutants 29 of 30
       and 19 of 20); the restart bench, the four-state runs and both of
       their negative cases passed
