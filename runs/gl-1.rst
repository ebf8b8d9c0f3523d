gl-1: what limits the 950 MHz grade
===================================

This is a record of where the grade's margin lies and what a faster grade
would need. It sets no target.

Worst path of each class at 950 MHz
-----------------------------------

From ``make margins`` on the grade's layout (pnr-22) with so-19's parasitics,
at SS in the functional mode (``build/g950/margins/ss_func.txt``). The plan's
figures before any change were the margins of release 2.0 less the 58.5 ps
that the shorter period takes ("Corncockle-WCB architecture plan", section
Release 2.1: the 950 MHz grade of release 2.0).

============================ ========= ============ ======================================================
class                        so-19     plan, before  worst path
============================ ========= ============ ======================================================
host inputs                  +87.7 ps  about +25 ps  host_wr_addr[31] to u_ingress.slot_set[0][1]
egress ready flags           +88.9 ps                u_egress_core.release_count[0] to evict_ready
clk_core to clk_core         +88.9 ps  about +52 ps  the same path
data macro inputs            +126.5 ps               write_data_fall[88] to u_ram_2.u_macro/wd_in[88], quadrant 3
clk_cfg to clk_core          +171.3 ps               u_regs.age_prescale_q[8] to u_age_scan.reload[15]
write stage to falling edge  +251.9 ps               u_quadrant_2.write_stage[237] to write_data_fall[237]
clk_core to clk_cfg          +448.6 ps               u_reset_sync_core.rst to u_regs.flush_requested_q
quadrant gate enables        +524.1 ps               u_bank_sched.quad_clock_enable[3] to u_gate_quadrant_3 ENA
clk_media to clk_media       +182.7 ps               credit_return to credit[5]
============================ ========= ============ ======================================================

Synthesis and repair at the new period closed the host inputs and the core
paths by sizing and buffering alone, well above the plan's estimate, and no
path needed a change to the RTL, so the grade has no patch. The two
full-cycle classes (host inputs into the ingress slot registers, and the
egress ready flag) bound the grade together, about 88 ps above zero. The
half-cycle stages (the write stage into the falling-edge registers, and from
them into the data macros) and the quadrant gate enables keep more than 120
ps. The sign-off's own worst setup path is the host input path, at +86.1 ps.

Faster grades
-------------

Two probes ran the grade's flow at shorter periods, with a copy of
``constraints/func_950.sdc`` whose two core-side periods were changed, in
build folders of their own (``make route BUILD=build/probeNNN
SYNTH_FUNC_SDC=... PNR_SDC=... FIXED_FLOORPLAN=flow/fixed_floorplan_2.0.tcl``).
Neither was signed off, and their constraints are not in the repository.

========================== ================ ================ ================
figure (router's own)      950 MHz (pnr-22) 975 MHz (pnr-23) 1 GHz (pnr-24)
========================== ================ ================ ================
clk_core period            1,052.6 ps       1,025.6 ps       1,000.0 ps
synthesis, clk_core        -283.0 ps        -152.2 ps        -119.6 ps
after the tree, clk_core   +40.1 ps         +8.2 ps          +37.7 ps
after routing, clk_core    +79.1 ps         +22.6 ps         +54.4 ps
worst endpoint, routed     evict_ready      u_snoop.head_set u_ingress.slot_set
after routing, clk_cfg     +443.9 ps        +424.6 ps        +382.4 ps
shift-mode hold buffers    232              209              254
========================== ================ ================ ================

Both probes closed routing on the router's extraction, and the 1 GHz probe
ended with more slack than the 975 MHz one. Where the repair ends varies by
some 30 ps from run to run, so the timing of the layout does not bound a
grade up to 1 GHz on these figures, and a margin under about 30 ps on the
router's figures is no margin at sign-off. For so-19 the sign-off read +86.1
ps where the router read +79.1 ps.

The bound is the channel. The host offers a line every two core cycles and
the channel takes a block of four lines every eight media cycles, so at
1 GHz the core's 125 M blocks per second equal the channel's 125 M and leave
nothing for credit return, where the channel's bound comes to 2.003 core cycles
per line ("Corncockle-WCB architecture plan", section Release 2.1: the 950 MHz
grade of release 2.0).
The locked bench's stream is too short to show that bound: at 1.000 ns all
twelve runs passed with 2.000 core cycles per line, and the workload did so
for seeds 1 to 8 (the grade's Verilator build, run with ``+period_ns=1.0``).
At 975 MHz the core offers 121.9 M blocks per second, a 2.5% reserve against
the grade's 5%, and the twelve runs passed at 1.0256 ns with 2.000 core
cycles per line.

A 975 MHz grade would need its own constraints and design description in the
manner of this grade, a layout signed off at that period (the probe's +22.6
ps on the router's figures is within the run-to-run spread), and a channel
whose credit return fits in a 2.5% reserve, which is for the channel's
integration to show, since the block's bench can't.
