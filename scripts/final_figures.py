#!/usr/bin/env python3
"""SLVT share and snoop hit latency of the final design"""

import argparse
import re
import sys


def fail(message):
    print(f"final_figures: {message}")
    sys.exit(1)


# Count the standard cells of a netlist by threshold voltage
# Taps, fillers and decaps carry no logic and are left out.
def slvt_share(netlist):
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
    counts = {"R": 0, "L": 0, "SL": 0}
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    for match in pattern.finditer(text):
        if re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
            continue
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells found in {netlist}")
    return counts, total


# Read the bench's snoop latency without contention
def snoop_latency(log):
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    match = re.search(r"snoops without contention: (\d+) hits, latency at most (\d+) cycles", text)
    if not match:
        fail(f"no snoop latency line in {log}")
    if int(match.group(1)) == 0:
        fail(f"the snoop run in {log} measured no hit")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--snoop-log", required=True)
    parser.add_argument("--slvt-max", type=float, default=28.0, help="percent of standard cells")
    parser.add_argument("--latency-max", type=int, default=6, help="core cycles")
    args = parser.parse_args()

    # Compare each figure with its target
    counts, total = slvt_share(args.netlist)
    share = 100.0 * counts["SL"] / total
    hits, latency = snoop_latency(args.snoop_log)
    misses = []
    print(f"final_figures: {total} standard cells, {counts['SL']} SLVT ({share:.1f}%), "
          f"{counts['L']} LVT, {counts['R']} RVT; target at most {args.slvt_max:.0f}%")
    if share > args.slvt_max:
        misses.append(f"SLVT share {share:.1f}%")
    print(f"final_figures: snoop hit latency at most {latency} core cycles over {hits} hits without contention; "
          f"target at most {args.latency_max}")
    if latency > args.latency_max:
        misses.append(f"snoop hit latency {latency} cycles")
    if misses:
        print(f"final_figures: FAIL on {', '.join(misses)}")
        return 1
    print("final_figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
