Runs
====

Each row is one run of the flow or of sign-off that decided something. The
records beside this file give the cause and fix for each. Slack is the worst
setup slack at the slow corner (SS, 0.63 V, 100 C) with the committed
constraints, 5% derates and the specification's uncertainty, from the flow's
own timing (ideal clocks before the clock tree). Hold, DRC and routing
figures appear once a run reaches those stages.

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

The picture ``pnr-2.png`` was drawn from the placed DEF of pnr-2 by
``flow/picture.tcl`` (1600 pixels wide) and halved by
``scripts/shrink_png.py``.
