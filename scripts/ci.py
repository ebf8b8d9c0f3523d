#!/usr/bin/env python3
"""Continuous integration steps"""

import subprocess
import sys
import time

# Each step is a make target; the order follows the flow
STEPS = [
    ("release 2.1: inputs written from release 2.0's", ["make", "grade-inputs-check"]),
    ("release 2.1: signoff lock, design, bench, mutants and coverage at 950 MHz", ["make", "g950-ci-signoff"]),
    ("release 2.1: flow through global placement", ["make", "g950-ci-flow"]),
    ("release 2.1: equivalence of the placed netlist", ["make", "g950-ci-equiv"]),
    ("release 2.1: early sign-off on the placed layout", ["make", "g950-ci-early"]),
    ("release 2.1: floorplan and scan targets", ["make", "g950-pnr-check"]),
    ("release 2.1: floorplan check fails on a bad input", ["make", "g950-pnr-check-negative"]),
    ("release 2.1: routed layout, clock table, scan shift, reset, equivalence, age bound, refill",
     ["make", "g950-ci-layout"]),
    ("release 2.0 rebuilt from the main sources: DEF of the release", ["make", "r2-def-check"]),
    ("release 2.1: fixed floorplan, abstract and SRAMs against release 2.0's", ["make", "outline-check"]),
    ("release 2.1: outline check fails on a moved pin", ["make", "outline-check-negative"]),
    ("release 2.0: signoff lock, design and bench", ["make", "ci-signoff-2.0"]),
    ("release 1.0 rebuilt from its commit: DEF of the release", ["make", "r1-layout-check"]),
    ("release 1.1: ECO on 1.0's layout, equivalence, scan shift, bench", ["make", "ci-eco"]),
]


def main():
    passed = 0
    failed = 0
    for name, command in STEPS:
        print(f"ci: {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"ci: {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed += 1
            print(f"ci: {name}: FAILED (exit {result.returncode}) after {seconds:.0f} s", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
