so-2: whole sign-off run after the fixes of so-1
================================================

``signoff run signoff/wcb.toml -j 4 --record`` ran on the layout of run pnr-7
(commit 505891e, RTL frozen at e99eb62), routed, repaired by the shift-mode
ECO and streamed: 54,117 cells, 6,837 taps and 24 macros on the frozen
306.72 x 205.20 um die. It took 35 minutes::

  SIGNOFF FAIL wcb (not signed off): 27 passed; failed: ir;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss of so-1 but the drop is gone:

.. list-table::
   :header-rows: 1

   * - check
     - so-1
     - so-2
   * - slack, hold in shift mode at FF
     - -22.2 ps
     - +9.9 ps (the worst hold of all modes and corners)
   * - slack, setup (func, SS)
     - +117.8 ps
     - +89.6 ps
   * - electrical, slew
     - 221 pins over 0.32 ns, worst 0.4865 ns
     - 0 pins over, worst 0.2693 ns
   * - electrical, port buffers
     - 11 scan inputs without a buffer
     - pass
   * - ir, VDD
     - 6.21%
     - 2.12% (fails)
   * - ir, VSS
     - 6.23%
     - 1.92%
   * - bench, coverage, mutants, gatesim
     - fail on a stale bench test
     - pass: 99.5% of lines, 97.9% of branches; 28 of 30 and 20 of 20
       mutants

Other figures of the run: 117.2 mW on the workload window (TT), 56.9%
utilization of the core with the repair and tree cells in, DRC clean on the
windows that the deck chose, LVS clean, and the largest clock skew between a
port register and its clock's mean 24.7 ps at SS. The run wrote its 17 main
figures to ``runs/signoff.csv`` (``--record``), which later runs are compared
with.

The remaining drop lies at the tag macro u_directory.u_tag_2::

  fail drop/VDD: 2.1183 % (at most 2), 14.8 mV at u_directory.u_tag_2.u_macro (74.48, 94.944)

The core grid's M7 straps, 10.8 um apart, do not cross the east column of tag
macros, so their supply comes through the M5 and M6 straps alone. The item is
closed on the next layouts. With M6 and M7 straps of the register files' own
joined to the M8 mesh (pnr-8), ``signoff run --only ir`` read 2.01% on VDD at
u_tag_1; with the M8 and M9 mesh closed from 16.2 to 10.8 um as well (pnr-9),
it read 0.76% on VDD and VSS. so-3 runs the whole sign-off on that grid.
