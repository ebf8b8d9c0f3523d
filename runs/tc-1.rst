tc-1: ECO and hand-off timing against sign-off
==============================================

The ECO stage and the hand-off read-back timed the signed-off layout of
pnr-11 (the DEF that the sign-off run in ``build/signoff/wcb`` read, byte for
byte that of pnr-9 and pnr-10) differently from sign-off. The ECO notes gave
-26 ps of hold at SS in an ECO session against +27 ps in the routing stage,
and the hand-off read-back gave 6.4 ps of hold at FF on clk_core against the
sign-off's 10.3 ps. Every session below timed the same endpoints in the func
mode, each in a session of its own on ``build/pnr/final.odb`` or on the
hand-off netlist, and was compared with the sign-off's own slack of each
endpoint (``timing/func/SS`` and ``FF``).

Cause
-----

The ECO stage read the database and the constraints and timed without any
wires. The layout tool's timer sees an extraction only once its SPEF is read
back, and the stage read none. Without wires the hold of
``u_egress_core.header_addr[134]/SI`` read -26.0 ps at SS, where sign-off
finds +30.1 ps, and input hold at FF read -19.6 ps where sign-off finds
+38.5 ps. These are exactly the hold figures that the shift-mode ECO stage
of the flow printed before its repair, which is where the -26 ps of the notes
came from. The +27 ps of the routing stage was not an extraction either: that
stage also never reads its extraction back and prints the router's own
estimates, which happen to lie near sign-off at SS (27.0 against 27.4 ps).

The order of reading mattered as much. The port budgets count from the mean
clock arrival at the registers, and the constraints take their reference
register as they are read. Read before the wires, they count from a register
that is far from the real mean, so host input paths read 10 ps of setup too
much at SS and 5 ps of hold too little at FF even with sign-off's parasitics
read afterwards. Reading sign-off's SPEF once for both corners or once per
corner made no difference here, because ASAP7 has one set of extraction
rules and the SS and FF files of the sign-off run are the same file. Both
corners in one session gave the register paths of one corner a session
within 0.5 ps. Port paths moved by up to 2.7 ps, because such a session
takes a reference register that suits both corners. The sign-off's Liberty
copies (clock gate arcs without their conditions) changed nothing in the
func mode.

The hand-off had three causes. Its SPEF came from the router's extraction,
which reads more capacitance than sign-off's on the same layout (181.4 pF
against 192.8 pF over the 58,724 nets, a median of 10% per net), so register
paths read 10 to 16 ps less setup at SS. None of the extraction engine
versions or options of the router came closer than a median of 8% per net. Its constraints were
read before the wires, so the written SDC counts the clk_core ports from
``u_age_scan.fence_complete_q/CLK``, which sign-off's arrivals put 12.1 ps
before the mean at SS and 7.2 ps before it at FF. That alone gave the 6.4 ps
(``host_wr_data[21]`` to ``u_ingress.slot_data[1][277]``, 14.4 ps at
sign-off): with sign-off's SPEF and the old SDC the read-back found 4.7 ps.
The third cause stays: the hand-off constraints leave out the BUFx4 input
drivers, as the integration notes say, because the models' input tables
stand in for them. Flat timing of an input port therefore reads 2 to 4 ps
less hold at FF, 4 to 5 ps less hold at SS and 10 to 12 ps more setup at SS
than sign-off.

Fix
---

``flow/eco_change.tcl`` reads the sign-off's parasitics before the
constraints when ``ECO_SPEF_DIR`` names the parasitics folder of a sign-off
run, ``SS.spef`` into the SS corner and ``FF.spef`` into the FF corner. It
first finds the DEF that the sign-off's ``report.json`` names among its
inputs, checks its checksum against the file on disk, and checks that the
start database writes the same DEF. Without ``ECO_SPEF_DIR`` the stage
extracts, writes the SPEF and reads it back, and says so. The stage prints
the worst setup and hold of each clock at each corner as ``eco: start, ...``
lines, and the same as ``eco: after the edits, ...``. After edits, the nets
whose wires changed take the router's extraction and every other net keeps
the sign-off's, and the stage stops if any net has lost its parasitics. An
empty edit script still keeps the database byte for byte.

