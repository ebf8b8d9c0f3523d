#!/usr/bin/env python3
"""Spare cell check of the placed block"""

import argparse
import glob
import math
import re
import sys
from collections import Counter

REACH = 27.0
NEIGHBOURS = 20
SITE_HEIGHT = 0.27
SCAN_CHAINS = 16
PREFIX = "spare_"
UNCOUNTED = re.compile(r"(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
TAG_MACROS = [f"u_directory.u_tag_{index}.u_macro" for index in range(4)]

# Master and data inputs of each role in an island
FLOP = ("SDFHx1_ASAP7_75t_R", ("D", "SI", "SE"))
ROLES = {
    "flop_0": FLOP, "flop_1": FLOP,
    "inv_0": ("INVx2_ASAP7_75t_R", ("A",)), "inv_1": ("INVx2_ASAP7_75t_R", ("A",)),
    "nand_0": ("NAND2x1_ASAP7_75t_R", ("A", "B")), "nand_1": ("NAND2x1_ASAP7_75t_R", ("A", "B")),
    "nor_0": ("NOR2x1_ASAP7_75t_R", ("A", "B")), "nor_1": ("NOR2x1_ASAP7_75t_R", ("A", "B")),
    "aoi": ("AOI22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2")),
    "oai": ("OAI22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2")),
    "xor": ("XOR2x2_ASAP7_75t_R", ("A", "B")),
    "buf": ("BUFx4_ASAP7_75t_R", ("A",)),
    "tie": ("TIELOx1_ASAP7_75t_R", ()),
}
FLOPS = ("flop_0", "flop_1")
PORT_REGION = {"clk_core": "trunk", "clk_cfg": "clk_cfg", "clk_media": "clk_media"}
REGIONS = ["quadrant_0", "quadrant_1", "quadrant_2", "quadrant_3", "age_scan", "egress", "trunk", "clk_cfg",
           "clk_media"]

failures = []


def report(name, good, detail):
    print(f"check_spares: {name}: {'PASS' if good else 'FAIL'} ({detail})")
    if not good:
        failures.append(name)


def listed(items, limit=4):
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(sorted(items)[:limit]) + more


def read_lef(lef_dir):
    cells = {}
    for path in sorted(glob.glob(f"{lef_dir}/*.lef")):
        with open(path) as text:
            name = pin = None
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name, pin = words[1], None
                    cells[name] = {"size": None, "block": False, "outputs": set()}
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    cells[name]["block"] = True
                elif name and words[:1] == ["PIN"] and len(words) > 1:
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    cells[name]["outputs"].add(pin)
    if not any(cell["size"] for cell in cells.values()):
        sys.exit(f"check_spares: no cell sizes found in {lef_dir}")
    return cells


