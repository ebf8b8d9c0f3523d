ECO
===

The frozen design is rebuilt by make from its own RTL and layout scripts,
and an ECO never edits them. A change is applied to copies instead: the RTL
and testbench part as a patch to a copy of the sources, and the layout part
as edits to a copy of the final routed database. ``make eco`` does both and
writes the result to ``build/eco/``.

Files
-----

================= =========================================================
File              Content
================= =========================================================
``change.patch``  RTL, model and testbench changes, as a unified diff taken
                  from the project root (applied with ``patch -p1``)
``eco.tcl``       edits to the routed database, in OpenROAD commands
================= =========================================================

Both are empty while no change is asked for. A patch without a ``---`` line
counts as no change, so text above the first file header is free for a note.
The patch may touch ``rtl/``, ``model/``, ``tb/``, ``macros/`` and
``design.json`` only.

How a change is applied
-----------------------

``make eco`` rebuilds the frozen layout if it is out of date, then:

#. copies ``rtl/``, ``model/``, ``tb/``, ``macros/`` and ``design.json`` to
   ``build/eco/src/`` and applies the patch there;
#. synthesizes the patched copy into ``build/eco/syn/``, or, with an empty
   patch, copies the frozen netlist there;
#. copies ``build/pnr/final.odb`` to ``build/eco/start.odb`` and runs the ECO
   stage (``flow/eco_change.tcl``) on it, which sources ``eco.tcl``;
#. writes ``eco.odb``, ``eco.def``, ``eco.v`` and ``eco.gds`` to
   ``build/eco/``.

``eco.tcl`` runs after the database, the Liberty of both corners and the
functional constraints are read, and after incremental global routing has
started. The stage then compares every cell and net with the start. If
anything changed, it removes the fillers, legalizes only the new, resized
and moved cells, takes the wires off each net whose pins changed or moved,
routes those nets again and fills the rows. If nothing changed, the start
database is kept byte for byte.

No tool derives the database edits from the patch. Synthesize the patched
RTL, copy the changed registers' fan-in cones into ``eco.tcl`` (register
names match the netlist, gate and net names do not) and remove the gates
that no longer drive anything.

For edits that need timing, read the parasitics of a sign-off run
(``parasitics/SS.spef`` and ``FF.spef`` in its output folder) with
``read_spef -corner``. Note that extraction in this session, from a database
read back from disk, reported hold up to 53 ps worse at SS (-26 ps against
+27 ps) than the routing stage did in its own session, while sign-off found
no hold miss on that layout.

The first line of ``eco.def`` names the start, the patch and the edits.
After an empty ECO it is the only difference from ``build/pnr/final.def``,
which matters because the frozen check refuses a start that equals the final
layout byte for byte.

Sign-off
--------

The ECO has its own configuration, ``signoff/wcb_eco.toml``. It includes
the locked limits of the design and reads the files in ``build/eco/``. Its
``[frozen]`` table compares ``eco.def`` with ``build/pnr/final.def`` and
keeps everything, as an empty ECO must. When a change arrives, take out of
``keep`` what the change is allowed to alter, or list the edited cells under
``except``, and give the reason. For another build folder, run it with
``-D build=FOLDER``.