``flow/views.tcl`` reads the parasitics before the constraints. With
``VIEW_SPEF_DIR`` it takes the sign-off's SPEF of each corner, after the
same check of the layout against the sign-off's report, and hands that file
on. Each corner's model is written in a session with that corner alone, and
the abstract, netlist and both modes' constraints in a third session with
both corners, so that the reference registers lie near the mean at both
corners (``u_quadrant_0.snp_data[176]``, 2.6 ps before the mean at SS and
1.7 ps at FF). ``make handoff`` runs the three sessions on the sign-off's
parasitics into ``build/handoff_views`` and copies the views from there.

Sign-off's parasitics are handed off rather than a better extraction,
because the router's extraction could not be brought within a few ps of
sign-off, while the sign-off's files are those of the same layout, checked by
its checksum, and give the sign-off's own figures for every register path.

Slack of the same paths
-----------------------

Slack in ps, func mode. ECO before is the stage as it was, without wires.
ECO after is the stage on the sign-off's parasitics, and ECO extracted its
fallback without them. Hand-off before is the read-back of the release-1.0
hand-off, and after that of the new one, both with the hand-off's netlist,
SPEF and constraints.

.. list-table::
   :header-rows: 1

   * - path (start to endpoint), check
     - sign-off
     - ECO before
     - ECO after
     - ECO extracted
     - hand-off before
     - hand-off after
   * - host_wr_addr[11] to u_ingress.slot_set[2][2]/D, SS setup
     - 61.0
     - 141.5
     - 63.6
     - 58.9
     - 80.4
     - 73.5
   * - u_egress_core.resync_state[1] to evict_ready/D, SS setup
     - 90.6
     - 177.9
     - 89.0
     - 77.9
     - 77.9
     - 89.0
   * - u_quadrant_2.write_data_fall[1] to u_quadrant_1.snp_data[143]/SI, SS setup
     - 108.1
     - 294.7
     - 103.2
     - 92.4
     - 93.8
     - 104.5
   * - u_egress_media.fetch_count[0] to pend_lines[1]/D, SS setup
     - 187.4
     - 273.2
     - 186.6
     - 178.6
     - 178.6
     - 186.6
   * - u_bank_sched.ing_rd_id[1] to u_ingress.fill_slot[0]/SI, SS hold
     - 27.4
     - 26.2
     - 27.4
     - 27.4
     - 27.4
     - 27.4
   * - u_reset_sync_core.rst to u_egress_core.header_addr[134]/SI, SS hold
     - 30.1
     - -26.0
     - 30.0
     - 23.9
     - 23.9
     - 30.0
   * - cfg_bready to u_regs.cfg_bvalid/D, SS hold
     - 33.7
     - 35.3
     - 33.7
     - 34.2
     - 30.2
     - 29.3
   * - u_egress_core.u_sync_link_running.q to write_count[3]/SI, FF hold
     - 10.3
     - 10.9
     - 10.4
     - 10.1
     - 10.1
     - 10.4
   * - cfg_wdata[7] to u_regs.age_prescale_q[7]/D, FF hold
     - 10.4
     - 11.7
     - 10.3
     - 10.1
     - 8.3
     - 7.9
   * - host_wr_data[21] to u_ingress.slot_data[1][277]/D, FF hold
     - 14.4
     - -9.5
     - 12.4
     - 13.7
     - 6.4
     - 10.7
   * - scan_in[4] to u_age_scan.stamp[34][3]/SI, FF hold
     - 38.5
     - -19.6
     - 36.8
     - 35.8
     - 28.5
     - 35.1
   * - u_egress_media.fifo_ren to u_fifo_3 ren_in, FF hold
     - 23.0
     - 5.5
     - 23.7
     - 25.3
     - 25.3
     - 23.7
   * - scan_in[2] to u_egress_core.fifo_wdata[169]/SI, FF setup
     - 218.0
     - 282.8
     - 219.7
     - 225.1
     - 235.3
     - 223.7

The worst slack of each clock, as each session prints it (SS setup, SS
hold, FF hold). The routing stage timed ``7_route.odb``, before the shift
hold buffers, on the router's estimates.

