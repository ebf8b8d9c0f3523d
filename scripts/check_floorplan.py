#!/usr/bin/env python3
"""Floorplan and scan check of the placed block"""

import argparse
import glob
import math
import re
import sys

BANK = "fakeram7_64x256"
TAG = "fakeregfile_32x46"
FIFO = "fakeregfile_64x64"
TAP = "TAPCELL_"
UTILIZATION_TOLERANCE = 2.0
CORNER_REACH = 20.0
EDGE_TOLERANCE = 0.5
SCAN_CHAINS = 16

# Pin edge of a macro whose pins lie on its left side, by DEF orientation
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

failures = []


def report(name, good, detail):
    print(f"check_floorplan: {name}: {'ok' if good else 'FAIL'} ({detail})")
    if not good:
        failures.append(name)


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        with open(path) as text:
            name = None
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        sys.exit(f"check_floorplan: no cell sizes found in {lef_dir}")
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(),
              "supply_pin_layers": set(), "scanchains": None}
    section = None
    entry = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif words[0] == "ROW":
                layout["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "SCANCHAINS") and section is None:
                section = words[0]
                if section == "SCANCHAINS":
                    layout["scanchains"] = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    store_entry(layout, section, entry.strip())
                    entry = ""
    if "die" not in layout or "dbu" not in layout:
        sys.exit(f"check_floorplan: {path} has no DIEAREA or UNITS")
    return layout


def store_entry(layout, section, entry):
    dbu = layout["dbu"]
    words = entry.split()
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        place = (match.group(1), float(match.group(2)) / dbu, float(match.group(3)) / dbu, match.group(4)) if match else None
        layout["components"][words[1]] = (words[2], place)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", entry)
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            layout["supply_pin_layers"].update(re.findall(r"\+ LAYER (\w+)", entry))
        elif match:
            layout["pins"][words[1]] = (layer.group(1) if layer else None,
                                        float(match.group(2)) / dbu, float(match.group(3)) / dbu)
        else:
            layout["pins"][words[1]] = (None, None, None)
    elif section == "NETS":
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        layout["nets"][words[1]] = pins
    elif section == "SPECIALNETS":
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))


def macro_box(layout, sizes, name):
    master, place = layout["components"][name]
    width, height = sizes[master]
    if place[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[1], place[2], place[1] + width, place[2] + height)


