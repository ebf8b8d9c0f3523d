ms-2: make signoff from a clean clone
=====================================

Commit 406ee20 was cloned afresh into a folder beside the specification's
lock, with ``build/`` linked to an empty folder, and ``make signoff
LAYOUT_RUN=pnr-10 THREADS=4`` ran once. It took 54 minutes 5 seconds of wall
time (22:31 to 23:25), and its largest single process held 10.6 GB. It ended
``signoff: every step passed``.

The flow rebuilt everything: synthesis (the same netlist as at the freeze),
the layout stages in 3 minutes 13 seconds (run pnr-10, whose final DEF is that
of pnr-9 byte for byte), the views, the bench, the whole sign-off (run so-4,
36 minutes), the hand-off and the empty ECO. The verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       26 of 26 items passed, 168 s        (signoff/wcb_eco.toml, empty ECO)
  SCAN PASS
  X CHECK PASS
  clock_table: PASS
  check_floorplan: PASS
  final_figures: PASS
  handoff-check: PASS (abstract, model, netlist, constraints and parasitics read back at SS and FF)
  signoff: every step passed

The goals include the frozen outline (die area 62,938.9 um2 against 62,938 to
62,940). The record check found every main figure within 2% of
``runs/signoff.csv``, so the file was not renewed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ms-2
     - source
   * - setup WNS, clk_core / clk_cfg / clk_media (func, SS)
     - +61.0 / +501.5 / +187.4 ps
     - so-4 setup report by path group
   * - setup TNS
     - 0 (no endpoint below zero)
     - so-4 endpoint slacks
   * - hold WNS (FF)
     - +10.3 ps, both modes
     - so-4
   * - static IR drop
     - 0.76% VDD, 0.76% VSS
     - so-4
   * - die, core
     - 306.72 x 205.20 um (62,938.9 um2), 302.40 x 200.88 um
     - so-4
   * - starting utilization
     - 53.8%
     - ``make route-check``
   * - placed cells
     - 53,700, with 6,837 taps and end caps, 24 macros
     - so-4, ``make route-check``
   * - SLVT share
     - 2.1% (1,135 of 53,700)
     - ``make final-figures``
   * - core cycles per line, media cycles per block
     - 2.000, 8.000
     - so-4 bench
   * - snoop hit latency
     - 5 core cycles over 28 hits without contention
     - ``make final-figures``
   * - insertion delay, SS / FF
     - 344.3 / 235.1 ps
     - ``make clock-table-final`` on so-4's parasitics
   * - skew clk_core, SS / FF; with clk_cfg
     - 47.3 / 57.6 ps; 47.3 / 59.7 ps
     - ``make clock-table-final``
   * - gated share of clk_core sinks
     - 59.5%
     - ``make clock-table-final``
   * - coverage
     - 99.7% of lines, 98.3% of branches
     - so-4
   * - mutants
     - 29 of 30, 20 of 20 in control logic
     - so-4
   * - power on the workload
     - 117.2 mW (TT)
     - so-4
   * - DRC, router
     - 0 violations, 0 router violations
     - so-4

The region table used to be read from the router's own estimates, on which
the latest sink was 334.4 ps and the clk_core skew 32.7 ps (pnr-9). Read on
the sign-off's extraction of the same layout, the same sink arrives at 344.3
ps and the skew is 47.3 ps, so the project's clock targets are now held on
those parasitics.

Margins
-------

``make margins`` timed the final layout on so-4's parasitics. Its figures lie
within 3 ps of the sign-off's own (host_wr_addr[11] reads 63.1 ps there and
61.0 ps in so-4).

.. list-table:: Worst setup at SS, functional mode (ps)
   :header-rows: 1

   * - group
     - slack
     - path
   * - host inputs
     - 63.1
     - host_wr_addr[11] to u_ingress.slot_set[2][2]
   * - clk_core to clk_core
     - 89.0
     - u_egress_core.release_entry[2] to u_egress_core.evict_ready
   * - media outputs
     - 183.9
     - u_egress_media.media_eg_data[255] to its port
   * - clk_media to clk_media
     - 186.6
     - u_egress_media.fetch_count[0] to pend_lines[1]
   * - host outputs
     - 186.6
     - u_snoop.host_rsp_data[53] to its port
   * - media inputs
     - 223.8
     - media_cr_valid to u_egress_media.credit_return
   * - clk_cfg to clk_core
     - 248.4
     - u_regs.age_limit_q[4] to u_age_scan.pending[59]
   * - crossings to clk_media (one clk_media period)
     - 477.5
     - u_egress_core.header_mask[1] to u_egress_media.pend_lines[1]
   * - cfg inputs, outputs
     - 498.6, 780.9
     - cfg_awvalid to u_regs.parity_inject_q; u_reset_sync_cfg.rst to cfg_arready
   * - clk_core to clk_cfg
     - 501.6
     - u_reset_sync_core.rst to u_regs.flush_requested_q
   * - clk_cfg to clk_cfg
     - 1,358.7
     - u_regs.address_held_q to u_regs.parity_inject_q

