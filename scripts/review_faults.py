#!/usr/bin/env python3
"""Broken copies of the RTL against the bench cases."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKERS = ["tb/rmsc_pdaf_access_check.sv", "tb/rmsc_pdaf_word_check.sv"]
SHOWN_LINES = 6
REPORT = re.compile(r"mismatch|expected pair|  got |rmsc_pdaf_access_check:|rmsc_pdaf_word_check:|watchdog")


class Fault:
    def __init__(self, name, summary, case, edits):
        self.name = name
        self.summary = summary
        self.case = case
        self.edits = edits


# Register the PDAF write request, its address and its data one stage later
LATE_PDAF_WRITE = [
    ("rmsc_config.sv", "  assign pdaf_write = pdaf_data & (chunk == 4'd3);\n",
     "  logic pdaf_done;\n  assign pdaf_done = pdaf_data & (chunk == 4'd3);\n"),
    ("rmsc_config.sv", "  assign word_done = pdaf_write | kernel_done;\n",
     "  assign word_done = pdaf_done | kernel_done;\n"),
    ("rmsc_config.sv",
     "  assign pdaf_write_address = address;\n  assign pdaf_write_data = {packet_payload[15:0], packet_data[47:0]};\n",
     "  always_ff @(posedge clk) begin\n"
     "    pdaf_write <= !rst & pdaf_done;\n"
     "    pdaf_write_address <= address;\n"
     "    pdaf_write_data <= {packet_payload[15:0], packet_data[47:0]};\n"
     "  end\n"),
]

# Give the read the port, so that a write meeting it is dropped
READ_FIRST = [
    ("rmsc_pdaf.sv", "    .write      (pdaf_write),", "    .write      (pdaf_write & !pdaf_read),"),
    ("rmsc_pdaf.sv", "    .address    (pdaf_write ? pdaf_write_address : pdaf_read_address),",
     "    .address    (pdaf_read ? pdaf_read_address : pdaf_write_address),"),
]

FAULTS = [
    Fault("bad_1", "line-buffer hold registers load on every clock, not on even beats", "gaps", [
        ("rmsc_linebuf.sv", "      .enable      (s4_hold[sram]),", "      .enable      (1'b1),"),
    ]),
    Fault("bad_2", "classifier takes the thresholds in effect without latching them at the stripe's first beat",
          "boundaries", [
              ("rmsc_tensor.sv", "    .enable      (s9_valid & s9_stripe_start),", "    .enable      (1'b1),"),
          ]),
    Fault("bad_3", "PDAF write issued one stage later, so that it meets the next read; the write wins",
          "boundaries", LATE_PDAF_WRITE),
    Fault("bad_3b", "PDAF write issued one stage later; the read wins and the write is lost",
          "boundaries", LATE_PDAF_WRITE + READ_FIRST),
    Fault("bad_4", "a packet after a complete row leaves the stripe active", "boundaries", [
        ("rmsc_ingress.sv", "  assign stripe_end = packet_valid | (active",
         "  assign stripe_end = (packet_valid & !row_complete) | (active"),
    ]),
    Fault("bad_5", "PDAF read on every clock but a row's first beat, which reads nothing", "pdaf", [
        ("rmsc_ingress.sv", "  assign pdaf_read = frame | new_row | half_read;",
         "  assign pdaf_read = !(frame | new_row) | half_read;"),
    ]),
    Fault("bad_6", "half read armed by every beat but a frame beat, which keeps the last state", "texture", [
        ("rmsc_ingress.sv", "      half_pending <= (frame | new_row) | (half_pending & !half_read);",
         "      half_pending <= (!frame | new_row) | (half_pending & !half_read);"),
    ]),
    Fault("bad_7", "PDAF read on every clock", "pdaf", [
        ("rmsc_ingress.sv", "  assign pdaf_read = frame | new_row | half_read;",
         "  assign pdaf_read = 1'b1 | new_row | half_read;"),
    ]),
]


def design():
    return json.loads((ROOT / "design.json").read_text())


def file_list(path, rtl_dir, settings):
    rtl_dir = Path(rtl_dir)
    lines = [f"+incdir+{rtl_dir}"]
    lines += [str(rtl_dir / Path(name).name) for name in settings["files"]]
    lines += sorted(str(model) for model in (ROOT / "tb" / "macros").glob("*.sv"))
    lines += sorted(str(cell) for cell in (ROOT / "tb" / "cells").glob("*.sv"))
    lines += [str(ROOT / name) for name in CHECKERS]
    lines += [str(ROOT / name) for name in settings["bench"]["files"]]
    path.write_text("\n".join(lines) + "\n")


def break_copy(fault, directory):
    """Copy the RTL and apply the fault's edits, each of which must match once."""
    rtl = directory / "rtl"
    shutil.rmtree(directory, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    for name, old, new in fault.edits:
        source = rtl / name
        text = source.read_text()
        if text.count(old) != 1:
            raise SystemExit(f"{fault.name}: the edit of {name} matches {text.count(old)} times, not once: {old!r}")
        source.write_text(text.replace(old, new))
    return rtl


def simulate(template, files, case, log):
    command = template.format(files=shlex.quote(str(files)), plusargs=f"+case={case}")
    start = time.time()
    result = subprocess.run(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(f"# {command}\n" + result.stdout)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "BENCH PASS" in (line.strip() for line in lines) and \
        not any("BENCH FAIL" in line for line in lines)
    return passed, [line for line in lines if REPORT.search(line)], time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the broken copies and the logs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {plusargs} for the case")
    parser.add_argument("--faults", nargs="*", help="names of the faults to run (default: all)")
    parser.add_argument("--cases", nargs="*", help="cases to run on each copy (default: each fault's own case)")
    args = parser.parse_args()
    settings = design()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    faults = [fault for fault in FAULTS if not args.faults or fault.name in args.faults]
    if args.faults and len(faults) != len(args.faults):
        raise SystemExit(f"unknown fault among {args.faults}")

    # Run the frozen RTL first on every bench case, with the PDAF checks bound
    # A failure below is then the fault's own.
    failures = []
    bench_cases = [arg.split("=", 1)[1] for arg in settings["bench"]["plusargs"] if arg.startswith("+case=")]
    control_cases = bench_cases + sorted(set(args.cases or []) - set(bench_cases))
    control = out / "rtl"
    control.mkdir(exist_ok=True)
    file_list(control / "files.f", ROOT / "rtl", settings)
    for case in control_cases:
        passed, _, seconds = simulate(args.simulate, control / "files.f", case, control / f"{case}.log")
        print(f"rtl, case {case}: {'pass' if passed else 'FAIL'} ({seconds:.0f} s)", flush=True)
        if not passed:
            failures.append(f"rtl fails case {case}")

    # Each broken copy must fail its own case
    for fault in faults:
        directory = out / fault.name
        rtl = break_copy(fault, directory)
        file_list(directory / "files.f", rtl, settings)
        print(f"{fault.name}: {fault.summary}", flush=True)
        for case in [fault.case] + [case for case in args.cases or [] if case != fault.case]:
            passed, report, seconds = simulate(args.simulate, directory / "files.f", case, directory / f"{case}.log")
            verdict = "passes" if passed else "fails"
            print(f"  case {case}: {verdict} ({seconds:.0f} s), log {directory / f'{case}.log'}", flush=True)
            for line in report[:SHOWN_LINES]:
                print(f"    {line}")
            if case == fault.case and passed:
                failures.append(f"{fault.name} passes case {case}")

    if failures:
        print("REVIEW FAULTS FAIL: " + "; ".join(failures))
        return 1
    print(f"REVIEW FAULTS PASS: the RTL passes and {len(faults)} broken copies fail their cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
