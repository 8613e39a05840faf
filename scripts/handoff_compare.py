#!/usr/bin/env python3
"""Port slacks of the hand-off views against sign-off's on the same layout."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

GRADES = [("1250", "func1250"), ("1100", "func1100")]
MODES = ["func", "shift", "capture"]
CORNERS = [("SS", "slow"), ("FF", "fast")]
SIDES = [("setup", "max"), ("hold", "min")]

PORTS_LINE = re.compile(r"^ports: (\S+) setup (-?\d+\.\d+) ps from (\S+) to (\S+), "
                        r"hold (-?\d+\.\d+) ps from (\S+) to (\S+)$")
ITEM_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \([^)]*\), (\S+) to (\S+)$")


class Failed(Exception):
    pass


def same(first, second):
    """Return whether two slacks in ns agree to the five digits that report.json keeps."""
    return f"{first:.5g}" == f"{second:.5g}"


def signoff_items(folder, mode, corner):
    """Return {check: (ns, start, end)} of report.json's slack items of one mode and corner."""
    report = json.loads((folder / "report.json").read_text())
    items = {}
    for item in report["checks"]["slack"].get("items", []):
        kind, item_mode, item_corner = (item["name"].split("/") + ["", ""])[:3]
        if item_mode != mode or item_corner != corner or kind not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        match = ITEM_TEXT.match(item["text"])
        if not match:
            raise Failed(f"{folder}/report.json: cannot read item {item['name']}: '{item['text']}'")
        items[kind] = (float(match.group(1)), match.group(2), match.group(3))
    return report, items


def signoff_ports(folder, mode, corner):
    """Return {side: (ps, start, end)}, sign-off's worst port path of each side, from its timing facts."""
    facts = folder / "timing" / mode / corner / "sta.tsv"
    ports = {}
    ends = []
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port":
            ports[fields[1]] = fields[2]
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Failed(f"{facts}:{number}: cannot read '{line}'")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Failed(f"{facts}:{number}: cannot read slack '{fields[4]}'") from None
            ends.append((fields[1], slack, fields[6], fields[5]))
    if not ports or not ends:
        raise Failed(f"{facts}: no ports or no slacks")

    # Each end appears once for each side, with its worst path
    worst = {}
    outputs = {}
    inputs = {}
    for side, slack, start, end in ends:
        if ports.get(end) == "output":
            outputs[side] = min(outputs.get(side, (slack, start, end)), (slack, start, end))
        elif ports.get(start) == "input":
            inputs[side] = min(inputs.get(side, (slack, start, end)), (slack, start, end))
    for label, side in SIDES:
        candidates = [found[side] for found in (inputs, outputs) if side in found]
        if not candidates:
            raise Failed(f"{facts}: no port path at {label}")
        worst[label] = min(candidates)

    # Check the facts against the items of report.json
    report, items = signoff_items(folder, mode, corner)
    for label, side in SIDES:
        for kind, found in ((f"output_{label}", outputs), (label, inputs)):
            if kind not in items:
                raise Failed(f"{folder}/report.json: no item {kind}/{mode}/{corner}")
            value, start, end = items[kind]
            if kind == label and ports.get(start) != "input":
                continue
            if side not in found or not same(found[side][0], value):
                raise Failed(f"{folder}: {kind}/{mode}/{corner} reads {value} ns in report.json, "
                             f"{found[side][0] if side in found else 'nothing'} in {facts.name}")
    return report, {label: (slack * 1000, start, end) for label, (slack, start, end) in worst.items()}