def read_def(path):
    layout = {"components": {}, "nets": {}, "rows": [], "uncounted": Counter()}
    section = None
    entry = ""
    routing = False
    try:
        text = open(path)
    except OSError as error:
        sys.exit(f"check_spares: cannot read {path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None and words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif section is None and words[0] == "ROW":
                if len(words) < 12 or words[6] != "DO" or words[8:10] != ["BY", "1"]:
                    sys.exit(f"check_spares: {path}:{number}: cannot read '{line.strip()}'")
                layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif section is None and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                entry += " " + line.strip()
                if entry.endswith(";"):
                    store_component(layout, entry)
                    entry = ""

            # Keep a net's pins and skip its wiring
            elif section == "NETS":
                if words[0] == "-":
                    entry, routing = "", False
                routing = routing or words[0] in ("+", "NEW")
                if not routing:
                    entry += " " + line.split(" + ")[0]
                if line.rstrip().endswith(";"):
                    layout["nets"][entry.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    if "dbu" not in layout or not layout["components"]:
        sys.exit(f"check_spares: {path} has no UNITS or no COMPONENTS")
    return layout


def store_component(layout, entry):
    words = entry.split()
    if UNCOUNTED.match(words[2]):
        layout["uncounted"][words[2].split("_")[0]] += 1
        return
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    dbu = layout["dbu"]
    place = (match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4)) if match else None
    layout["components"][words[1]] = (words[2], place)


def box(layout, cells, name):
    master, place = layout["components"][name]
    if place is None:
        sys.exit(f"check_spares: {name} is not placed")
    if not cells.get(master, {}).get("size"):
        sys.exit(f"check_spares: no LEF size for {master}")
    width, height = cells[master]["size"]
    if place[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[1], place[2], place[1] + width, place[2] + height


def centre(layout, cells, name):
    x0, y0, x1, y1 = box(layout, cells, name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def find_islands(layout, cells):
    islands = {}
    stray = []
    for name in layout["components"]:
        match = re.fullmatch(rf"{PREFIX}(\d+)_(\w+)", name)
        if match and match.group(2) in ROLES:
            islands.setdefault(int(match.group(1)), {})[match.group(2)] = name
        elif name.startswith(PREFIX):
            stray.append(name)
    centres = {}
    for number, members in islands.items():
        points = [centre(layout, cells, name) for name in members.values()]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return islands, centres, stray


def check_mix(layout, cells, islands, stray):
    master = {name: layout["components"][name][0] for members in islands.values() for name in members.values()}
    bad = [f"{PREFIX}{number} lacks {listed(set(ROLES) - set(members))}"
           for number, members in islands.items() if set(members) != set(ROLES)]
    bad += [f"{name} is {master[name]}" for members in islands.values()
            for role, name in members.items() if master[name] != ROLES[role][0]]
    bad += [f"{name} is not an island cell" for name in stray]
    area = sum(math.prod(cells[kind]["size"]) for kind in master.values())
    macros = sum(1 for kind, _ in layout["components"].values() if cells.get(kind, {}).get("block"))
    placed = len(layout["components"]) - macros
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(layout["uncounted"].items())) or "none"
    share = 100 * len(master) / max(placed, 1)
    summary = (f"{len(islands)} islands, {len(master)} cells, {area:.1f} um2, {share:.2f}% of {placed} placed "
               f"instances, counted as standard cells without fill, taps and decaps ({left_out} left out) "
               f"and with the {macros} macros apart")
    report("mix", not bad, f"{listed(bad)}; {summary}" if bad else summary)

    # Report the placed utilization with and without the spares
    # The core is the extent of the rows, and the cells are those counted
    # above, with the macros.
    x0 = min(row[0] for row in layout["rows"]) / layout["dbu"]
    y0 = min(row[1] for row in layout["rows"]) / layout["dbu"]
    x1 = max(row[0] + row[2] * row[3] for row in layout["rows"]) / layout["dbu"]
    y1 = max(row[1] for row in layout["rows"]) / layout["dbu"] + SITE_HEIGHT
    core = (x1 - x0) * (y1 - y0)
    used = sum(math.prod(cells[kind]["size"]) for kind, _ in layout["components"].values()
               if cells.get(kind, {}).get("size"))
    print(f"check_spares: placed utilization {100 * used / core:.2f}% with the spares, "
          f"{100 * (used - area) / core:.2f}% without, of a {x1 - x0:.2f} x {y1 - y0:.2f} um core")


def check_ties(layout, islands, pins_of):
    bad = []
    for number, members in sorted(islands.items()):
        low = f"{PREFIX}{number}_low"
        expected = {(name, pin) for role, name in members.items() for pin in ROLES[role][1]}
        expected.add((members.get("tie"), "L"))
        held = set(layout["nets"].get(low, []))
        bad += [f"{name}/{pin} is on {pins_of.get(name, {}).get(pin, 'no net')}" if name else
                f"island {number} has no tie cell" for name, pin in sorted(expected - held, key=str)]
        bad += [f"{low} also holds {name}/{pin}" for name, pin in sorted(held - expected)]
    inputs = sum(len(ROLES[role][1]) for members in islands.values() for role in members)
    report("ties", not bad, listed(bad) if bad else
           f"{inputs} spare data inputs, each on its own island's tie net, which holds nothing else")


def check_outputs_and_fixed(layout, islands, pins_of):
    outputs = [(name, "QN" if role in FLOPS else "Y") for members in islands.values()
               for role, name in members.items() if role != "tie"]
    driven = [f"{name}/{pin} drives {pins_of[name][pin]}" for name, pin in outputs
              if len(layout["nets"].get(pins_of.get(name, {}).get(pin), [])) > 1]
    report("outputs", not driven, listed(driven) if driven else f"{len(outputs)} spare outputs, all open")
    names = [name for members in islands.values() for name in members.values()]
    loose = [f"{name} is {layout['components'][name][1][0]}" for name in names
             if layout["components"][name][1][0] != "FIXED"]
    report("fixed", not loose, listed(loose) if loose else f"{len(names)} spare instances FIXED")


def trace_clock(layout, cells, pins_of, net):
    for _ in range(50):
        pins = layout["nets"].get(net)
        if pins is None:
            return None, f"no net {net}" if net else "no net"
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if ports:
            return PORT_REGION.get(ports[0]), ports[0]
        drivers = [(instance, pin) for instance, pin in pins if instance in layout["components"]
                   and pin in cells.get(layout["components"][instance][0], {}).get("outputs", ())]
        if len(drivers) != 1:
            return None, f"{net} has {len(drivers)} drivers"
        instance = drivers[0][0]
        master = layout["components"][instance][0]
        if master.startswith("ICG"):
            region = instance.removesuffix(".u_cell").removeprefix("u_gate_")
            return ("age_scan" if region == "scan" else region), instance
        if not BUFFER.match(master):
            return None, f"{net} is driven by {instance} ({master})"
        net = pins_of.get(instance, {}).get("A")
    return None, f"more than 50 buffers before {net}"


def check_clocks(layout, cells, islands, centres, pins_of):
    traced = {}

    def region_of(flop):
        net = pins_of.get(flop, {}).get("CLK")
        if net not in traced:
            traced[net] = trace_clock(layout, cells, pins_of, net)
        return traced[net]

    # Vote on each island's region among the functional flops around it
    flops = [(name, centre(layout, cells, name)) for name, (master, _) in layout["components"].items()
             if re.match(r"(SDF|DFF)", master) and not name.startswith(PREFIX)]
    expected = {}
    bad = []
    for number, (cx, cy) in sorted(centres.items()):
        nearest = sorted((abs(x - cx) + abs(y - cy), name) for name, (x, y) in flops)[:NEIGHBOURS]
        regions = []
        for _, name in nearest:
            region, source = region_of(name)
            if region is None:
                bad.append(f"{name} near island {number} has no traced clock ({source})")
            regions.append("trunk" if region == "clk_cfg" else region)
        votes = Counter(regions)
        expected[number] = next((region for region in regions if votes[region] == max(votes.values())), None)

    # Trace each spare flop to its own region
    islands_in = Counter(expected.values())
    flops_in = Counter()
    for number, members in sorted(islands.items()):
        for flop in (members[role] for role in FLOPS if role in members):
            region, source = region_of(flop)
            flops_in[region] += 1
            if region is None:
                bad.append(f"{flop} clock cannot be traced ({source})")
            elif region != expected[number]:
                bad.append(f"{flop} is on {region} ({source}), island {number} is in {expected[number]}")
    print(f"check_spares: {'region':<12} {'islands':>8} {'spare flops':>12}")
    for region in REGIONS + sorted((set(islands_in) | set(flops_in)) - set(REGIONS), key=str):
        if islands_in[region] or flops_in[region]:
            print(f"check_spares: {region or 'untraced':<12} {islands_in[region]:>8} {flops_in[region]:>12}")
    report("clocks", not bad, listed(bad, 6) if bad else
           f"{sum(flops_in.values())} spare flops, each on the clock of its island's region, the most common "
           f"among its {NEIGHBOURS} nearest functional flops with clk_cfg read as trunk")


def check_chains(layout, islands, pins_of):
    bad = []
    for number, members in islands.items():
        for flop in (members[role] for role in FLOPS if role in members):
            pins = pins_of.get(flop, {})
            if pins.get("SI") != f"{PREFIX}{number}_low":
                bad.append(f"{flop}/SI is on {pins.get('SI', 'no net')}")
            if len(layout["nets"].get(pins.get("QN"), [])) > 1:
                bad.append(f"{flop}/QN drives {pins['QN']}")

    # Trace each functional scan input back through repair buffers and inverters
    masters = {name: master for name, (master, _) in layout["components"].items()}
    scan = {name for name, master in masters.items() if master.startswith("SDF") and not name.startswith(PREFIX)}

    def source(net, depth=0):
        for instance, pin in layout["nets"].get(net, []):
            if pin == "QN" and (instance in scan or instance.startswith(PREFIX)):
                return instance
            if instance == "PIN" and pin.startswith("scan_in"):
                return pin
            if pin == "Y" and BUFFER.match(masters.get(instance, "")) and depth < 50:
                return source(pins_of[instance].get("A"), depth + 1)
        return None

    sources = {flop: source(pins_of.get(flop, {}).get("SI")) for flop in scan}
    looped = sum(1 for flop, start in sources.items() if start == flop)
    heads = {start for start in sources.values() if start and start.startswith("scan_in")}
    spare_part = f"{sum(1 for members in islands.values() for role in FLOPS if role in members)} spare flops"
    if scan and looped == len(scan):
        stitched = f"functional scan chains: not stitched yet ({looped} scan inputs hold their own flop)"
    else:
        bad += [f"{start} feeds a scan input" for start in set(sources.values()) if start and start.startswith(PREFIX)]
        if looped or len(heads) != SCAN_CHAINS:
            bad.append(f"{looped} functional scan flops left unstitched, {len(heads)} chains start at scan_in")
        stitched = f"{len(scan)} functional scan flops stitched in {len(heads)} chains, no spare among them"
    report("chains", not bad, listed(bad) if bad else f"{spare_part} with SI tied and QN open; {stitched}")


def check_proof(folder, islands):
    # Read the proof's summary and the cells taken out of its netlist
    # The summary holds the verdict and the unpaired registers of each side,
    # and the list holds each spare instance taken out, with its cell.
    summary = {}
    taken_out = {}
    try:
        with open(f"{folder}/proof.txt") as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "verdict" and len(words) == 2:
                    summary["verdict"] = words[1]
                elif words[0] == "unpaired" and len(words) == 3 and all(word.isdigit() for word in words[1:]):
                    summary["unpaired"] = (int(words[1]), int(words[2]))
                else:
                    sys.exit(f"check_spares: {folder}/proof.txt:{number}: cannot read '{line.strip()}'")
        with open(f"{folder}/spares.txt") as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if len(words) != 2:
                    sys.exit(f"check_spares: {folder}/spares.txt:{number}: cannot read '{line.strip()}'")
                taken_out[words[0]] = words[1]
    except OSError as error:
        sys.exit(f"check_spares: cannot read the proof in {folder}: {error.strerror} ({error.filename})")
    if "verdict" not in summary or "unpaired" not in summary:
        sys.exit(f"check_spares: {folder}/proof.txt lacks its verdict or its unpaired registers")

    bad = []
    if summary["verdict"] != "equivalent":
        bad.append(f"verdict {summary['verdict']}")
    if summary["unpaired"] != (0, 0):
        bad.append(f"{summary['unpaired'][0]} unpaired registers in the reference and {summary['unpaired'][1]} "
                   "in the layout netlist")
    expected = {members[role]: ROLES[role][0] for members in islands.values() for role in members}
    bad += [f"{name} was not taken out" for name in expected if name not in taken_out]
    bad += [f"{name} was taken out but is no spare of the DEF" for name in taken_out if name not in expected]
    bad += [f"{name} was taken out as {taken_out[name]}" for name in expected
            if name in taken_out and taken_out[name] != expected[name]]
    flops = Counter(name.split("_")[1] for name, cell in taken_out.items() if cell.startswith("SDF"))
    bad += [f"island {island} has {count} flops let off" for island, count in flops.items() if count != 2]
    report("proof", not bad, listed(bad) if bad else
           f"{sum(flops.values())} spare registers let off, exactly the two flops of each of {len(islands)} islands, "
           f"with every other register paired")


def check_coverage(layout, centres, reach):
    dbu = layout["dbu"]
    sites = uncovered = 0
    worst = (0.0, None)
    for x0, y0, count, step in layout["rows"]:
        y = y0 / dbu + SITE_HEIGHT / 2
        x0, step = x0 / dbu, step / dbu

        # Sweep the row for each site's nearest island centre
        # A centre west of the site is x - cx + dy away and one east of it cx + dy - x, so a running
        # minimum from the west and one from the east give every site's distance exactly.
        order = sorted((cx, abs(y - cy)) for cx, cy in centres.values())
        east = [math.inf] * (len(order) + 1)
        for index in range(len(order) - 1, -1, -1):
            east[index] = min(east[index + 1], order[index][0] + order[index][1])
        west = math.inf
        passed = 0
        for index in range(count):
            x = x0 + (index + 0.5) * step
            while passed < len(order) and order[passed][0] <= x:
                west = min(west, order[passed][1] - order[passed][0])
                passed += 1
            distance = min(x + west, east[passed] - x)
            uncovered += distance > reach + 1e-9
            if distance > worst[0]:
                worst = (distance, (x, y))
        sites += count
    where = f" at ({worst[1][0]:.2f}, {worst[1][1]:.3f})" if worst[1] else ""
    report("coverage", sites > 0 and uncovered == 0, f"{uncovered} of {sites} standard-cell sites beyond {reach:g} um "
           f"of an island centre, farthest {worst[0]:.2f} um{where}")


def remove_tag_channel_island(path, out, layout, cells, islands, centres):
    missing = [name for name in TAG_MACROS if name not in layout["components"]]
    if missing:
        sys.exit(f"check_spares: {path} has no {', '.join(missing)}")
    boxes = [box(layout, cells, name) for name in TAG_MACROS]
    west, east = max(boxes[0][2], boxes[1][2]), min(boxes[2][0], boxes[3][0])
    south, north = min(corner[1] for corner in boxes), max(corner[3] for corner in boxes)
    chosen = [number for number, (x, y) in centres.items() if west < x < east and south < y < north]
    if not chosen:
        sys.exit(f"check_spares: no island in the tag channel x {west:.2f} to {east:.2f}, y {south:.2f} to {north:.2f}")
    names = {name for number in chosen for name in islands[number].values()}
    nets = {f"{PREFIX}{number}_low" for number in chosen}
    pin = re.compile(r"\(\s*(?:" + "|".join(map(re.escape, names)) + r")\s+\S+\s*\)\s?")

    # Copy the DEF without the islands' cells, tie nets and pins
    section = None
    skipping = False
    try:
        with open(path) as text, open(out, "w") as copy:
            for line in text:
                words = line.split() or [""]
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    dropped = len(names) if section == "COMPONENTS" else len(nets & set(layout["nets"]))
                    line = f"{section} {int(words[1]) - dropped} ;\n"
                elif words[0] == "END":
                    section = None
                elif section == "COMPONENTS" and words[0] == "-" and words[1] in names:
                    continue
                elif section == "NETS":
                    skipping = words[1] in nets if words[0] == "-" else skipping
                    if skipping:
                        continue
                    line = pin.sub("", line)
                copy.write(line)
    except OSError as error:
        sys.exit(f"check_spares: cannot write {out}: {error.strerror}")
    print(f"check_spares: wrote {out} without island {', '.join(map(str, sorted(chosen)))} ({len(names)} cells) "
          f"of the tag channel, x {west:.2f} to {east:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--proof", help="folder of the equivalence proof of the layout netlist")
    parser.add_argument("--reach", type=float, default=REACH, help="um, Manhattan, from a site to an island centre")
    parser.add_argument("--remove-island-at-tag-channel", metavar="OUT",
                        help="write a copy of the DEF without the tag channel's island, and check nothing")
    arguments = parser.parse_args()

    cells = read_lef(arguments.lef_dir)
    print(f"check_spares: reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    islands, centres, stray = find_islands(layout, cells)
    if arguments.remove_island_at_tag_channel:
        remove_tag_channel_island(arguments.def_file, arguments.remove_island_at_tag_channel, layout, cells,
                                  islands, centres)
        return 0
    if not islands:
        for item in ("mix", "ties", "outputs", "fixed", "clocks", "chains", "coverage"):
            report(item, False, f"no {PREFIX}* instance in {arguments.def_file}")
        print(f"check_spares: FAIL on {len(failures)} checks: {', '.join(failures)}")
        return 1
    pins_of = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net

    check_mix(layout, cells, islands, stray)
    check_ties(layout, islands, pins_of)
    check_outputs_and_fixed(layout, islands, pins_of)
    check_clocks(layout, cells, islands, centres, pins_of)
    check_chains(layout, islands, pins_of)
    if arguments.proof:
        check_proof(arguments.proof, islands)
    else:
        print("check_spares: proof: not checked, because no --proof folder was given")
    check_coverage(layout, centres, arguments.reach)

    if failures:
        print(f"check_spares: FAIL on {len(failures)} checks: {', '.join(failures)}")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
