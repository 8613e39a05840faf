#!/usr/bin/env python3
"""Kernel tables of an earlier TAPS on the present RTL."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import rmsc_model  # noqa: E402

CASES = ["flat", "texture", "pdaf", "workload"]


def file_list(path):
    settings = json.loads((ROOT / "design.json").read_text())
    lines = [f"+incdir+{ROOT / 'rtl'}"]
    lines += [str(ROOT / name) for name in settings["files"]]
    lines += sorted(str(model) for model in (ROOT / "tb" / "macros").glob("*.sv"))
    lines += sorted(str(cell) for cell in (ROOT / "tb" / "cells").glob("*.sv"))
    lines += [str(ROOT / name) for name in settings["bench"]["files"]]
    path.write_text("\n".join(lines) + "\n")


def break_case(cases, name):
    """Flip the lowest pixel bit of the first expected pair."""
    path = cases / f"{name}.out.hex"
    lines = path.read_text().splitlines()
    words = [index for index, line in enumerate(lines) if re.fullmatch(r"[0-9a-fA-F]{14}", line)]
    first = words[1]
    lines[first] = f"{int(lines[first], 16) ^ 1:014x}"
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the cases and the logs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {plusargs} for the case")
    parser.add_argument("--taps", type=int, default=12, help="TAPS that the tables were written for")
    parser.add_argument("--cases", nargs="*", default=CASES, help="cases to run")
    parser.add_argument("--broken", action="store_true",
                        help="flip one expected pixel bit in each case, which must then fail")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    cases = out / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    print(f"Tables for TAPS {args.taps} on the RTL at TAPS {rmsc_model.TAPS_DEFAULT}", flush=True)

    # Write the cases with tables and expected outputs of the earlier TAPS
    command = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--taps", str(args.taps),
               "--out", str(cases), "--only", *args.cases]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "cases.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        print("TABLE COMPAT FAIL: the cases could not be written")
        return 1
    if args.broken:
        for name in args.cases:
            break_case(cases, name)
    file_list(out / "files.f")

    # Run each case from the output folder, where the bench finds tests/cases
    failed = []
    for name in args.cases:
        command = args.simulate.format(files=shlex.quote(str(out / "files.f")), plusargs=f"+case={name}")
        start = time.time()
        result = subprocess.run(command, shell=True, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        (out / f"{name}.log").write_text(f"# {command}\n" + result.stdout)
        lines = [line.strip() for line in result.stdout.splitlines()]
        passed = result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
        summary = next((line for line in lines if line.startswith("rmsc_tb: ") and "pairs" in line), "")
        print(f"{'PASS' if passed else 'FAIL'}  {name} ({time.time() - start:.0f} s) {summary}", flush=True)
        if not passed:
            failed.append(name)

    verdict = "FAIL" if failed else "PASS"
    print(f"TABLE COMPAT {verdict}: {len(args.cases) - len(failed)} of {len(args.cases)} cases "
          f"with TAPS {args.taps} tables match on TAPS {rmsc_model.TAPS_DEFAULT}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
