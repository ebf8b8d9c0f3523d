#!/usr/bin/env python3
"""Continuous integration steps"""

import subprocess
import sys
import time

# Each step is a make target; the order follows the flow
STEPS = [
    ("release 2.0: signoff lock, design, bench, mutants and coverage", ["make", "ci-signoff"]),
    ("release 2.0: flow through global placement", ["make", "ci-flow"]),
    ("release 2.0: equivalence of the placed netlist", ["make", "ci-equiv"]),
    ("release 2.0: early sign-off on the placed layout", ["make", "ci-early"]),
    ("release 2.0: floorplan and scan targets", ["make", "pnr-check"]),
    ("release 2.0: floorplan check fails on a bad input", ["make", "pnr-check-negative"]),
    ("release 2.0: routed layout, clock table, scan shift, reset, equivalence, age bound", ["make", "ci-layout"]),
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
