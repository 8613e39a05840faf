#!/usr/bin/env python3
"""Faulty copy of a scan netlist for the scan shift check."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("output", help="faulty copy")
    parser.add_argument("--scan-flop", default="SDFH", help="scan flop masters start with this")
    parser.add_argument("--enable-net", default="scan_in[0]", help="net that the first SRAM's ce_in takes")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = {}
    sram = None
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if master.startswith(args.scan_flop):
            flops[name] = (match, pins)
        elif sram is None and "ce_in" in pins:
            sram = (name, match, pins)
    if not flops or sram is None:
        print(f"no {args.scan_flop} flops or no SRAM in {args.netlist}")
        return 1

    # Skip the first flop of a link: its successor takes the scan input it had
    # Spare flops drive nothing, so they have no QN net.
    driver_of = {pins["QN"]: name for name, (_, pins) in flops.items() if "QN" in pins}
    edits = []
    for name in sorted(flops):
        match, pins = flops[name]
        skipped = driver_of.get(pins.get("SI"))
        if skipped:
            source = flops[skipped][1]["SI"]
            body = match.group(0).replace(f".SI({pins['SI']})", f".SI({source})")
            edits.append((match.start(), match.end(), body))
            print(f"{name} now takes SI from {source}, which skips {skipped}")
            break

    # Enable the first SRAM from a net that toggles during shift
    name, match, pins = sram
    body = match.group(0).replace(f".ce_in({pins['ce_in']})", f".ce_in({args.enable_net})")
    edits.append((match.start(), match.end(), body))
    print(f"{name} ce_in now on {args.enable_net}")

    # Write the copy, and stop unless both edits took
    changed = [body for start, end, body in edits if body != text[start:end]]
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    Path(args.output).write_text(text)
    return 0 if len(changed) == 2 else 1


if __name__ == "__main__":
    sys.exit(main())
