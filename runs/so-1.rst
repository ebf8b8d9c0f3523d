so-1: first whole sign-off run, both modes
==========================================

``signoff run signoff/wcb.toml -j 4`` ran on the layout of run pnr-4 (commit
f96af50 with the RTL of e99eb62), routed and streamed: 54,218 cells, 6,837 taps
and 24 macros on a 306.72 x 205.20 um die. It took 37 minutes and ended
``SIGNOFF FAIL``::

  PASS  size, structure, design, equiv, crossings, lvs, placement, rtl,
        parasitics, corners, grid, power, exceptions, constrained, clocks,
        sdc, routing, macros, drc, goals, lock
  FAIL  bench        16 of 17 items passed
  FAIL  electrical   8 of 13 items passed
  FAIL  slack        34 of 36 items passed
  ERROR coverage     1 of 2 items passed
  FAIL  ir           0 of 2 items passed
  ERROR mutants      0 of 1 items passed
  FAIL  gatesim      22 of 24 items passed
  ERROR record       0 of 1 items passed

Figures from the run: 117.2 mW on the workload window, setup slack +117.8 ps
over all modes and corners, hold slack -22.2 ps, 44,168 synthesized cells.

Misses and their causes:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
     - fix
   * - bench, coverage, mutants, gatesim
     - ``run/test=reset_core: BENCH FAIL FLUSH at the end of a core reset:
       FLUSH_BUSY reads 0 at the FLUSH write's response``
     - The bench in the working tree still tested the old FLUSH behaviour,
       which e99eb62 settled the other way (a FLUSH write in core reset has
       no effect).
     - The bench follows the interface's new row "flush and core reset".
   * - electrical
     - ``slew/func/SS: 221 pins over; worst u_quadrant_0.write_stage[14]/SE
       0.4865 ns (at most 0.32)``
     - The scan enable tree was repaired while scan_en was held by case
       analysis, where its nets carry no slew.
     - The repair lifts the case on scan_en.
   * - electrical
     - ``port_buffers: 11 ports meet logic with no buffer or pad between:
       scan_in[0], ...``
     - Timing repair removed the scan input buffers, which time nothing in the
       functional mode.
     - The scan input buffers are kept as they are.
   * - slack
     - ``hold/shift/FF: -0.022227 ns, u_egress_media.link_running to
       u_egress_core.u_sync_link_running.meta``
     - Hold is repaired in the functional mode alone, where the media
       crossings have only maximum delays.
     - An ECO stage repairs hold in shift mode on the routed design.
   * - ir
     - ``drop/VDD: 6.2116 % (at most 2), 43.5 mV at u_directory.u_tag_0``
     - The macros' M4 supply pins reach the mesh through M5 and M6 straps
       16.2 um apart and M7 straps 32.4 um apart.
     - Closer M6 and M7 straps over the banks, close M5 straps over the
       register files.
   * - record
     - ``runs/signoff.csv has no row for wcb``
     - No run was recorded yet.
     - The next whole run records its figures.

DRC ran on 131 of the die's 651 windows, as the command chooses, and passed.
Antenna is N/A, because the kit has no antenna rules.