.. list-table::
   :header-rows: 1

   * - clock
     - routing stage
     - sign-off
     - ECO before
     - ECO after
     - hand-off before
     - hand-off after
   * - clk_core
     - 59.1, 27.0, 8.6
     - 61.0, 27.4, 10.3
     - 140.8, -26.0, -19.6
     - 63.6, 27.4, 10.4
     - 77.9, 23.9, 6.4
     - 73.5, 27.4, 9.8
   * - clk_cfg
     - 494.3, 35.3, 10.5
     - 501.5, 33.7, 10.4
     - 534.3, -0.3, -7.2
     - 498.6, 33.7, 9.8
     - 501.3, 30.2, 8.3
     - 506.6, 29.3, 7.6
   * - clk_media
     - 187.9, 36.9, 13.0
     - 187.4, 35.9, 12.8
     - 230.7, 33.6, 5.5
     - 186.6, 35.9, 12.8
     - 178.6, 36.4, 11.9
     - 186.6, 35.9, 11.5

With the sign-off's parasitics the ECO stage agrees with sign-off within
0.7 ps of hold on register paths. Two small differences of the layout tool's
timer remain. Its port budgets count from the mean over the rising-edge
registers (188.8 ps at FF, against 190.5 ps over all registers in
sign-off), so input hold reads up to 2.5 ps low and input setup up to
2.6 ps high. It also credits less clock reconvergence on paths launched by a
falling edge and captured by a rising one (12.2 against 17.3 ps on
``snp_data[143]``), so those read up to 5 ps less setup. The hand-off after
the fix agrees with sign-off on register paths as closely as the ECO stage
does, and its input ports differ by the drivers that it leaves out.

Commands
--------

The ECO stage was run as ``make eco`` runs it, on copies of
``build/pnr/final.odb`` in a scratch folder, with
``ECO_SPEF_DIR=build/signoff/wcb/parasitics`` and without it::

  eco: timing on sign-off's parasitics in build/signoff/wcb/parasitics, of build/pnr/final.def
  eco: start, clk_core at ss: setup +63.6 ps at u_ingress.slot_set[2][2]$_DFFE_PP_/D, hold +27.4 ps at u_ingress.fill_slot[0]$_SDFFE_PP0P_/SI
  eco: start, clk_core at ff: setup +219.7 ps at u_egress_core.fifo_wdata[169]$_DFF_N_/SI, hold +10.4 ps at u_egress_core.write_count[3]$_DFFE_PP_/SI
  eco: start, 189 drivers without parasitics and 0 with some

With empty edits, ``eco.odb`` stayed byte for byte ``final.odb`` and
``eco.def`` differed from ``final.def`` only in its first line, both with
and without the sign-off's parasitics. The stage took 77 s, against 76.6 s
in eco-1. With one buffer resized (``_081236_``, BUFx2 to BUFx4), one net
with a new wire took the router's extraction and the figures stayed those of
the start. Given a sign-off report that names ``7_route.def``, the stage
stopped with ``the start database differs from build/pnr/7_route.def``, and
the views stage likewise refused that report.

The hand-off was built and read back with its make targets in a scratch
folder::

  make handoff-check -o build/pnr/final.stamp MARGIN_DIR=SCRATCH/margins HANDOFF_DIR=SCRATCH/handoff \
    HANDOFF_VIEW_DIR=SCRATCH/handoff_views HANDOFF_CHECK_DIR=SCRATCH/handoff_check

It passed in 40 s, with 0 warnings in every read-back, 160 port figures of
each model within 0.9 ps of flat timing, and no driver with a load left
without parasitics. The LEF is byte for byte that of release-1.0.

Not checked
-----------

The stage was run by hand as ``make eco`` runs it, and ``make eco`` itself
was not run here. ``make signoff`` was not run. The shift mode and the TT corner were not compared path by path. The
routing stage and the shift-mode ECO stage of the flow still time without
reading their extraction back: the routing stage's last figures are the
router's estimates, and the shift-mode hold repair ran on timing without
wires. ``make views`` on its own now writes each corner's model and SPEF
from the router's extraction, and no longer the abstract, netlist and
constraints, which only the hand-off writes. With both corners loaded, the
written constraints repeat each macro's derate once per corner, which reads
back without warnings. The difference in clock reconvergence credit was not
resolved.
