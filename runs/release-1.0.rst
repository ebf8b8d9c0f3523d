release-1.0: sign-off with the release bars and the hand-off
=============================================================

Release 1.0 is commit a6a3520. It was cloned afresh into a folder beside the
specification's lock, with ``build/`` linked to an empty folder, and these
ran in order (23:28 to 00:09)::

  make route views THREADS=4
  signoff run signoff/wcb.toml --release -j 4
  make handoff handoff-check LAYOUT_RUN=pnr-11 THREADS=4

The layout rebuilt from the commit (run pnr-11) is byte for byte the final DEF
of pnr-10 and pnr-9. The sign-off took 34 minutes 54 seconds, and its
report.json holds ``release: true``. Its verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 689 s
  PASS  coverage     3 of 3 items passed, 855 s
  PASS  mutants      2 of 2 items passed, 2024 s
  PASS  drc          3 of 3 items passed, 2082 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of so-4: setup +61.0 ps, hold +10.3 ps, static drop
0.76%, 117.2 mW, 99.7% of lines and 98.3% of branches, 29 of 30 and 20 of 20
mutants. Nothing was open: the tree has no ``signoff/pending``.

``make handoff`` then took 16 s on the built views and wrote 11 files and the
manifest::

  handoff_manifest: 11 files at commit a6a352091557, tree clean, layout run pnr-11
  clock_table: PASS
  handoff-check: PASS (abstract, model, netlist, constraints and parasitics read back at SS and FF)

The read-back loaded the LEF with each corner's model and the netlist with
each corner's SPEF in both modes, each in a session of its own, with 0
warnings in all six. It found every one of the 1,091 LEF pins on the side,
layer and position of the final DEF. It then set the model's figures beside
flat timing of the same ports at the same corner, 160 at each corner, and the
largest difference was 0.9 ps at SS and 0.6 ps at FF. Some lines at SS in the
functional mode (setup and hold are the model's check values at an input,
late and early its clock-to-output)::

  port                   figure clock        model ps    flat ps     diff
  host_wr_valid          setup  clk_core        143.9      143.9      0.0
  host_wr_valid          hold   clk_core        215.4      215.4      0.0
  host_wr_ready          late   clk_core        610.7      610.1      0.5
  host_rsp_data[0]       late   clk_core        564.9      564.4      0.6
  host_rsp_data[0]       early  clk_core        480.9      481.0     -0.1
  media_cr_valid         setup  clk_media       -89.0      -89.0      0.0
  cfg_rdata[0]           late   clk_cfg         485.4      485.0      0.3

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - content
   * - wcb.gds
     - 148,634,460
     - layout, macros as empty cells
   * - wcb.lef
     - 179,663
     - abstract
   * - wcb.v
     - 7,357,449
     - final netlist with scan
   * - wcb_ss.lib, wcb_ff.lib
     - 2,969,537 and 2,978,654
     - timing models
   * - wcb_ss.spef, wcb_ff.spef
     - 131,185,657 and 131,185,702
     - parasitics
   * - wcb_func.sdc, wcb_shift.sdc
     - 420,017 and 421,890
     - constraints of both modes
   * - region_clock_table.txt, region_table.rst
     - 1,839 and 1,637
     - the region clock table
   * - MANIFEST.txt
     - 1,239
     - sizes, SHA-256, commit, layout run

Every file but the GDS and the region table has the checksum of the ms-2
hand-off of commit 406ee20. The GDS differs only in the time stamps that the
merge writes, and the region table only in its title, which names the layout
run.

Open at the release
-------------------

Nothing fails. These stand as listed in the README: one mutant (bit 3 of the
egress reserved-slot sum) survives and is argued equivalent in mut-3.rst; the
insertion delay leaves 5.7 ps at SS; the DRC deck ran on 131 of the die's 651
windows that the sign-off drew; the kit has no antenna rules; the 24 macros
have typical-only views, so every figure that rests on them is an estimate.
