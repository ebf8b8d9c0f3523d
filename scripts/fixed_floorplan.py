#!/usr/bin/env python3
"""Write a fixed floorplan table from a released layout's DEF

The 950 MHz grade keeps release 2.0's outline, macro placement and pins, so
its floorplan stage reads them from a table instead of sizing the core from
its own synthesis. This script reads the released DEF and writes that table
as Tcl for flow/floorplan.tcl:

  fixed_source   what the table was read from, with the DEF's SHA-256
  fixed_die      die area, x0 y0 x1 y1 in um
  fixed_core     core area from the rows, x0 y0 x1 y1 in um
  fixed_macros   {instance master x y orientation}: lower-left corner of the
                 placed outline in um, orientation as place_macro names it
  fixed_pins     {pin layer x y width height}: centre and size in um of each
                 signal pin's shape, as place_pin takes them

With --check FILE it compares FILE with what it would write, and fails on any
difference, so that a committed table can be held to the released DEF.
"""

import argparse
import hashlib
import re
import sys

MACRO_MASTERS = ("fakeram7_64x256", "fakeregfile_32x46", "fakeregfile_64x64")

# DEF orientation to place_macro's
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def unescape(name):
    return name.replace("\\", "")


def fmt(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text not in ("-0", "") else "0"


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"fixed_floorplan: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256(data).hexdigest()
    text = data.decode()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("fixed_floorplan: the DEF has no UNITS line")
    dbu = float(units.group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("fixed_floorplan: the DEF has no rectangular DIEAREA")
    die = [int(v) / dbu for v in die.groups()]

    # The core is the rows' extent
    sites = {}
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        sys.exit("fixed_floorplan: the DEF has no rows")
    xs0, ys0, xs1 = [], [], []
    for site, x, y, _orient, count_x, _count_y, step_x, _step_y in rows:
        xs0.append(int(x))
        ys0.append(int(y))
        xs1.append(int(x) + int(count_x) * int(step_x))
        sites.setdefault(site, 0)
    row_height = sorted(set(ys0))
    pitch = min(b - a for a, b in zip(row_height, row_height[1:]))
    core = [min(xs0) / dbu, min(ys0) / dbu, max(xs1) / dbu, (max(ys0) + pitch) / dbu]

    macros = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        if master not in MACRO_MASTERS:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            sys.exit(f"fixed_floorplan: macro {name} is not placed in the DEF")
        x, y, orient = place.groups()
        if orient not in ORIENT:
            sys.exit(f"fixed_floorplan: macro {name} has the orientation {orient}")
        macros.append((unescape(name), master, int(x) / dbu, int(y) / dbu, ORIENT[orient]))

    pins = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section(text, "PINS"), re.M | re.S):
        name, _net, rest = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        ports = rest.split("+ PORT")
        if len(ports) > 2:
            sys.exit(f"fixed_floorplan: pin {name} has {len(ports) - 1} ports")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not layer or not place:
            sys.exit(f"fixed_floorplan: pin {name} has no placed shape in the DEF")
        if re.search(r"\+ LAYER", rest[layer.end():]):
            sys.exit(f"fixed_floorplan: pin {name} has more than one shape")
        lx0, ly0, lx1, ly1 = (int(v) for v in layer.groups()[1:])
        px, py, orient = place.groups()
        if orient != "N":
            sys.exit(f"fixed_floorplan: pin {name} is placed {orient}, which the table can't hold")
        x0, y0, x1, y1 = int(px) + lx0, int(py) + ly0, int(px) + lx1, int(py) + ly1
        pins.append((unescape(name), layer.group(1), (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu,
                     (x1 - x0) / dbu, (y1 - y0) / dbu))
    if not macros or not pins:
        sys.exit("fixed_floorplan: no macros or no signal pins in the DEF")
    return design, digest, die, core, macros, pins


def table(path, label):
    design, digest, die, core, macros, pins = read_def(path)
    lines = [
        f"# Fixed floorplan of {design}: {label}",
        "# Generated by scripts/fixed_floorplan.py from the layout's final DEF; do not",
        "# edit. make fixed-floorplan-check compares it with the DEF.",
        "",
        f'set fixed_source "{label}, final DEF SHA-256 {digest}"',
        "set fixed_die {" + " ".join(fmt(v) for v in die) + "}",
        "set fixed_core {" + " ".join(fmt(v) for v in core) + "}",
        "",
        "# Macros: instance, master, lower-left corner in um, orientation",
        "set fixed_macros {",
    ]
    for name, master, x, y, orient in sorted(macros):
        lines.append(f"  {{{name} {master} {fmt(x)} {fmt(y)} {orient}}}")
    lines += ["}", "", "# Signal pins: name, layer, centre and size in um", "set fixed_pins {"]
    for name, layer, x, y, width, height in sorted(pins):
        lines.append(f"  {{{{{name}}} {layer} {fmt(x)} {fmt(y)} {fmt(width)} {fmt(height)}}}")
    lines.append("}")
    print(f"fixed_floorplan: {path}: die {fmt(die[2] - die[0])} x {fmt(die[3] - die[1])} um, "
          f"{len(macros)} macros, {len(pins)} signal pins", file=sys.stderr)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--label", required=True, help="what the DEF is, e.g. the layout of release 2.0")
    parser.add_argument("--output", help="write the table here")
    parser.add_argument("--check", help="compare this table with the DEF's")
    args = parser.parse_args()
    text = table(args.def_file, args.label)
    if args.check:
        with open(args.check) as handle:
            held = handle.read()
        if held != text:
            old, new = held.splitlines(), text.splitlines()
            shown = 0
            for number, (a, b) in enumerate(zip(old, new), 1):
                if a != b and shown < 5:
                    print(f"fixed_floorplan: line {number}: {args.check} has '{a}', the DEF gives '{b}'")
                    shown += 1
            if len(old) != len(new):
                print(f"fixed_floorplan: {args.check} has {len(old)} lines, the DEF gives {len(new)}")
            print(f"fixed_floorplan: FAIL ({args.check} differs from the table of {args.def_file})")
            return 1
        print(f"fixed_floorplan: PASS ({args.check} is the table of {args.def_file})")
        return 0
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
