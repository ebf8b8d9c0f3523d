#!/usr/bin/env python3
"""Continuous integration steps"""

import subprocess
import sys
import time

# Each step is a make target; the order follows the flow
STEPS = [
    ("signoff lock, design, bench, mutants and coverage", ["make", "ci-signoff"]),
    ("flow through global placement", ["make", "ci-flow"]),
    ("equivalence of the placed netlist", ["make", "ci-equiv"]),
    ("early sign-off on the placed layout", ["make", "ci-early"]),
    ("floorplan and scan targets", ["make", "pnr-check"]),
    ("floorplan check fails on a bad input", ["make", "pnr-check-negative"]),
    ("routed layout: clock table, scan shift and reset simulations", ["make", "ci-layout"]),
    ("ECO on the routed layout: stage, equivalence, scan shift, bench", ["make", "ci-eco"]),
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
