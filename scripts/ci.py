#!/usr/bin/env python3
"""Continuous integration steps"""

import subprocess
import sys
import time

# Each step is a make target; the order follows the flow
STEPS = [
    ("release 2.2: grade inputs written from release 2.0's", ["make", "grade-inputs-check"]),
    ("release 2.2: signoff lock, design, bench, mutants and coverage at 950 MHz", ["make", "spare-ci-signoff"]),
    ("release 2.2: flow through global placement with the spare islands", ["make", "spare-ci-flow"]),
    ("release 2.2: equivalence of the placed netlist in two steps", ["make", "spare-ci-equiv"]),
    ("release 2.2: early sign-off on the placed layout", ["make", "spare-ci-early"]),
    ("release 2.2: floorplan and scan targets", ["make", "spare-pnr-check"]),
    ("release 2.2: floorplan check fails on a moved pin", ["make", "spare-pnr-check-negative"]),
    ("release 2.2: scan check fails on a flop without scan", ["make", "spare-pnr-check-scan-negative"]),
    ("release 2.2: spare check on the placed layout", ["make", "spare-spare-check"]),
    ("release 2.2: spare check fails without the tag channel's islands", ["make", "spare-spare-check-negative"]),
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
