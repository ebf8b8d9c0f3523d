#!/usr/bin/env python3
"""Clock tree table by region"""

import argparse
import sys

# Targets at SS with derate, in ps
INSERTION_MAX = 350.0
SKEW_MAX = 80.0
GATED_SHARE_MIN = 0.40

GATES = ["quadrant_0", "quadrant_1", "quadrant_2", "quadrant_3", "age_scan", "egress"]
REGIONS = GATES + ["trunk", "clk_cfg", "clk_media"]
CLOCK_OF = {"clk_cfg": "clk_cfg", "clk_media": "clk_media"}


def read_arrivals(path):
    sinks = []
    try:
        report = open(path)
    except OSError as error:
        sys.exit(f"clock_table: cannot read {path}: {error.strerror}")
    with report:
        for number, line in enumerate(report, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                sys.exit(f"clock_table: {path}:{number}: cannot read '{line.strip()}'")
            pin, region, clock = words[:3]
            try:
                times = [float(word) for word in words[3:]]
            except ValueError:
                sys.exit(f"clock_table: {path}:{number}: cannot read '{line.strip()}'")
            if region not in REGIONS:
                sys.exit(f"clock_table: {path}:{number}: unknown region {region}")
            if clock != CLOCK_OF.get(region, "clk_core"):
                sys.exit(f"clock_table: {path}:{number}: {pin} in region {region} is clocked by {clock}")
            sinks.append((pin, region, clock, *times))
    if not sinks:
        sys.exit(f"clock_table: {path} holds no sinks")
    return sinks


def spread(sinks, index):
    values = [sink[index] for sink in sinks]
    return max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="report of each sink's clock arrival at SS and FF")
    arguments = parser.parse_args()

    sinks = read_arrivals(arguments.arrivals)
    print(f"clock_table: {len(sinks)} sinks from {arguments.arrivals}")
    core = [sink for sink in sinks if sink[2] == "clk_core"]
    gated = [sink for sink in core if sink[1] in GATES]
    share = len(gated) / len(core) if core else 0.0
    misses = []

    # Late arrivals count for insertion and skew, at SS and at FF
    ss_late, ff_late = 4, 6
    rows = []
    for region in REGIONS:
        members = [sink for sink in sinks if sink[1] == region]
        if not members:
            misses.append(f"{region} has no sinks")
            rows.append((region, 0, "", None, None, None, None))
            continue
        ss_insertion, ss_skew = spread(members, ss_late)
        ff_insertion, ff_skew = spread(members, ff_late)
        gated_share = f"{100 * len(members) / len(core):.1f}" if region in GATES else ""
        rows.append((region, len(members), gated_share, ss_insertion, ss_skew, ff_insertion, ff_skew))
        for corner, insertion, skew in (("SS", ss_insertion, ss_skew), ("FF", ff_insertion, ff_skew)):
            if insertion > INSERTION_MAX:
                misses.append(f"{region} insertion {insertion:.1f} ps at {corner}")
            if skew > SKEW_MAX:
                misses.append(f"{region} skew {skew:.1f} ps at {corner}")

    # Domains, and clk_core with clk_cfg, which are timed together
    # clk_media is one region, so its row above is its domain's
    groups = [("clk_core", core), ("clk_core+clk_cfg", [s for s in sinks if s[2] in ("clk_core", "clk_cfg")])]
    for name, members in groups:
        if not members:
            misses.append(f"{name} has no sinks")
            continue
        ss_insertion, ss_skew = spread(members, ss_late)
        ff_insertion, ff_skew = spread(members, ff_late)
        rows.append((name, len(members), f"{100 * share:.1f}" if name == "clk_core" else "",
                     ss_insertion, ss_skew, ff_insertion, ff_skew))
        for corner, skew in (("SS", ss_skew), ("FF", ff_skew)):
            if skew > SKEW_MAX:
                misses.append(f"{name} skew {skew:.1f} ps at {corner}")
    if share < GATED_SHARE_MIN:
        misses.append(f"gated share {100 * share:.1f}% of clk_core sinks")

    def cell(value):
        return "" if value is None else f"{value:.1f}"

    header = ("region", "sinks", "gated %", "SS insertion", "SS skew", "FF insertion", "FF skew")
    print("  ".join(f"{title:>16}" for title in header))
    for row in rows:
        region, count, gated_share = row[:3]
        print("  ".join(f"{text:>16}" for text in (region, str(count), gated_share, *map(cell, row[3:]))))
    print(f"clock_table: targets: insertion at most {INSERTION_MAX:.0f} ps, skew at most {SKEW_MAX:.0f} ps, "
          f"gated share at least {100 * GATED_SHARE_MIN:.0f}%")
    if misses:
        print(f"clock_table: FAIL on {len(misses)} targets: {'; '.join(misses)}")
        return 1
    print("clock_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
