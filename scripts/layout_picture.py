#!/usr/bin/env python3
"""Routed layout picture with the clock plan"""

import argparse
import re
import statistics
import struct
import sys
import time
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
MEMORY_LEFS = ["fakeram7_64x256.lef", "fakeregfile_32x46.lef", "fakeregfile_64x64.lef"]

# Colours
# The routing layers are muted so that the marks stand out.
BACKGROUND = 0x0b0e13
LAYER_COLOURS = {
    "M2": 0x2e4f80,
    "M3": 0x2f6b44,
    "M4": 0x6e5f30,
    "M5": 0x6b3a66,
    "M6": 0x2c6b6b,
    "M7": 0x7c4233,
}
MACRO_FILL = 0x1c2230
MACRO_EDGE = 0x7d8aa3
TRUNK_COLOUR = 0xffc21a
GATE_COLOUR = 0x3ee6ff
MARK_COLOUR = 0xff4fd8
ISLAND_COLOUR = 0x9dff3d
LABEL_COLOUR = 0xffffff
EDGE_COLOUR = 0xc8d2e0

# Sizes in microns, and the text sizes as bitmap font steps
MARGIN_LEFT = 3.0
MARGIN_RIGHT = 3.0
MARGIN_TOP = 9.0
MARGIN_BOTTOM = 9.0
HALO = 0.8
TRUNK_WIDTH = 1.2
GATE_RADIUS = 2.6
GATE_RING = 1.0
MARK_SIZE = 2.4
ISLAND_SIZE = 3.6
BAR = 0.9
TEXT_STEPS = {"large": 5, "small": 3}
TEXT_HALO = 2


def fail(message):
    sys.exit(f"layout_picture: {message}")


def report(message):
    print(f"layout_picture: {message}", flush=True)


def read_layout(def_file, lef_dir):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{lef_dir}/{name}" for name in [TECH_LEF] + CELL_LEFS + MEMORY_LEFS]
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    # Take each cell's size from its LEF, since no cell layouts are given
    config.macro_resolution_mode = 1
    options.warn_level = 0
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def find_layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    fail(f"no layer {name} in the layout")


def bounding_box(boxes):
    result = db.DBox()
    for box in boxes:
        result += box
    return result


def median_point(points):
    return db.DPoint(statistics.median(p.x for p in points), statistics.median(p.y for p in points))


class Overlay:
    """Marks on layers of their own, above the routing"""

    def __init__(self, layout, top):
        self.dbu = layout.dbu
        self.top = top
        self.layers = {}
        for name in ("macro", "macro_edge", "halo", "trunk", "gate", "mark", "edge", "text_large", "text_small",
                     "text_gate", "text_edge", "island"):
            self.layers[name] = layout.layer(db.LayerInfo(1000 + len(self.layers), 0, name))

    def region(self, layer, region):
        self.top.shapes(self.layers[layer]).insert(region)
        self.top.shapes(self.layers["halo"]).insert(region.sized(round(HALO / self.dbu)))

    def bar(self, box, layer="edge"):
        self.region(layer, db.Region(box.to_itype(self.dbu)))

    def ring(self, centre, layer="gate"):
        outer = db.DBox(centre.x - GATE_RADIUS, centre.y - GATE_RADIUS, centre.x + GATE_RADIUS, centre.y + GATE_RADIUS)
        inner = outer.enlarged(-GATE_RING, -GATE_RING)
        ring = db.Region(db.DPolygon.ellipse(outer, 48).to_itype(self.dbu))
        ring -= db.Region(db.DPolygon.ellipse(inner, 48).to_itype(self.dbu))
        self.region(layer, ring)

    def diamond(self, centre, layer="island"):
        half = ISLAND_SIZE / 2
        corners = [db.DPoint(centre.x, centre.y - half), db.DPoint(centre.x + half, centre.y),
                   db.DPoint(centre.x, centre.y + half), db.DPoint(centre.x - half, centre.y)]
        self.region(layer, db.Region(db.DPolygon(corners).to_itype(self.dbu)))

    def text(self, string, layer, anchor, horizontal="centre", vertical="centre"):
        text = db.DText(string, db.DTrans(db.DVector(anchor.x, anchor.y)))
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[horizontal]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "centre": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[vertical]
        self.top.shapes(self.layers[layer]).insert(text)


