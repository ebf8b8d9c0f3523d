so-3: whole sign-off passes
===========================

``signoff run signoff/wcb.toml -j 4 --record`` ran on the layout of run pnr-9
(commit db008dc, RTL frozen at e99eb62) in both modes, func and shift, at SS,
TT and FF. It took 36 minutes and ended::

  SIGNOFF PASS wcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Report excerpts::

  slack       setup/func/SS  0.060957 ns, host_wr_addr[11] to u_ingress.slot_set[2][2]
  slack       hold/func/FF   0.010348 ns, u_egress_core.u_sync_link_running.q to u_egress_core.write_count[3]/SI
  slack       hold/shift/FF  0.010348 ns (the same path)
  slack       setup/shift/SS 0.56438 ns, rst_cfg_n to u_reset_sync_cfg.stage
  ir          drop/VDD 0.76314 % (at most 2); drop/VSS 0.76243 % (at most 2)
  power       117.2 mW on the run test=workload, mode func, corner TT
  routing     0 of 58913 signal nets open, 0 violations, 0 shorts
  drc         ran 258 rules; 0 wires, vias or pins of the database missing from the GDS
  coverage    lines 99.487 % (1358 of 1365), branches 97.868 % (505 of 516)
  mutants     28 of 30 caught (93.3 %), control 20 of 20 (100 %)
  clocks      port_skew/func/SS/clk_core 0.020472 ns (at most 0.05555)

Utilization of the core after the tree and repair is 56.9% (53.8% at the
floorplan), with 53,700 placed cells. The run rewrote ``runs/signoff.csv``
with its 17 main figures (``--record``), against which later runs are
compared.

What the pass leaves out, in the command's own notes: antenna is N/A because
the kit has no antenna rules; the DRC deck ran on the windows that the
command drew, not on all 651; the macros have typical timing views only, so
paths through them are estimates; the crossing check is structural, and Gray
coding and data stability are left to the bench.
