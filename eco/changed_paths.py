#!/usr/bin/env python3
"""Slack of the paths through the logic of an ECO, from sign-off's timing facts."""
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")


def spares_taken(edits, prefix):
    """Spare flops and spare gates that the change connects."""
    taken = set()
    for line in Path(edits).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "connect" and len(fields) == 4 and fields[1].startswith(prefix):
            taken.add(fields[1])
    flops = {name for name in taken if "SDF" in name.split("_")[-1]}
    return flops, taken - flops


def changed_ends(edits):
    """D pins of the registers that the change added or rewired, by their names after the change."""
    renames, ends = {}, []
    for number, line in enumerate(Path(edits).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "rename" and len(fields) >= 3:
            renames[fields[1]] = fields[2]
        elif fields[0] == "connect" and len(fields) == 4:
            if fields[2] == "D":
                ends.append(fields[1])
        elif fields[0] != "net":
            sys.exit(f"FAIL: unparsed line {number} of {edits}: {line}")
    if not ends:
        sys.exit(f"FAIL: {edits} rewires no register input")
    return sorted(f"{renames.get(name, name)}/D" for name in set(ends))


def slacks(path):
    """Setup and hold slack in ps of every end of one mode and corner."""
    found = {"setup": {}, "hold": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7 or fields[1:3] not in (["max", "setup"], ["min", "hold"]):
            continue
        found[fields[2]][fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    for check, ends in found.items():
        if not ends:
            sys.exit(f"FAIL: no {check} slacks in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True, help="edits of the change (eco-map)")
    parser.add_argument("--signoff", action="append", required=True,
                        help="NAME=folder of a sign-off run of the changed layout")
    parser.add_argument("--setup-min", action="append", default=[],
                        help="NAME=least setup slack at SS in ps, in mode func")
    parser.add_argument("--hold-min", type=float, default=5.0, help="least hold slack at FF in ps, every mode")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--flops-max", type=int, required=True, help="most spare flops that the change may take")
    parser.add_argument("--gates-max", type=int, required=True, help="most spare gates that the change may take")
    args = parser.parse_args()

    failures = []
    flops, spare_gates = spares_taken(args.edits, args.spare_prefix)
    print(f"changed-paths: the change takes {len(flops)} spare flops (at most {args.flops_max}) and "
          f"{len(spare_gates)} spare gates (at most {args.gates_max})")
    if len(flops) > args.flops_max or len(spare_gates) > args.gates_max:
        failures.append(f"{len(flops)} spare flops and {len(spare_gates)} spare gates taken")
    ends = changed_ends(args.edits)
    setup_bars = {name: float(value) for name, value in (item.split("=") for item in args.setup_min)}
    print(f"changed-paths: {len(ends)} register inputs behind the new logic")
    for item in args.signoff:
        name, folder = item.split("=", 1)
        print(f"changed-paths: {name} ({folder})")
        print(f"  {'mode':8s} {'corner':6s} {'worst setup':>12s} {'worst hold':>11s}  worst ends")
        for mode in MODES:
            for corner in CORNERS:
                found = slacks(Path(folder) / "timing" / mode / corner / "sta.tsv")
                missing = [end for end in ends if end not in found["setup"] or end not in found["hold"]]
                if missing:
                    failures.append(f"{name} {mode} {corner}: {len(missing)} ends untimed, such as {missing[0]}")
                    continue
                setup_end = min(ends, key=lambda end: found["setup"][end][0])
                hold_end = min(ends, key=lambda end: found["hold"][end][0])
                setup, hold = found["setup"][setup_end][0], found["hold"][hold_end][0]
                print(f"  {mode:8s} {corner:6s} {setup:+10.1f} ps {hold:+9.1f} ps  {setup_end} from "
                      f"{found['setup'][setup_end][1]}; {hold_end} from {found['hold'][hold_end][1]}")
                if mode == "func" and corner == "SS" and name in setup_bars and setup < setup_bars[name]:
                    failures.append(f"{name}: setup at SS {setup:+.1f} ps at {setup_end}, "
                                    f"below {setup_bars[name]:+.1f} ps")
                if corner == "FF" and hold < args.hold_min:
                    failures.append(f"{name} {mode}: hold at FF {hold:+.1f} ps at {hold_end}, "
                                    f"below {args.hold_min:+.1f} ps")
        worst = {}
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            found = slacks(Path(folder) / "timing" / "func" / corner / "sta.tsv")
            worst[check] = sorted((found[check][end][0], end) for end in ends if end in found[check])
        print(f"  every end in mode func: setup at SS, hold at FF")
        hold_at = dict((end, slack) for slack, end in worst["hold"])
        for slack, end in worst["setup"]:
            print(f"    {slack:+8.1f} ps {hold_at.get(end, float('nan')):+8.1f} ps  {end}")
    if failures:
        for failure in failures:
            print(f"changed-paths: FAIL {failure}")
        return 1
    print("changed-paths: PASS every path through the new logic meets its bars")
    return 0


if __name__ == "__main__":
    sys.exit(main())