def show_layers(view, layers):
    view.clear_layers()
    for layer, fill, frame, width in layers:
        node = lay.LayerPropertiesNode()
        node.source_cellview = 0
        node.source_layer_index = layer
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if fill is not None else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)


def render(view, layers, width, height, area, resolution):
    """Render the given layers to an array of RGB rows"""
    show_layers(view, layers)
    # Three times oversampling shades dense routing. The resolution picks the
    # size of the bitmap font.
    pixels = view.get_pixels_with_options(width, height, 1, 3, resolution, area)
    words = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)[2:].reshape(height, width)
    return numpy.stack([(words >> shift) & 0xFF for shift in (16, 8, 0)], axis=-1).astype(numpy.float32)


def rgb(colour):
    return numpy.array([(colour >> 16) & 0xFF, (colour >> 8) & 0xFF, colour & 0xFF], dtype=numpy.float32)


def dilate(mask, radius):
    height, width = mask.shape
    padded = numpy.pad(mask, radius)
    grown = numpy.zeros_like(mask)
    for dy in range(2 * radius + 1):
        for dx in range(2 * radius + 1):
            grown |= padded[dy:dy + height, dx:dx + width]
    return grown


def text_size(view, count, width, height, area, resolution):
    """Measure the width and height of a text of count characters in microns"""
    layout = view.cellview(0).layout()
    layer = layout.layer(db.LayerInfo("probe"))
    probe = db.DText("0" * count, db.DTrans(db.DVector(area.center().x, area.center().y)))
    view.cellview(0).cell.shapes(layer).insert(probe)
    pixels = render(view, [(layer, 0xffffff, 0xffffff, 1)], width, height, area, resolution)
    layout.delete_layer(layer)
    columns = numpy.nonzero(pixels.max(axis=(0, 2)) > 64)[0]
    rows = numpy.nonzero(pixels.max(axis=(1, 2)) > 64)[0]
    if len(columns) == 0:
        fail("the probe text did not render")
    return (columns[-1] - columns[0] + 1) * area.width() / width, (rows[-1] - rows[0] + 1) * area.height() / height


