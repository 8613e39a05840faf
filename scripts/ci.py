#!/usr/bin/env python3
"""Continuous-integration steps of rmsc, run in order with a tally."""

import subprocess
import sys
import time

STEPS = [
    ("model self-test", "python3 model/rmsc_model.py --self-test"),
    ("tap table and taps by kernel entry are current",
     "mkdir -p build/ci && python3 model/gen_taps.py build/ci/rmsc_taps.svh --entries build/ci/kernel_taps.rst"
     " && cmp build/ci/rmsc_taps.svh rtl/rmsc_taps.svh && cmp build/ci/kernel_taps.rst doc/kernel_taps.rst"),
    ("RTL of record equals 1.5's patched RTL", "make rtl-freeze rtl-freeze-fails"),
    ("cases and class reports are current",
     "rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases > build/ci/cases.log"
     " && diff -r -x README.rst build/ci/cases tests/cases"),
    ("the DEFECT class check fails without its class difference", "make defect-classes-fails"),
    ("edge cases fail without their class difference", "make edge-classes-fails"),
    ("unit benches", "make unit-benches"),
    ("lock, design, bench, coverage and mutants",
     "signoff run signoff/rmsc_compact.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 8"),
    ("broken RTL copies fail the design-review cases", "make review-faults"),
    ("kernel tables of release 1.0 match on the present RTL", "make table-compat"),
    ("a wrong expected pixel fails the table check", "make table-compat-fails"),
    ("flow to detailed placement", "make place"),
    ("floorplan and scan targets", "make check-floorplan"),
    ("floorplan check fails on a turned macro and a moved scan column", "make check-floorplan-fails"),
    ("early sign-off on netlist and placed layout", "make early"),
    ("equivalence of the placed netlist with the RTL", "make equivalence"),
]


def main():
    passed = 0
    failed = 0
    for name, command in STEPS:
        print(f"== {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"== PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"== FAIL {name} (exit {result.returncode}, {seconds:.0f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
