pnr-1: first placement of the full netlist
==========================================

The first full synthesis at 128 entries (syn-2, 47,456 cells, 11,680 flops)
was taken through the floorplan, the scan flop swap, the power grid and
timing-driven global placement with ``make place``.

The core came out 302.40 x 200.88 um at 54.3% starting utilization, with
6,837 tap and end-cap cells and every one of the 11,680 flops swapped for its
scan twin. The bank array sits flush with the east, north and south edges, the
tag macros by the directory and the FIFO macros on the south edge. The
placed design used 34,581 um2 (57%).

==============  ==================  ==================
clock           synthesis (syn-2)   placement (pnr-1)
==============  ==================  ==================
clk_core        -124.1 ps           +67.1 ps
clk_cfg         +15.6 ps            +86.0 ps
clk_media       +167.6 ps           +160.6 ps
==============  ==================  ==================

The synthesis figures leave high-fanout nets unbuffered, so they overstate the
misses. After placement and repair the worst paths were::

  place: clk_core worst setup slack 67.1 ps at u_quadrant_3.evc_data[245]$_DFFE_PP_/D
  place: clk_cfg worst setup slack 86.0 ps at cfg_awready
  place: clk_media worst setup slack 160.6 ps at u_egress_media.pend_lines[1]$_DFFE_PP_/D

The placed design held 60,055 instances (cells, taps, repair buffers and
macros) against the requirements' estimate of about 50,000. Trial syntheses
at 112 and 96 entries (syn-3, syn-4) gave 45,363 and 43,469 cells, so
ENTRIES was set to 96, the size nearest the estimate. The design is still
over it, and nothing else was cut.

Not run: the clock tree, hold, routing and sign-off. The congestion figures of
this run were not kept. The cfg_awready path is
combinational from the AXI4-Lite valids and has only 152 ps between the two
1000 ps port budgets, so the AXI readies are being registered.