def write_png(path, image):
    """Write RGB rows as a PNG file without filters, which keeps it small"""
    height, width = image.shape[:2]
    rows = numpy.concatenate([numpy.zeros((height, 1), dtype=numpy.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", help="pattern of the cells to mark, such as those that an ECO adds")
    parser.add_argument("--mark-label", default="marked cells", help="legend of the marked cells")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of the spare cells, drawn as one mark per island; empty to leave them out")
    args = parser.parse_args()
    start = time.time()

    # Read the routed layout
    layout = read_layout(args.def_file, args.lef_dir)
    top = layout.top_cell()
    die = top.dbbox()
    report(f"read {args.def_file} in {time.time() - start:.1f} s, die {die.width():.2f} x {die.height():.2f} um")

    # Find the macros, the clock gates and the cells of each unit
    macros = {}
    gates = {}
    unit_points = {}
    unit_pattern = re.compile(r"^(u_[a-z_]+?)(?:_\d+)?\.")
    mark_pattern = re.compile(args.mark) if args.mark else None
    marked = []
    spare_pattern = re.compile(rf"^{re.escape(args.spare_prefix)}(\d+)_") if args.spare_prefix else None
    islands = {}
    for instance in top.each_inst():
        name = instance.property("inst")
        if name is None:
            continue
        master = instance.cell.name
        if mark_pattern and mark_pattern.match(name):
            marked.append(instance.dbbox().center())
        spare = spare_pattern.match(name) if spare_pattern else None
        if spare:
            islands.setdefault(int(spare.group(1)), []).append(instance.dbbox())
            continue
        if master.startswith("fake"):
            macros[name] = instance.dbbox()
        elif master.startswith("ICG"):
            gates[name] = instance.dbbox()
        else:
            match = unit_pattern.match(name)
            if match:
                unit_points.setdefault(match.group(1), []).append(instance.dbbox().center())
    report(f"found {len(macros)} macros, {len(gates)} clock gates and {len(unit_points)} units")
    if mark_pattern:
        report(f"marking {len(marked)} cells that match {args.mark}")
        if not marked:
            fail(f"no cell matches {args.mark}")
    island_centres = []
    for boxes in islands.values():
        centres = [box.center() for box in boxes]
        island_centres.append(db.DPoint(statistics.fmean(p.x for p in centres), statistics.fmean(p.y for p in centres)))
    if islands:
        cells = sum(len(boxes) for boxes in islands.values())
        spread = max(max(bounding_box(boxes).width(), bounding_box(boxes).height()) for boxes in islands.values())
        report(f"found {len(islands)} spare-cell islands of {cells} cells, each within {spread:.1f} um")
    if len(macros) != 24:
        fail(f"{len(macros)} macros, not 24")
    if len(gates) != 6:
        fail(f"{len(gates)} clock gates, not 6")

    # Group the macros by their instance names
    quadrants = {}
    tags = []
    fifos = []
    for name, box in macros.items():
        match = re.match(r"^u_quadrant_(\d+)\.u_ram_\d+\.u_macro$", name)
        if match:
            quadrants.setdefault(int(match.group(1)), []).append(box)
        elif re.match(r"^u_directory\.u_tag_\d+\.u_macro$", name):
            tags.append(box)
        elif re.match(r"^u_fifo_\d+\.u_macro$", name):
            fifos.append(box)
        else:
            fail(f"macro {name} belongs to no group")
    if sorted(quadrants) != [0, 1, 2, 3] or any(len(boxes) != 4 for boxes in quadrants.values()):
        fail("the quadrants do not hold four data macros each")
    if len(tags) != 4 or len(fifos) != 4:
        fail(f"{len(tags)} tag macros and {len(fifos)} FIFO macros, not 4 and 4")
    for unit in ("u_ingress", "u_snoop", "u_regs", "u_age_scan", "u_egress_core"):
        if unit not in unit_points:
            fail(f"no cells of {unit}")

    # Collect the trunk wires and the clock port's wire by net name
    trunk_pattern = re.compile(r"^(clock_trunk_\w+_net|clk_core)$")
    trunk = db.Region()
    trunk_nets = set()
    names_by_id = {}
    for layer_name in LAYER_COLOURS:
        for shape in top.shapes(find_layer(layout, layer_name)).each():
            if shape.prop_id not in names_by_id:
                names_by_id[shape.prop_id] = shape.property("net")
            net = names_by_id[shape.prop_id]
            if net is not None and trunk_pattern.match(net):
                trunk.insert(shape.polygon)
                trunk_nets.add(net)
    report(f"trunk has {trunk.count()} wire shapes on {len(trunk_nets)} nets: {' '.join(sorted(trunk_nets))}")
    if "clk_core" not in trunk_nets or len(trunk_nets) < 2:
        fail("no routed trunk below clk_core")

    # Collect the pins by their names
    pins = {}
    for layer_name in ("M4.LABEL", "M5.LABEL"):
        for shape in top.shapes(find_layer(layout, layer_name)).each():
            if shape.is_text():
                pins[shape.text_string] = shape.text.to_dtype(layout.dbu).trans.disp
    report(f"found {len(pins)} pins")

    def pins_of(pattern):
        found = [point for name, point in pins.items() if re.match(pattern, name)]
        if not found:
            fail(f"no pin matches {pattern}")
        return bounding_box(db.DBox(point, point) for point in found)

    # Set up the view of the top level only
    # The instances are dropped once found, since only the wiring is drawn.
    top.prune_subcells()
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("inst-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "auto")
    area = db.DBox(die.left - MARGIN_LEFT, die.bottom - MARGIN_BOTTOM, die.right + MARGIN_RIGHT, die.top + MARGIN_TOP)
    width = args.width
    height = round(width * area.height() / area.width())

    overlay = Overlay(layout, top)

    # Measure the small font
    characters, line = text_size(view, 20, width, height, area, 1.0 / TEXT_STEPS["small"])
    character = characters / 20

    # A unit's label lies on its cells, where islands are placed too. A label that
    # would cover an island's centre is moved up or down until it clears the mark.
    def clear_of_islands(string, anchor, horizontal="centre", vertical="centre"):
        label_width = len(string) * character
        left = {"left": 0.0, "centre": -label_width / 2, "right": -label_width}[horizontal]
        bottom = {"bottom": 0.0, "centre": -line / 2, "top": -line}[vertical]
        reach = ISLAND_SIZE / 2 + HALO
        for _ in range(4):
            box = db.DBox(anchor.x + left, anchor.y + bottom, anchor.x + left + label_width, anchor.y + bottom + line)
            hidden = [point for point in island_centres if box.contains(point)]
            if not hidden:
                return anchor
            island = hidden[0]
            if box.center().y >= island.y:
                shift = island.y + reach + 0.2 - box.bottom
            else:
                shift = island.y - reach - 0.2 - box.top
            anchor = db.DPoint(anchor.x, anchor.y + shift)
            report(f"label {string} moved by {shift:+.1f} um off the island at {island.x:.1f} {island.y:.1f} um")
        fail(f"no place for the label {string} clear of the islands")

    # Draw the macros, filled below the routing and outlined above it
    for box in macros.values():
        overlay.top.shapes(overlay.layers["macro"]).insert(box)
        overlay.top.shapes(overlay.layers["macro_edge"]).insert(box)

    # Widen the trunk so that it shows at this scale
    trunk.merge()
    overlay.region("trunk", trunk.sized(round(TRUNK_WIDTH / 2 / layout.dbu)))

    # Label the quadrants
    quadrant_boxes = {index: bounding_box(boxes) for index, boxes in quadrants.items()}
    for index, box in quadrant_boxes.items():
        overlay.text(f"quadrant {index}", "text_large", box.center())

    # Label the units of the west strip
    # The directory's name goes above its tag macros, since the trunk runs between them.
    tag_box = bounding_box(tags)
    unit_labels = [
        ("directory", db.DPoint(tag_box.center().x, tag_box.top + 1.5), "centre", "bottom"),
        ("egress FIFO", bounding_box(fifos).center(), "centre", "centre"),
        ("ingress", median_point(unit_points["u_ingress"]), "centre", "centre"),
        ("snoop", median_point(unit_points["u_snoop"]), "centre", "centre"),
        ("registers", db.DPoint(die.left + 2.0, median_point(unit_points["u_regs"]).y), "left", "centre"),
    ]
    for string, anchor, horizontal, vertical in unit_labels:
        anchor = clear_of_islands(string, anchor, horizontal, vertical)
        overlay.text(string, "text_small", anchor, horizontal, vertical)

    # Mark each gate, labelled on the side of the region that it clocks
    # The region names are those of the clock table.
    for name, box in sorted(gates.items()):
        gate = re.sub(r"\.u_cell$", "", name)
        region = "age_scan" if gate == "u_gate_scan" else gate.replace("u_gate_", "")
        if region.startswith("quadrant_"):
            target = quadrant_boxes[int(region.split("_")[1])].center()
        else:
            target = median_point(unit_points["u_" + ("egress_core" if region == "egress" else region)])
        centre = box.center()
        overlay.ring(centre)
        above = target.y > centre.y
        anchor = db.DPoint(centre.x + GATE_RADIUS, centre.y + (1 if above else -1) * GATE_RADIUS)
        overlay.text(region, "text_gate", anchor, "left", "bottom" if above else "top")
        report(f"gate {gate} ({region}) at {centre.x:.1f} {centre.y:.1f} um")

    # Mark the chosen cells as squares, large enough to show at this scale
    for centre in marked:
        half = MARK_SIZE / 2
        overlay.bar(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half), "mark")

    # Mark each spare-cell island at the mean of its cells' centres
    for centre in island_centres:
        overlay.diamond(centre)

    # Name the ports at the die edges
    host = pins_of(r"^host_")
    overlay.bar(db.DBox(host.left, die.top + 0.3, host.right, die.top + 0.3 + BAR))
    overlay.text("host ports", "text_edge", db.DPoint(host.center().x, die.top + 1.0 + BAR), "centre", "bottom")
    media = pins_of(r"^media_")
    overlay.bar(db.DBox(media.left, die.bottom - 0.3 - BAR, media.right, die.bottom - 0.3))
    overlay.text("media ports", "text_edge", db.DPoint(media.center().x, die.bottom - 1.0 - BAR), "centre", "top")
    clocks = pins_of(r"^clk_")
    overlay.bar(db.DBox(clocks.left, die.bottom - 0.3 - BAR, clocks.right, die.bottom - 0.3))
    overlay.text("clocks", "text_edge", db.DPoint(die.left, die.bottom - 1.0 - BAR), "left", "top")
    registers_port = pins_of(r"^cfg_")
    overlay.bar(db.DBox(die.left + 0.3, registers_port.bottom, die.left + 0.3 + BAR, registers_port.top))
    overlay.text("AXI4-Lite", "text_edge", db.DPoint(die.left + 2.0, registers_port.top - 2.0), "left", "top")

    # Explain the marks below the east end of the die, right to left
    legend_y = die.bottom - 1.0 - BAR - 2.5
    right = die.right
    legend = [("regional clock gate", "gate"), ("clk_core trunk", "trunk")]
    if islands:
        legend.insert(0, (f"spare-cell island ({len(islands)})", "island"))
    if marked:
        legend.insert(0, (args.mark_label, "mark"))
    for string, mark in legend:
        overlay.text(string, "text_edge", db.DPoint(right, legend_y), "right")
        right -= len(string) * character + 2.0
        if mark == "mark":
            overlay.bar(db.DBox(right - MARK_SIZE, legend_y - MARK_SIZE / 2, right, legend_y + MARK_SIZE / 2), "mark")
            right -= MARK_SIZE + 8.0
        elif mark == "gate":
            overlay.ring(db.DPoint(right - GATE_RADIUS, legend_y))
            right -= 2 * GATE_RADIUS + 8.0
        elif mark == "island":
            overlay.diamond(db.DPoint(right - ISLAND_SIZE / 2, legend_y))
            right -= ISLAND_SIZE + 8.0
        else:
            overlay.bar(db.DBox(right - 10.0, legend_y - TRUNK_WIDTH / 2, right, legend_y + TRUNK_WIDTH / 2), "trunk")

    # Render the routing and the marks
    marks = overlay.layers
    layers = [(marks["macro"], MACRO_FILL, MACRO_FILL, 1)]
    layers += [(find_layer(layout, name), colour, colour, 1) for name, colour in LAYER_COLOURS.items()]
    layers += [
        (marks["macro_edge"], None, MACRO_EDGE, 3),
        (marks["halo"], BACKGROUND, BACKGROUND, 1),
        (marks["trunk"], TRUNK_COLOUR, TRUNK_COLOUR, 1),
        (marks["gate"], GATE_COLOUR, GATE_COLOUR, 1),
        (marks["island"], ISLAND_COLOUR, ISLAND_COLOUR, 1),
        (marks["mark"], MARK_COLOUR, MARK_COLOUR, 1),
        (marks["edge"], EDGE_COLOUR, EDGE_COLOUR, 1),
    ]
    image = render(view, layers, width, height, area, 0)
    report(f"rendered the layout at {time.time() - start:.1f} s")

    # Put the labels on with a dark halo, one font size at a time
    view.set_config("background-color", "#000000")
    for layer, colour, step in (
        ("text_large", LABEL_COLOUR, TEXT_STEPS["large"]),
        ("text_small", LABEL_COLOUR, TEXT_STEPS["small"]),
        ("text_gate", GATE_COLOUR, TEXT_STEPS["small"]),
        ("text_edge", EDGE_COLOUR, TEXT_STEPS["small"]),
    ):
        text = render(view, [(marks[layer], 0xffffff, 0xffffff, 1)], width, height, area, 1.0 / step)
        alpha = text.max(axis=-1, keepdims=True) / 255.0
        halo = dilate(alpha[..., 0] > 0.15, TEXT_HALO)
        image[halo] = image[halo] * 0.2 + rgb(BACKGROUND) * 0.8
        image = image * (1.0 - alpha) + rgb(colour) * alpha

    # Write the picture
    write_png(args.output, numpy.clip(image.round(), 0, 255).astype(numpy.uint8))
    report(f"wrote {args.output}, {width} x {height} px, in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