def view_ports(log):
    """Return {side: (ps, start, end)} from a read-back log's ports line."""
    if not log.is_file():
        raise Failed(f"{log}: missing")
    found = []
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if not line.startswith("ports:"):
            continue
        match = PORTS_LINE.match(line)
        if not match:
            raise Failed(f"{log}:{number}: cannot read '{line}'")
        found.append(match)
    if len(found) != 1:
        raise Failed(f"{log}: {len(found)} ports lines, not one")
    match = found[0]
    return {"setup": (float(match.group(2)), match.group(3), match.group(4)),
            "hold": (float(match.group(5)), match.group(6), match.group(7))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--layout", required=True, type=Path, help="the DEF that the views were written from")
    parser.add_argument("--signoff", action="append", default=[], metavar="GRADE=FOLDER",
                        help="a sign-off run of grade 1250 or 1100; the first that times a mode serves it")
    parser.add_argument("--model", action="append", default=[], metavar="MODE",
                        help="a hand-off mode whose constraints the timing models are read under")
    parser.add_argument("--limit", type=float, default=1.0, help="ps that a view may lie above sign-off")
    args = parser.parse_args()

    # Read the sign-off folders of each grade and the layout's digest
    failures = []
    folders = {grade: [] for grade, _ in GRADES}
    for entry in args.signoff:
        grade, _, folder = entry.partition("=")
        if grade not in folders or not folder:
            sys.exit(f"FAIL  cannot read --signoff {entry}")
        folders[grade].append(Path(folder))
    if not args.layout.is_file():
        sys.exit(f"FAIL  {args.layout}: missing")
    layout = hashlib.sha256(args.layout.read_bytes()).hexdigest()
    print(f"compare: layout {args.layout} ({layout[:12]})")

    # Read sign-off's and each view's worst port slacks, and hold each view against sign-off
    rows = []
    for grade, func in GRADES:
        for mode in MODES:
            view_mode = func if mode == "func" else mode
            for corner, view_corner in CORNERS:
                row = {"grade": grade, "mode": mode, "corner": corner}
                rows.append(row)
                try:
                    serving = [folder for folder in folders[grade]
                               if (folder / "timing" / mode / corner / "sta.tsv").is_file()]
                    if not serving:
                        raise Failed(f"no sign-off run of grade {grade} times mode {mode} at {corner}")
                    folder = serving[0]
                    report, signoff = signoff_ports(folder, mode, corner)
                    inputs = {Path(name).name: digest for name, digest in report.get("inputs", {}).items()}
                    if inputs.get(args.layout.name) != layout:
                        raise Failed(f"{folder} signed off another layout than {args.layout}")
                    print(f"compare: {grade} {mode} {corner}: sign-off from {folder}")
                    views = {"netlist": view_ports(args.views / "work" / f"read_{view_mode}_{view_corner}.log")}
                    if view_mode in args.model:
                        views["model"] = view_ports(args.views / "work" / f"read_model_{view_mode}_{view_corner}.log")
                    row["signoff"] = signoff
                    row.update(views)
                except (Failed, OSError, KeyError, ValueError) as error:
                    failures.append(f"{grade} {mode} {corner}: {error}")
                    continue
                for label, _ in SIDES:
                    reference = row["signoff"][label][0]
                    for view in ("netlist", "model"):
                        if view not in row:
                            continue
                        above = row[view][label][0] - reference
                        row[f"{view} {label}"] = above
                        if above > args.limit:
                            failures.append(f"{grade} {mode} {corner} {label}: the {view} view reads "
                                            f"{row[view][label][0]:.2f} ps, {above:.2f} ps above sign-off's "
                                            f"{reference:.2f} ps ({row[view][label][1]} to {row[view][label][2]})")

    # Tabulate sign-off against each view, and the view's slack less sign-off's
    header = ["Grade", "Mode", "Corner", "Setup sign-off", "netlist", "model",
              "Hold sign-off", "netlist", "model"]
    table = []
    for row in rows:
        cells = [row["grade"], row["mode"], row["corner"]]
        for label, _ in SIDES:
            if "signoff" not in row:
                cells += ["missing", "", ""]
                continue
            cells.append(f"{row['signoff'][label][0]:.2f}")
            for view in ("netlist", "model"):
                if view in row:
                    cells.append(f"{row[view][label][0]:.2f} ({row[f'{view} {label}']:+.2f})")
                else:
                    cells.append("not covered" if view == "model" else "missing")
        table.append(cells)
    widths = [max(len(line[i]) for line in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print()
    print("Port slacks in ps; each view's slack less sign-off's in parentheses")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for cells in table:
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)
    print()
    for row in rows:
        if "signoff" not in row:
            continue
        for label, _ in SIDES:
            slack, start, end = row["signoff"][label]
            print(f"sign-off {row['grade']} {row['mode']} {row['corner']} {label}: {slack:.2f} ps, {start} to {end}")

    for failure in failures:
        print(f"FAIL  {failure}")
    compared = sum(1 for row in rows for key in row if key.endswith(("setup", "hold")) and " " in key)
    print(f"compare: {compared} view slacks against sign-off, at most {args.limit:g} ps above it")
    print("HANDOFF COMPARE FAIL" if failures else "HANDOFF COMPARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
