pnr-9: the layout that so-3 signs off
=====================================

``make route views`` on commit db008dc: the frozen RTL of e99eb62, the
frozen outline (core 302.40 x 200.88 um, 53.8% at the floorplan), the clock
trunk with its six regional gates, routing on M2 to M7, 35 hold buffers from
the shift-mode ECO, and the grid of db008dc. The router left no violation and
global routing no overflow. 53,700 standard cells, 6,837 taps and 24 macros.

The flow's own timing after routing (SS setup, FF hold, functional mode)::

  route: clk_core worst setup slack at ss 59.1 ps
  route: 0 router violations, 0 wiring faults
  eco: 35 hold buffers added in shift mode

Clock table (``make clock-table``, late arrivals in ps)::

            region             sinks           gated %      SS insertion           SS skew      FF insertion           FF skew
        quadrant_0              1028               9.8             326.5              11.1             204.8              10.1
        quadrant_1              1028               9.8             334.4               9.0             215.9               6.9
        quadrant_2              1028               9.8             315.8               7.7             198.4               6.1
        quadrant_3              1028               9.8             326.7              19.9             220.6              21.4
          age_scan              1189              11.3             319.4               3.6             194.7               3.7
            egress               970               9.2             313.3               7.0             189.4               8.6
             trunk              4272                               326.4              24.7             202.7              23.8
           clk_cfg               113                               297.5               2.5             174.6               2.1
         clk_media               567                               299.8               4.0             171.2               4.8
          clk_core             10543              59.5             334.4              32.7             220.6              41.7
  clk_core+clk_cfg             10656                               334.4              39.4             220.6              48.1
  clock_table: targets: insertion at most 350 ps, skew at most 80 ps, gated share at least 40%
  clock_table: PASS

The project's own checks of the final layout, run one by one with ``make``
(the same steps that ``make signoff`` runs after the sign-off command)::

  netlist sim: 11191 of 11191 scan flops on 16 chains
  SCAN PASS
  X CHECK PASS
  check_floorplan: utilization: ok (53.8% of the core at the floorplan, target 54% +- 2)
  check_floorplan: PASS
  final_figures: 53700 standard cells, 1135 SLVT (2.1%), 1650 LVT, 50915 RVT; target at most 28%
  final_figures: snoop hit latency at most 5 core cycles over 28 hits without contention; target at most 6
  final_figures: PASS

The clock skew in the table is the spread of all late arrivals of a region,
which is stricter than the skew between launching and capturing registers.
