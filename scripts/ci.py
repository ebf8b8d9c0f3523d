#!/usr/bin/env python3
"""Continuous integration steps"""

import subprocess
import sys
import time

# Each step is a make target; the order follows the flow
STEPS = [
    ("spare-cell grade: grade inputs written from release 2.0's", ["make", "grade-inputs-check"]),
    ("spare-cell grade: signoff lock, design, bench, mutants and coverage at 950 MHz", ["make", "spare-ci-signoff"]),
    ("spare-cell grade: restart bench, core resets across the handshake and across a read-out", ["make", "spare-bench-restart"]),
    ("spare-cell grade: restart bench fails on the two planted restart faults", ["make", "spare-bench-restart-negative"]),
    ("spare-cell grade: locked bench runs in the four-state simulator", ["make", "spare-bench-sim"]),
    ("spare-cell grade: four-state runs fail on a block commit kept through reset", ["make", "spare-bench-sim-negative"]),
    ("spare-cell grade: flow through global placement with the spare islands", ["make", "spare-ci-flow"]),
    ("spare-cell grade: equivalence of the placed netlist in two steps", ["make", "spare-ci-equiv"]),
    ("spare-cell grade: early sign-off on the placed layout", ["make", "spare-ci-early"]),
    ("spare-cell grade: floorplan and scan targets", ["make", "spare-pnr-check"]),
    ("spare-cell grade: floorplan check fails on a moved pin", ["make", "spare-pnr-check-negative"]),
    ("spare-cell grade: scan check fails on a flop without scan", ["make", "spare-pnr-check-scan-negative"]),
    ("spare-cell grade: spare check on the placed layout", ["make", "spare-spare-check"]),
    ("spare-cell grade: spare check fails without the tag channel's islands", ["make", "spare-spare-check-negative"]),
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
