#!/usr/bin/env python3
"""Pad a timing model by what its read-back lies above flat timing."""

import argparse
import math
import re
import sys
from pathlib import Path

from handoff_compare import Failed, view_ports

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TABLE = re.compile(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{")


def group_end(text, start):
    """Return the index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failed("unbalanced braces")


def shift_values(group, kinds, amount):
    """Add amount to every value of the tables of the given kinds in a timing group."""
    pieces = []
    position = 0
    count = 0
    for match in TABLE.finditer(group):
        if match.group(1) not in kinds or match.start() < position:
            continue
        end = group_end(group, match.end() - 1)
        table = group[match.start():end]
        values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not values:
            raise Failed(f"a {match.group(1)} table without values")
        shifted = NUMBER.sub(lambda number: f"{float(number.group()) + amount:.3f}", values.group(1))
        pieces.append(group[position:match.start()])
        pieces.append(table[:values.start(1)] + shifted + table[values.end(1):])
        position = end
        count += 1
    pieces.append(group[position:])
    return "".join(pieces), count


def pad(text, setup, hold):
    """Return the model with its setup side later by setup ps and its hold side earlier by hold ps."""
    pieces = []
    position = 0
    counts = {"setup": 0, "hold": 0}
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        group = text[match.start():end]
        kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", group)
        kind = kind.group(1) if kind else "combinational"
        early = re.search(r"\bsdf_cond\s*:", group) is not None

        # Checks need the data earlier and clock-to-output arcs grow on the setup side, the reverse on hold.
        # The model keeps early clock-to-output times in the groups with an sdf_cond.
        if kind in ("setup_rising", "recovery_rising") and setup:
            group, count = shift_values(group, ("rise_constraint", "fall_constraint"), setup)
            counts["setup"] += count
        elif kind in ("hold_rising", "removal_rising") and hold:
            group, count = shift_values(group, ("rise_constraint", "fall_constraint"), hold)
            counts["hold"] += count
        elif kind == "rising_edge" and not early and setup:
            group, count = shift_values(group, ("cell_rise", "cell_fall"), setup)
            counts["setup"] += count
        elif kind == "rising_edge" and early and hold:
            group, count = shift_values(group, ("cell_rise", "cell_fall"), -hold)
            counts["hold"] += count
        pieces.append(text[position:match.start()])
        pieces.append(group)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, type=Path, help="the model as written")
    parser.add_argument("--out", required=True, type=Path, help="the padded model")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("NETLIST_LOG", "MODEL_LOG"),
                        help="read-back logs of the netlist and of the model under one SDC")
    args = parser.parse_args()

    # Find how far the model's worst port slacks lie above the netlist's, under each SDC
    try:
        worst = {"setup": (0.0, ""), "hold": (0.0, "")}
        for netlist_log, model_log in args.pair:
            netlist = view_ports(Path(netlist_log))
            model = view_ports(Path(model_log))
            for side in worst:
                above = model[side][0] - netlist[side][0]
                print(f"pad: {Path(model_log).name} {side} {model[side][0]:.2f} ps, netlist {netlist[side][0]:.2f} ps "
                      f"({above:+.2f})")
                if above > worst[side][0]:
                    worst[side] = (above, Path(model_log).name)
        setup = math.ceil(round(worst["setup"][0] * 100, 6)) / 100
        hold = math.ceil(round(worst["hold"][0] * 100, 6)) / 100
        text, counts = pad(args.model.read_text(), setup, hold)
    except (Failed, OSError) as error:
        sys.exit(f"FAIL  {error}")

    args.out.write_text(text)
    print(f"pad: {args.out.name} setup side +{setup:.2f} ps on {counts['setup']} tables, "
          f"hold side +{hold:.2f} ps on {counts['hold']} tables")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
