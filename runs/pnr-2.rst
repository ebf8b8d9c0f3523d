pnr-2: placement at 96 entries
==============================

ENTRIES was set to 96 after pnr-1, and the design was synthesized again
(syn-5: 43,469 cells, 11,120 flops, 6,361 um2 of cells) and placed with the
same scripts.

The core stayed 302.40 x 200.88 um. At 6,361 um2 of cells a 54% core would be
194.4 um high, which cannot hold the 187.2 um bank array and its middle gap,
so the floorplan raised the height by one step and the starting utilization
came out 53.7%. The placed design held 56,099 instances and 34,079 um2 (56%).
Global routing after placement converged from 88,027 overflowing tracks on
the first routes to none, with 15.8% of the routing resource in use.

==============  ==================  ==================
clock           pnr-1 (128)         pnr-2 (96)
==============  ==================  ==================
clk_core        +67.1 ps            +103.7 ps
clk_cfg         +86.0 ps            +85.5 ps
clk_media       +160.6 ps           +149.8 ps
instances       60,055              56,099
==============  ==================  ==================

The worst paths after placement::

  place: clk_core worst setup slack 103.7 ps at u_age_scan.tick_count[7]$_SDFF_PP0_/D
  place: clk_cfg worst setup slack 85.5 ps at cfg_awready
  place: clk_media worst setup slack 149.8 ps at u_egress_media.pend_lines[1]$_DFFE_PP_/D

Placed timing meets every period, with positive slack
on all three clocks. The clock is still ideal here, so the tree's insertion
and skew are not yet in these figures.