def check_utilization(floorplan, sizes, settings):
    margin = float(settings["core_margin"])
    die = [value / floorplan["dbu"] for value in floorplan["die"]]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    cells = 0.0
    macros = 0.0
    for master, _ in floorplan["components"].values():
        if master not in sizes:
            sys.exit(f"check_floorplan: no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if master.startswith(TAP):
            continue
        if master in (BANK, TAG, FIFO):
            macros += area
        else:
            cells += area
    target = 100 * float(settings["core_utilization"])
    utilization = 100 * (cells + macros) / core_area
    report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core at the floorplan, target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
    width = die[2] - die[0] - 2 * margin
    height = die[3] - die[1] - 2 * margin
    aspect = float(settings["core_aspect"])
    report("outline", abs(width / height - aspect) <= 0.02 * aspect,
           f"core {width:.2f} x {height:.2f} um, width over height {width / height:.3f}, target {aspect}")
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_macros(layout, sizes, settings, core):
    halo = float(settings["macro_halo"])
    channel = float(settings["bank_channel"])
    strip_channel = float(settings["strip_channel"])
    macros = {name: macro_box(layout, sizes, name) for name, (master, _) in layout["components"].items()
              if master in (BANK, TAG, FIFO)}
    counts = {kind: sum(1 for master, _ in layout["components"].values() if master == kind) for kind in (BANK, TAG, FIFO)}
    report("macro count", counts == {BANK: 16, TAG: 4, FIFO: 4},
           ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    banks = [box for name, box in macros.items() if layout["components"][name][0] == BANK]
    if banks:
        east = max(box[2] for box in banks)
        south = min(box[1] for box in banks)
        north = max(box[3] for box in banks)
        flush = abs(east - core[2]) < 0.01 and abs(south - core[1]) < 0.01 and abs(north - core[3]) < 0.01
        report("bank array", flush, f"east {east:.2f}, south {south:.2f}, north {north:.2f} against core "
               f"{core[2]:.2f}, {core[1]:.2f}, {core[3]:.2f}")
    bad = []
    for name, box in macros.items():
        master, place = layout["components"][name]
        side = PIN_SIDE.get(place[3])
        if place[0] not in ("FIXED", "FIRM"):
            bad.append(f"{name} is {place[0]}")
            continue
        if side is None:
            bad.append(f"{name} is turned {place[3]}")
            continue
        edge = box[0] if side == "west" else box[2]
        room = edge - core[0] if side == "west" else core[2] - edge
        for other, other_box in macros.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if side == "west" and other_box[2] <= box[0]:
                room = min(room, box[0] - other_box[2])
            if side == "east" and other_box[0] >= box[2]:
                room = min(room, other_box[0] - box[2])
        need = channel if master == BANK else strip_channel
        if room < need - 0.01:
            bad.append(f"{name} ({place[3]}) has {room:.1f} um before its {side} pin edge, needs {need:.1f}")
    report("macro orientation", not bad, "; ".join(bad) if bad else
           f"{len(macros)} macros fixed, each pin edge facing a free channel")
    return macros


def check_keepouts(layout, macros, settings):
    halo = float(settings["macro_halo"])
    dbu = layout["dbu"]
    site_height = 0.27
    inside = []
    for name, box in macros.items():
        for row in layout["rows"]:
            x0 = row[1] / dbu
            y0 = row[2] / dbu
            x1 = x0 + row[3] * row[4] / dbu
            y1 = y0 + site_height
            if x0 < box[2] + halo - 0.01 and x1 > box[0] - halo + 0.01 and \
                    y0 < box[3] + halo - 0.01 and y1 > box[1] - halo + 0.01:
                inside.append(name)
                break
    report("keep-outs", not inside and bool(layout["rows"]),
           f"rows inside the {halo} um halo of {', '.join(inside[:4])}" if inside else
           f"no row within {halo} um of any of {len(macros)} macros")
    taps = sum(1 for master, _ in layout["components"].values() if master.startswith(TAP))
    report("taps", taps > 0, f"{taps} taps and end caps")


def pin_edge(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), distances


def check_pins(layout, settings, macros):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    array_x0 = min((box[0] for name, box in macros.items() if layout["components"][name][0] == BANK), default=die[2])
    layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    rules = [
        ("host_", "north", lambda x, y: x < array_x0, "over the west strip"),
        ("media_", "south", lambda x, y: x < array_x0, "beside the FIFO, west of the bank array"),
        ("cfg_", "west", lambda x, y: True, ""),
        ("scan_", "west", lambda x, y: y < (die[1] + die[3]) / 2, "in the south half"),
        ("clk_", None, lambda x, y: math.hypot(x - die[0], y - die[1]) <= CORNER_REACH, "southwest corner"),
        ("rst_", None, lambda x, y: math.hypot(x - die[0], y - die[1]) <= CORNER_REACH, "southwest corner"),
    ]
    for prefix, edge, where, words in rules:
        names = [name for name in layout["pins"] if name.startswith(prefix)]
        bad = []
        for name in names:
            layer, x, y = layout["pins"][name]
            if x is None:
                bad.append(f"{name} is not placed")
                continue
            side, distances = pin_edge(die, x, y)
            if distances[side] > EDGE_TOLERANCE:
                bad.append(f"{name} is {distances[side]:.2f} um inside the die")
            elif edge is not None and side != edge:
                bad.append(f"{name} is on the {side} edge")
            elif not where(x, y):
                bad.append(f"{name} at ({x:.2f}, {y:.2f}) is not {words}")
            elif layer not in layers:
                bad.append(f"{name} is on {layer}")
        expect = f"{edge} edge {words}".strip() if edge else words
        report(f"pins {prefix}*", names and not bad,
               "; ".join(bad[:5]) + (f" and {len(bad) - 5} more" if len(bad) > 5 else "") if bad else
               f"{len(names)} on the {expect}, on {'/'.join(sorted(layers))}" if names else "no such pins")


def check_layers(layout, settings, pdn_path):
    order = [f"M{index}" for index in range(1, 10)]
    signal_top = settings.get("max_routing_layer", "")
    supply = settings.get("supply_layers", "").split()
    bottom = settings.get("min_routing_layer", "")
    report("signal layers", bottom in order and signal_top in order and
           order.index(bottom) <= order.index(signal_top) <= order.index("M7"),
           f"signals on {bottom} to {signal_top}, the plan allows M1 to M7")
    with open(pdn_path) as text:
        grid = text.read()
    striped = set(re.findall(r"add_pdn_stripe\b[^\n]*-layer (M\d)", grid))
    report("supply layers", supply == ["M8", "M9"] and {"M8", "M9"} <= striped and {"M8", "M9"} <= layout["special_layers"],
           f"mesh on {' '.join(sorted(striped & {'M8', 'M9'}))} in the grid script, "
           f"{' '.join(sorted(layout['special_layers'] & {'M8', 'M9'}))} in the layout")
    report("supply pins", layout["supply_pin_layers"] == {settings.get("top_pin_layer")},
           f"block supply pins on {' '.join(sorted(layout['supply_pin_layers'])) or 'nothing'}")
    high = [name for name, (layer, _, _) in layout["pins"].items() if layer in ("M8", "M9")]
    report("signal pins", not high, f"{len(high)} signal pins on M8 or M9")


def check_scan(layout, spare_prefix):
    plain = [name for name, (master, _) in layout["components"].items() if re.match(r"DFF[HL]QN", master)]
    flops = {name for name, (master, _) in layout["components"].items() if master.startswith("SDF")}
    spares = {name for name in flops if spare_prefix and name.startswith(spare_prefix)}
    scan = flops - spares
    report("scan flops", not plain and bool(scan),
           f"{len(scan)} scan flops, {len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else "")
           + (f", {len(spares)} spare flops apart" if spare_prefix else ""))
    pins_of = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    masters = {name: master for name, (master, _) in layout["components"].items()}

    # Trace a scan input back through repair buffers and inverter pairs
    def source(net, depth=0):
        for instance, pin in layout["nets"].get(net, []):
            if instance in scan and pin == "QN":
                return instance
            if instance == "PIN" and pin.startswith("scan_in"):
                return pin
            if pin == "Y" and re.match(r"(BUF|HB|INV|CKINV)", masters.get(instance, "")) and depth < 50:
                return source(pins_of[instance].get("A"), depth + 1)
        return None

    # Keep every spare flop out of the chains
    if spare_prefix:
        chained = [flop for flop in sorted(spares) if source(pins_of.get(flop, {}).get("SI")) is not None
                   or any(instance in scan for instance, _ in layout["nets"].get(pins_of.get(flop, {}).get("QN"), []))]
        report("spare flops", bool(spares) and not chained,
               f"{len(spares)} spare flops, {len(chained)} in a chain" + (f", such as {chained[0]}" if chained else ""))

    sources = {flop: source(pins_of.get(flop, {}).get("SI")) for flop in scan}
    looped = sum(1 for flop, start in sources.items() if start == flop)
    if looped == len(scan):
        print(f"check_floorplan: scan chains: not stitched yet ({looped} scan inputs hold their own flop)")
        return
    heads = sorted({start for start in sources.values() if start and start.startswith("scan_in")})
    report("scan chains", looped == 0 and len(heads) == SCAN_CHAINS,
           f"{len(scan) - looped} flops stitched, {looped} left unstitched, {len(heads)} chains start at scan_in")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    for key in ("core_utilization", "core_aspect", "core_margin", "macro_halo", "bank_channel", "strip_channel",
                "pin_layer_horizontal", "pin_layer_vertical", "max_routing_layer", "supply_layers", "top_pin_layer"):
        if key not in settings:
            sys.exit(f"check_floorplan: {' '.join(arguments.settings)} does not set {key}")
    sizes = read_lef_sizes(arguments.lef_dir)
    print(f"check_floorplan: reading {arguments.floorplan} and {arguments.placed}")
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    core = check_utilization(floorplan, sizes, settings)
    macros = check_macros(placed, sizes, settings, core)
    check_keepouts(placed, macros, settings)
    check_pins(placed, settings, macros)
    check_layers(placed, settings, arguments.pdn)
    check_scan(placed, settings.get("spare_prefix"))

    if failures:
        print(f"check_floorplan: FAIL on {len(failures)} checks: {', '.join(failures)}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
