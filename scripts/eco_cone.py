#!/usr/bin/env python3
"""ECO cells against the cone of the change"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"^(SDF|DFF|ICG|fake)")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return {instance: (cell, {pin: net})}, skipping fill and taps."""
    cells = {}
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        if cell in KEYWORDS or FILL.match(cell):
            continue
        cells[clean(name)] = (cell, {pin: clean(net) for pin, net in CONNECTION.findall(body)})
    if not cells:
        sys.exit(f"eco_cone: FAIL no cells read from {path}")
    return cells


def reached_registers(cells, start):
    """Follow a cell's outputs through logic to register pins: {(register, pin)}."""
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    reached = set()
    seen = set()
    queue = [start]
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in loads[net]:
                if FLOP.match(cells[load][0]):
                    reached.add((load, load_pin))
                else:
                    queue.append(load)
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist of the frozen layout")
    parser.add_argument("eco", help="netlist of the ECO layout")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers whose function the change alters or adds (patterns)")
    arguments = parser.parse_args()

    # Compare the two netlists cell by cell
    start = read_netlist(arguments.start)
    eco = read_netlist(arguments.eco)
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    resized = sorted(name for name in set(start) & set(eco) if start[name][0] != eco[name][0])
    rewired = sorted(name for name in set(start) & set(eco)
                     if start[name][0] == eco[name][0] and start[name][1] != eco[name][1])
    print(f"eco_cone: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(rewired)} rewired")

    # Follow each changed cell to the registers that it reaches
    # Only * is a wildcard, since register names hold brackets
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in arguments.registers]

    def in_change(register):
        return any(pattern.match(register) for pattern in patterns)

    faults = []
    for kind, names in (("added", added), ("resized", resized), ("rewired", rewired)):
        for name in names:
            cell, pins = eco[name]
            if FLOP.match(cell):
                changed_pins = [pin for pin in pins if start.get(name, (None, {}))[1].get(pin) != pins[pin]]
                function = [pin for pin in changed_pins if pin not in ("SI", "QN")]
                if kind == "added" and not in_change(name):
                    faults.append(f"{name}: added register outside the change")
                elif kind != "added" and function and not in_change(name):
                    faults.append(f"{name}: pins {', '.join(function)} changed outside the change")
                note = "new register" if kind == "added" else f"pins {', '.join(changed_pins)} changed"
                print(f"eco_cone: {kind:8} {name} ({cell}): {note}")
                continue
            reached = reached_registers(eco, name)
            data = sorted(register for register, pin in reached if pin != "SI")
            scan = sorted(register for register, pin in reached if pin == "SI")
            outside = [register for register in data if not in_change(register)]
            if outside:
                faults.append(f"{name}: reaches {', '.join(outside)}")
            text = ", ".join(data) if data else "no register"
            if scan:
                text += f"; scan inputs of {', '.join(scan)}"
            print(f"eco_cone: {kind:8} {name} ({cell}) reaches {text}")
    for name in removed:
        faults.append(f"{name}: removed")
        print(f"eco_cone: removed  {name} ({start[name][0]})")

    if faults:
        for fault in faults:
            print(f"eco_cone: outside the cone of the change: {fault}")
        print(f"eco_cone: FAIL ({len(faults)} cells outside the cone of the change)")
        return 1
    print("eco_cone: PASS (every changed cell lies in the cone of the change)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
