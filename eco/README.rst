ECO
===

An ECO never edits the layout scripts or the sources of a released layout.
A change is applied to copies instead: the RTL, model and testbench part as
a patch to a copy of the sources, and the layout part as edits to a copy of
the final routed database. ``make eco`` does both on the routed layout of
the main sources (release 2.0) and writes the result to ``build/eco/``.

No change is held here yet. With the empty files below, ``make eco`` keeps
the synthesized netlist, runs the ECO stage on the routed database of
release 2.0 and keeps it, and ``make eco-unchanged`` checks that the ECO's
DEF differs from the final DEF only in its first line, which names the
start, the patch and the edits.

Files
-----

================= =========================================================
File              Content
================= =========================================================
``change.patch``  RTL, model, testbench and ``design.json`` changes, as a
                  unified diff taken from the project root (applied with
                  ``patch -p1``)
``eco.tcl``       edits to the routed database, in OpenROAD commands
``cone.txt``      registers whose next state the change adds or alters
================= =========================================================

A patch without a ``---`` line counts as no change, so text above the first
file header is free for a note. The patch may touch ``rtl/``, ``model/``,
``tb/``, ``macros/`` and ``design.json`` only.

Release 1.1
-----------

The ECO of release 1.1 (revision 2 on the frozen layout of release 1.0) is
kept in release 1.1's commit, with its patch, edits and cone in that commit's
``eco/``. ``make r1-eco`` unpacks the commit into ``build/r1/tree``, rebuilds
release 1.0's layout there and applies the ECO to 1.0's own sources and
database, and ``make signoff-1x`` signs both off with ``signoff/wcb.toml``
and ``signoff/wcb_eco.toml``. Release 2.0 holds revision 2 in its main
sources, so its patch is empty.
