ECO
===

The frozen design (release 1.0) is rebuilt by make from its own RTL and
layout scripts, and an ECO never edits them. A change is applied to copies
instead: the RTL, model and testbench part as a patch to a copy of the
sources, and the layout part as edits to a copy of the final routed
database. ``make eco`` does both and writes the result to ``build/eco/``.

The ECO held here is revision 2 (release 1.1). It adds ERR_STATUS.FENCE_ERROR
(bit 5, write 1 to clear), its enable in IRQ_ENABLE bit 5, and the ID
0x5743_4202, as "Corncockle-WCB interface" (sections Fence port and Register
map) specifies.

Files
-----

================= =========================================================
File              Content
================= =========================================================
``change.patch``  RTL, model, testbench and ``design.json`` changes, as a
                  unified diff taken from the project root (applied with
                  ``patch -p1``)
``eco.tcl``       edits to the routed database, in OpenROAD commands
================= =========================================================

A patch without a ``---`` line counts as no change, so text above the first
file header is free for a note. The patch may touch ``rtl/``, ``model/``,
``tb/``, ``macros/`` and ``design.json`` only.

Revision 2
----------

The patch adds two flops to ``wcb_egress_core`` that turn the done pulse of a
failed fence into a two-cycle event, as the other core events are, carries
it to ``wcb_regs``, and widens ERR_STATUS and IRQ_ENABLE to six bits there.
The testbench gets the test ``fence_error``, which ``design.json`` runs after
``errors`` in one entry (``+test=errors,fence_error``, with a fresh power-on
between the two) to keep the bench at twelve runs, and the reference model
gets the new bit.

``eco.tcl`` makes the same change in the routed database with four flops and
fourteen gates, and rewires three existing gates:

================================ ========================================
Added                            Function
================================ ========================================
``fence_error_hold``,            the two-cycle event, on the ungated
``evt_fence_error`` and 3 gates  trunk like the fence flops beside them
``err_status_q[5]`` and 4 gates  set by the event, cleared by a W1C write
``irq_enable_q[5]`` and 2 gates  written with IRQ_ENABLE
1 gate                           bit 5 in the interrupt OR
3 gates                          bit 5 of read data for ERR_STATUS and
                                 IRQ_ENABLE
1 gate                           the ID's bit 1
================================ ========================================

The ID's bit 0 is cleared by taking the ID word's term off the OR of read
data bit 0: its third input is tied to its second. Every existing signal
that the new logic needs (the write and read decodes, the write data of bit
5, the register reset) is found from a register that already uses it, by a
path of pins back through the gates that drive it, so that no synthesis net
name is written into the script. The patched RTL's synthesis restructures
most of the design, so its cones are not copied; the new gates follow the
frozen netlist's own cones of bit 4. ``make eco-equiv`` proves the result
equal to the patched RTL.

Each new flop takes the clock leaf and scan enable net of the nearest flop
of its unit on the same branch (the ungated trunk for the two fence flops,
clk_cfg for the registers) and enters the scan chain just ahead of that
flop. The new cells are placed at the centre of the cells they connect to,
and only they are legalized.

How a change is applied
-----------------------

``make eco`` rebuilds the frozen layout if it is out of date, then:

#. copies ``rtl/``, ``model/``, ``tb/``, ``macros/`` and ``design.json`` to
   ``build/eco/src/`` and applies the patch there;
#. synthesizes the patched copy into ``build/eco/syn/``, or, with an empty
   patch, copies the frozen netlist there;
#. copies ``build/pnr/final.odb`` to ``build/eco/start.odb`` and runs the ECO
   stage (``flow/eco_change.tcl``) on it, which sources ``eco.tcl``;
#. writes ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` to
   ``build/eco/``.

``eco.tcl`` runs after the database, the Liberty of both corners, the
parasitics and the functional constraints are read, and after incremental
global routing has started. The stage then compares every cell and net with
the start. If anything changed, it removes the fillers, legalizes only the
new, resized and moved cells with every other cell locked, takes the wires
off each net whose pins changed or moved, routes those nets again and fills
the rows. If nothing changed, the start database is kept byte for byte.

Timing
------

The stage times the start and the result at SS and FF and prints the worst
setup and hold of each clock (``eco: start, ...`` and ``eco: after the
edits, ...``). Once the frozen design has a sign-off run in
``build/signoff/wcb``, the stage reads that run's parasitics, after checking
that the run read this very layout. The nets that the edits route again take
the router's extraction, and every other net keeps the sign-off's. On those
parasitics the stage agrees with sign-off within 0.7 ps of hold on register
paths (tc-1). Without a sign-off run it times on the router's extraction,
which strays from sign-off by up to 16 ps of setup and 6 ps of hold.

The first line of ``final.def`` names the start, the patch and the edits.

Sign-off and checks
-------------------

The ECO has its own configuration, ``signoff/wcb_eco.toml``. It includes the
locked limits and ``signoff/wcb.common.toml``, which holds every setting that
the frozen design and the ECO share, and reads the files in ``build/eco/``.
Its ``[frozen]`` table keeps every item and layer of the frozen layout, with
the added and touched cells, the fill and the rerouted nets as exceptions,
and its goals bound the cells added, removed, resized and moved. For another
build folder, run it with ``-D build=FOLDER``.

============================= ==============================================
Target                        What it does
============================= ==============================================
``make eco-signoff``          the sign-off of the ECO
``make eco-bench``            the patched testbench, every run and start state
``make eco-faults``           plants each of the 16 faults of
                              ``tests/cases/eco_faults/`` (written by
                              ``scripts/eco_faults.py``) in a copy of the
                              patched RTL and passes when every one makes a
                              bench run fail; about 15 minutes, not part of
                              ``make signoff``
``make eco-faults-negative``  the same check must report a change that no
                              output shows as a survivor
``make eco-equiv``            the patched RTL against its netlist, then the
                              ECO netlist against that netlist
``make eco-scan-sim``         shifts every chain of the ECO netlist
``make eco-reset-sim``        resets the ECO netlist from an unknown state
``make eco-clock-table``      region table on the ECO sign-off's parasitics
``make eco-route-check``      floorplan and scan targets of the ECO layout
``make eco-final-figures``    SLVT share and snoop hit latency
``make handoff``              the hand-off of the ECO layout (release 1.1),
                              also as ``make eco-handoff``
``make handoff-check``        reads that hand-off back
============================= ==============================================

``make signoff`` runs all of them after the frozen design's own sign-off.
