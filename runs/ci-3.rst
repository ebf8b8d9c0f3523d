ci-3: synthesized netlist left undecided
========================================

``make ci`` ran on the committed state after mut-1. The bench, mutants,
coverage, flow, early sign-off and floorplan steps passed. The equivalence of
the synthesized netlist with the RTL, which had passed in 16 s before the AXI
and four-state changes, ended without a verdict after 716 s::

  registers without partner (no port rests on them): golden ..., golden ...
  no trace: no run was found that reaches a case in which the designs part;
  4113 registers of the golden stayed unknown
  Verdict: INCONCLUSIVE (exit 2)

The two unpaired registers were bit 3 of the egress slot counts
``info_count`` and ``data_count``. Only bits 2:0 address the eight FIFO
slots, so synthesis dropped the unread bit, and the reference kept it. The
counts are now three bits wide, as the FIFO needs. The bench still passes
(mut-2), and the CI step is run again on the change.