The host inputs set the block's setup margin. A host address is folded into
its set index in the cycle of acceptance, as the specification places it,
and 500 ps of the period go to the host's input budget, so that fold has about
half a cycle. Inside the block the tightest path is the egress sequencer's
ready flag (89 ps), which combines the release map with the FIFO occupancy.

.. list-table:: Worst hold at FF (ps), the same in both modes
   :header-rows: 1

   * - group
     - slack
     - path
   * - cfg inputs
     - 9.7
     - cfg_wdata[10] to u_regs.age_prescale_q[10]
   * - clk_core to clk_core
     - 10.4
     - u_egress_core.u_sync_link_running.q to write_count[3]/SI
   * - host inputs
     - 11.2
     - host_snp_addr[28] to u_snoop.tail_line[28]
   * - scan inputs
     - 11.3
     - scan_in[14] to u_regs.u_sync_credit_overflow.meta/SI
   * - clk_media to clk_media
     - 12.8
     - u_egress_media.u_sync_write.meta[2] to q[2]/SI
   * - clk_cfg to clk_cfg
     - 16.3
     - u_regs.u_sync_credit_overflow.q to cfg_rdata[20]/SI
   * - media inputs
     - 19.0
     - media_cr_valid to u_egress_media.credit_return

Hold is set by the repair's margin. The port inputs arrive with a minimum
delay of 0 from a BUFx4 driver and the scan paths run from one flop's output
to the next one's scan input, so each ends where the repair stopped once it
was met. The functional mode reads the same scan paths as the shift mode,
because the kit's scan flops time their scan input whatever scan_en holds.

The latest clock sinks at SS are the snoop and eviction read registers of
quadrant 1 (344.3 ps, 5.7 ps inside 350 ps), and at FF those of quadrant 3
(235.1 ps). The path of the latest one::

  clock_trunk_root/Y                           BUFx24_ASAP7_75t_SL    30.6 ps at (13.7, 3.0) um
  clock_trunk_south/Y                          BUFx16f_ASAP7_75t_SL   60.8 ps at (60.5, 36.2) um
  clock_trunk_centre/Y                         BUFx16f_ASAP7_75t_SL   98.5 ps at (85.5, 102.6) um
  clock_trunk_mouth_west/Y                     BUFx16f_ASAP7_75t_SL  133.4 ps at (157.3, 102.6) um
  clock_trunk_mouth_east/Y                     BUFx16f_ASAP7_75t_SL  173.2 ps at (248.8, 102.6) um
  u_gate_quadrant_1.u_cell/GCLK                ICGx4_ASAP7_75t_L     205.3 ps at (248.5, 98.5) um
  clkbuf_0_u_gate_quadrant_1_clk_gated/Y       BUFx12f_ASAP7_75t_SL  233.4 ps at (204.5, 98.8) um
  clkbuf_1_0_0_u_gate_quadrant_1_clk_gated/Y   BUFx12f_ASAP7_75t_SL  265.2 ps at (176.7, 65.9) um
  clkbuf_2_2__f_u_gate_quadrant_1_clk_gated/Y  BUFx16f_ASAP7_75t_SL  300.5 ps at (194.9, 98.8) um
  clkbuf_leaf_19_u_gate_quadrant_1_clk_gated/Y BUFx6f_ASAP7_75t_SL   340.7 ps at (162.6, 100.7) um

The trunk to the east mouth takes 173 ps, as the plan budgets (about 180 ps),
and the gate and its tree 171 ps, against the plan's 120 ps. The excess is the
quadrant's own spread: its read registers lie from x = 111 um to 271 um,
pulled toward the global read mux at the array's west edge, so the tree below
the gate needs four levels. Moving the gates to their sinks' centre made the
tree later (run ct-1) and was not kept. The trunk and the repair were not
changed in this run, since no path showed a cause that a change of them
would remove.

Hand-off
--------

``make handoff`` wrote the GDS, LEF, netlist, Liberty and SPEF at SS and FF,
both SDC files, the region table and ``MANIFEST.txt`` (commit 406ee20, tree
clean, layout run pnr-10). The read-back loaded each with 0 warnings, found
all 1,091 LEF pins on the edges and layers of the final DEF, and set 160 port
figures of each corner's model beside flat timing: the largest difference was
0.9 ps at SS and 0.6 ps at FF. On the hand-off SPEF, which comes from the
flow's own extraction, the worst FF hold of clk_core is 6.4 ps, against 10.3
ps on the sign-off's.

Not run or not judged
---------------------

The ECO's configuration ran its lock and frozen checks only, because the ECO
is empty and its layout is the frozen one. The DRC deck ran on the windows
that the sign-off drew. Antenna is not applicable, as the kit has no rules.
