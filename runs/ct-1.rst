ct-1: quadrant gates at their sinks' centre
============================================

The latest clock sinks of pnr-9 are the snoop and eviction read registers of
quadrant 1 (334.4 ps at SS with the router's extraction, 344.3 ps with the
sign-off's, against 350 ps). ``make margins`` traced the latest one to the
port on the sign-off's parasitics::

  clkbuf_leaf_19_u_gate_quadrant_1_clk_gated/Y BUFx6f_ASAP7_75t_SL   340.7 ps at (162.6, 100.7) um
  clkbuf_2_2__f_u_gate_quadrant_1_clk_gated/Y  BUFx16f_ASAP7_75t_SL  300.5 ps at (194.9, 98.8) um
  clkbuf_1_0_0_u_gate_quadrant_1_clk_gated/Y   BUFx12f_ASAP7_75t_SL  265.2 ps at (176.7, 65.9) um
  clkbuf_0_u_gate_quadrant_1_clk_gated/Y       BUFx12f_ASAP7_75t_SL  233.4 ps at (204.5, 98.8) um
  u_gate_quadrant_1.u_cell/GCLK                ICGx4_ASAP7_75t_L     205.3 ps at (248.5, 98.5) um
  clock_trunk_mouth_east/Y                     BUFx16f_ASAP7_75t_SL  173.2 ps at (248.8, 102.6) um
  clock_trunk_root/Y                           BUFx24_ASAP7_75t_SL    30.6 ps at (13.7, 3.0) um

The trunk takes 173 ps to the east mouth, the gate 32 ps and the tree behind
it 135 ps in four levels. The tree is that deep because the quadrant's
registers are spread from x = 111 um to 271 um: 399 of its 1,028 sinks lie
west of x = 200 um, pulled toward the global read mux at the array's west
edge, while the gate sits at the channel mouth at x = 248.8 um.

The trial placed each quadrant gate at the mean x of its sinks (215.6 um for
quadrant 1, 210.7 um for quadrant 3) on the same tap, and was judged at the
clock tree stage against pnr-9's tree:

.. list-table::
   :header-rows: 1

   * - region (SS insertion at the tree stage, ps)
     - pnr-9
     - ct-1
   * - quadrant_0
     - 305.3
     - 311.4
   * - quadrant_1
     - 316.9
     - 319.6
   * - quadrant_2
     - 298.6
     - 302.0
   * - quadrant_3
     - 303.3
     - 305.4
   * - clk_core skew
     - 26.6
     - 25.9

Every quadrant got later, since the tree below the gate kept its four levels
and the gate's input wire grew. The change was not routed and was taken out.
The insertion margin stays as pnr-9 has it, and the spread of the quadrant
registers is listed as its cause.
