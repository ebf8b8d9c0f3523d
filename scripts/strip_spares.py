#!/usr/bin/env python3
"""Spare cells taken out of a layout netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--list", required=True, help="file that lists each instance taken out, with its cell")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        sys.exit(f"strip_spares: cannot read {arguments.netlist}: {error.strerror}")

    # Split the netlist into statements and drop the spare instances
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\S+)\s*\(", re.S)
    kept = []
    removed = []
    for statement in text.split(";"):
        match = instance.match(statement)
        if match and match.group(2).startswith(arguments.prefix):
            removed.append((match.group(2), match.group(1)))
            continue
        kept.append(statement)
    if not removed:
        sys.exit(f"strip_spares: no instance named {arguments.prefix}* in {arguments.netlist}")

    stripped = ";".join(kept)
    with open(arguments.output, "w") as out:
        out.write(stripped)
    with open(arguments.list, "w") as out:
        for name, cell in sorted(removed):
            out.write(f"{name} {cell}\n")
    flops = sum(1 for _, cell in removed if cell.startswith("SDF"))
    print(f"strip_spares: {len(removed)} spare instances taken out of {arguments.netlist}, {flops} of them flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
