#!/usr/bin/env python3
"""Compare a grade's outline, pins and macros with release 2.0's

A grade takes release 2.0's place at integration, so its abstract must show
the same outline and the same pins, and its layout the same macros:

  LEF   the macro's SIZE, ORIGIN, CLASS and SYMMETRY, and every PIN with its
        DIRECTION, USE and shapes (layer and rectangle of each port), the
        supply pins' straps included. Obstructions follow the routes and
        are not compared.
  DEF   DIEAREA, and each SRAM instance's master, place, orientation and
        status.

Prints each difference and fails when there is any, or when a file can't be
read or holds none of what is compared.
"""

import argparse
import re
import sys

MACRO_MASTERS = ("fakeram7_64x256", "fakeregfile_32x46", "fakeregfile_64x64")


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare_outline: {path} holds no MACRO")
    name, body = macro.groups()
    head = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
        found = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        head[key] = " ".join(found.group(1).split()) if found else None
    if head["SIZE"] is None:
        sys.exit(f"compare_outline: {path} gives {name} no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        fields = {}
        for key in ("DIRECTION", "USE", "SHAPE"):
            found = re.search(rf"^\s*{key} (\S+) ;", pin_body, re.M)
            fields[key] = found.group(1) if found else None
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                shapes.append((layer, tuple(words)))
        fields["shapes"] = sorted(shapes)
        pins[pin_name] = fields
    if not pins:
        sys.exit(f"compare_outline: {path} gives {name} no pins")
    return name, head, pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not die or not components:
        sys.exit(f"compare_outline: {path} has no DIEAREA or COMPONENTS")
    macros = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        name, master, rest = match.groups()
        if master in MACRO_MASTERS:
            place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            macros[name] = (master,) + (place.groups() if place else ("unplaced",))
    if not macros:
        sys.exit(f"compare_outline: {path} holds no SRAM instance")
    return " ".join(die.group(1).split()), macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", required=True, help="the grade's abstract")
    parser.add_argument("--ref-lef", required=True, help="release 2.0's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the grade's final DEF")
    parser.add_argument("--ref-def", required=True, help="release 2.0's final DEF")
    args = parser.parse_args()

    differences = []
    name, head, pins = read_lef(args.lef)
    ref_name, ref_head, ref_pins = read_lef(args.ref_lef)
    if name != ref_name:
        differences.append(f"LEF macro {name}, release 2.0's {ref_name}")
    for key, value in head.items():
        if value != ref_head[key]:
            differences.append(f"LEF {key} {value}, release 2.0's {ref_head[key]}")
    for pin in sorted(set(pins) | set(ref_pins)):
        if pin not in pins:
            differences.append(f"pin {pin}: missing, release 2.0 has it")
            continue
        if pin not in ref_pins:
            differences.append(f"pin {pin}: release 2.0 has no such pin")
            continue
        for key in ("DIRECTION", "USE", "SHAPE"):
            if pins[pin][key] != ref_pins[pin][key]:
                differences.append(f"pin {pin}: {key} {pins[pin][key]}, release 2.0's {ref_pins[pin][key]}")
        if pins[pin]["shapes"] != ref_pins[pin]["shapes"]:
            ours = set(pins[pin]["shapes"])
            theirs = set(ref_pins[pin]["shapes"])
            shown = sorted(ours - theirs)[:2]
            missing = sorted(theirs - ours)[:2]
            differences.append(f"pin {pin}: {len(ours - theirs)} shapes not in release 2.0's (such as {shown}), "
                               f"{len(theirs - ours)} of release 2.0's missing (such as {missing})")
    shapes = sum(len(fields["shapes"]) for fields in pins.values())
    supply = sum(len(fields["shapes"]) for fields in pins.values() if fields["USE"] in ("POWER", "GROUND"))

    die, macros = read_def(args.def_file)
    ref_die, ref_macros = read_def(args.ref_def)
    if die != ref_die:
        differences.append(f"DEF DIEAREA {die}, release 2.0's {ref_die}")
    for macro in sorted(set(macros) | set(ref_macros)):
        if macros.get(macro) != ref_macros.get(macro):
            differences.append(f"macro {macro}: {macros.get(macro)}, release 2.0's {ref_macros.get(macro)}")

    for line in differences[:40]:
        print(f"compare_outline: {line}")
    if len(differences) > 40:
        print(f"compare_outline: and {len(differences) - 40} more differences")
    summary = (f"outline {head['SIZE']}, {len(pins)} pins with {shapes} shapes ({supply} of the supplies), "
               f"{len(macros)} SRAMs")
    if differences:
        print(f"compare_outline: FAIL ({len(differences)} differences from release 2.0; {summary})")
        return 1
    print(f"compare_outline: PASS (equal to release 2.0: {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
