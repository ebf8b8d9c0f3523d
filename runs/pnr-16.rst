pnr-16: quadrant registers held in their channels
=================================================

The first layout of release 2.0 (pnr-15) ran the flow of 1.0 unchanged on the
128-entry netlist: 47,230 cells, 6,822.3 um2, core 304.56 x 203.04 um at
53.5%. It routed cleanly, but quadrant 1's clock region reached 351.1 ps at
SS on the router's extraction. The timing-driven placer drew part of each
quadrant's snoop and eviction read registers west toward the global read mux,
so quadrant 1's tree took 150 to 158 ps below its gate against 95 to 124 ps
for the others, and the balancing rounds delayed every other region to match.

Holding only the 512 read registers of each quadrant in its channel moved the
write stages west instead, up to 140 um from the macros' write data pins, and
a region keeps every other cell out, so the read muxes and clock buffers were
pushed between the rows (placement setup -419 ps). ``flow/place.tcl`` now
holds every register behind the quadrant's gate (1,024, with a check that the
512 read registers are among them) and the logic that starts and ends in the
quadrant (2,560 cells) in a region over the channel, found from the gate's
fanout and the macros' positions. The regions are removed after legalization,
so the tree builder and the repairs can use the channels. The cycle after the
read registers now carries the distance to the mux.

================================== ===================== =====================
figure (SS unless noted)           pnr-15                pnr-16
================================== ===================== =====================
CTS: quadrant 1 tree below gate    150.3 to 158.1 ps     102.3 to 103.9 ps
CTS: read register to response     +265.8 ps             +207.8 ps
CTS: clk_core setup / FF hold      +58.7 / 10.8 ps       +67.0 / 10.1 ps
route: quadrants 0 / 1 / 2 / 3     345.9 / 351.1 /       301.2 / 290.5 /
                                   341.6 / 344.5 ps      287.3 / 307.1 ps
route: age_scan / egress / trunk   325.9 / 314.7 /       285.1 / 283.8 /
                                   336.0 ps              299.7 ps
route: clk_core skew SS (FF)       46.3 (46.2) ps        35.9 (34.6) ps
route: with clk_cfg                49.2 ps               45.1 ps
route: setup core / cfg / media    +47.6 / +492.0 /      +76.2 / +479.6 /
                                   +151.0 ps             +168.2 ps
route: hold SS / FF (clk_core)     23.1 / 10.4 ps        27.2 / 10.3 ps
================================== ===================== =====================

The age scanner's gate drives 1,557 sinks in a three-level tree of 107.5 to
113.9 ps and needs no budget of its own. Gated share is 59.8%. Global routing
left no edge short of tracks, the router 0 violations, and the shift-mode
stage added 47 hold buffers. Placement's own estimate now reads -48.7 ps (the
write bus from the scheduler into quadrant 3's channel), which the repair at
the clock tree stage closes. A repair inverter of the clock kind on one scan
input made the floorplan check lose a chain at placement, so the check now
follows CKINV cells too. The sign-off's region table of this layout is in
so-12.
