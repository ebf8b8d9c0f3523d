"""GDS merge of the routed layout"""

# Run in KLayout: klayout -zz -r scripts/merge_gds.py -rd tech=LYT -rd layout_file=DEF -rd lefs="..."
#   -rd gds="..." -rd allow_empty=REGEX -rd out=GDS

import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# Read the layout with the kit's layer map
technology = pya.Technology()
technology.load(tech)  # noqa: F821 (given with -rd)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
print(f"merge_gds: reading {layout_file}")  # noqa: F821
layout.read(layout_file, options)  # noqa: F821
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"expected one top cell, found {len(top_cells)}")
top = top_cells[0]

# Read the cell layouts, which fill the empty cells that the DEF placed by name
used = {layout.cell(index).name for index in top.each_child_cell()}
for path in gds.split():  # noqa: F821
    print(f"merge_gds: reading cells from {path}")
    layout.read(path)

# Check that every placed cell has a layout, except those allowed empty
allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
missing = []
empty = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        if allowed is not None and allowed.fullmatch(name):
            empty.append(name)
        else:
            missing.append(name)
if missing:
    fail(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")
print(f"merge_gds: {len(used)} cells placed, {len(empty)} without a layout as allowed: {', '.join(empty)}")

# Keep only the design and what it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)  # noqa: F821
print(f"merge_gds: wrote {out}")  # noqa: F821
