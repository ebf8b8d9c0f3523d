pnr-17: routing and shift-mode hold timed on the extraction
============================================================

The routing stage and the shift-mode hold stage of pnr-16 printed figures
that did not come from the routed wires. The router's extraction reaches the
timer only once its SPEF is read back, and neither stage read it, so the
routing stage's last table showed the global router's estimates and the
shift-mode hold repair ran on timing without any wires. Both stages now write
the extraction as SPEF and read it back into each corner, and the
constraints are read after the wires, so that the port budgets count from
the mean clock arrival of the routed tree. The layout up to ``7_route.odb``
is unchanged (same DEF as pnr-16), so only the shift-mode stage and the
final layout differ.

With the wires in, the shift-mode stage finds the synchronizers' first
stages and many scan inputs below the 10 ps hold margin at FF, where the
estimate without wires saw fewer of them, and it now adds 549 hold buffers
and resizes 71 cells (pnr-16: 47 buffers). The final layout holds 57,762
cells against 57,260. The router leaves 0 violations after the buffers are
wired.

============================================= ============== ==============
figure (worst per clock)                      pnr-16         pnr-17
============================================= ============== ==============
routing stage: clk_core setup SS              +76.2 ps       +78.9 ps
routing stage: clk_core hold SS / FF          27.2 / 10.3 ps 27.7 / 10.6 ps
routing stage: clk_cfg setup SS, hold FF      +479.6, 11.1   +481.6, 10.4
routing stage: clk_media setup SS, hold FF    +168.2, 12.9   +158.8, 12.9
shift stage before: clk_core hold SS / FF     -11.0 / -15.6  18.7 / -17.7
shift stage before: clk_media hold FF         -1.4 ps        12.9 ps
shift stage after: clk_core hold SS / FF      27.0 / 10.1    32.0 / 12.5
shift stage after: clk_cfg, clk_media hold FF 10.5, 12.6     14.3, 14.2
hold buffers of the shift stage               47             549
============================================= ============== ==============

pnr-16's routing-stage figures are the router's estimates and its shift
stage's figures before the repair are timing without wires. pnr-17's are
the router's extraction read back. Sign-off's figures of pnr-17 are in
so-13, which passed but read clk_core setup at +42.1 ps against so-12's
+82.1 ps (see pnr-18 below).

Lines of the shift stage's log::

  eco before, shift: clk_core worst hold slack at ff -17.7 ps at u_egress_core.u_sync_link_running.meta$_DFF_P_/D
  [INFO RSZ-0046] Found 8 endpoints with hold violations.
      final |      71 |     549 |            0 |    +0.1% |  12.503 |   0.000 | u_directory.d2_action\[0\]$_DFF_P_/SI
  eco after, shift: clk_core worst hold slack at ff 12.5 ps at u_directory.d2_action[0]$_DFF_P_/SI

Eight endpoints were below zero, and the rest of the 549 buffers lift the
paths between zero and the 10 ps margin. The route, shift and final stages
took 38, 19 and 101 s (``make route`` at commit 7289029, 8 threads for
routing).

pnr-18: functional paths guarded from the shift-mode repair
-----------------------------------------------------------

so-13 found the worst clk_core setup path (``host_wr_addr[11]`` to
``u_ingress.slot_set[0][2]``) 40 ps later than the routing stage had it. The
shift-mode stage had put a BUFx2 on it (``hold16668``). The shift clocks run
at 10 ns, so that stage sees several nanoseconds of setup slack on every path
and takes functional setup slack freely, both with new buffers and by sizing
cells up. Guarding only the nets of each endpoint's worst path was not
enough: the buffer moved to the next path of the same endpoint, and when
every path within the guard had its nets held, the repair sized
``hold15962`` from BUFx2 to BUFx4 on it and the path still lost 12 ps.

The routing stage now lists the nets and cells of every functional path
within 150 ps of setup at SS on its extraction (``setup_guard`` in
``flow/settings.tcl``; up to 1,000 paths per endpoint), and the shift stage
marks them untouchable for its repair and releases them afterwards. Holds in
shift mode that need a buffer on a guarded path would stay unrepaired and
show in the stage's last table; none did.

============================================= ============= ==============
figure (final layout, router's extraction)    pnr-17        pnr-18
============================================= ============= ==============
guarded nets and cells                        none          2,119 on 2,543
                                                            paths
shift-stage hold buffers                      549           609
clk_core setup SS                             +38.7 ps      +78.8 ps
clk_core hold SS / FF                         32.0 / 12.5   30.2 / 11.9
clk_cfg, clk_media hold FF                    14.3, 14.2    14.3, 14.2
cells                                         57,762        57,822
============================================= ============= ==============

The setup figures of this table were timed on ``final.odb`` in a session of
its own, on the router's extraction read back with the functional
constraints. ``make route`` ran at commit 6e4bea7, 8 threads for routing.

