#!/usr/bin/env python3
"""Pad a timing model by what its read-back lies above flat timing."""

import argparse
import math
import re
import sys
from pathlib import Path

from handoff_compare import Failed

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
SIDES = ["in setup", "in hold", "out setup", "out hold", "through setup", "through hold"]
KIND_ENTRY = re.compile(r"^(in|out|through) (setup|hold) (?:(-?\d+\.\d+) ps|none)$")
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


def port_sides(log):
    """Return {side: ps or None} from a read-back log's line of paths by kind."""
    if not log.is_file():
        raise Failed(f"{log}: missing")
    lines = [line for line in log.read_text().splitlines() if line.startswith("ports by kind: ")]
    if len(lines) != 1:
        raise Failed(f"{log}: {len(lines)} lines of paths by kind, not one")
    sides = {}
    for entry in lines[0].split(" ", 4)[4].split(", "):
        match = KIND_ENTRY.match(entry)
        if not match:
            raise Failed(f"{log}: cannot read '{entry}'")
        sides[f"{match.group(1)} {match.group(2)}"] = float(match.group(3)) if match.group(3) else None
    if sorted(sides) != sorted(SIDES):
        raise Failed(f"{log}: paths by kind are {', '.join(sides)}")
    return sides


def pad(text, amounts):
    """Return the model with each side's arcs moved against it by the amount in ps."""
    pieces = []
    position = 0
    counts = dict.fromkeys(SIDES, 0)
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        group = text[match.start():end]
        kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", group)
        kind = kind.group(1) if kind else "combinational"
        early = re.search(r"\bsdf_cond\s*:", group) is not None

        # Checks need the data earlier, and delay arcs grow on the setup side and shrink on hold.
        # The model keeps early delays in the groups with an sdf_cond.
        side = None
        if kind in ("setup_rising", "recovery_rising"):
            side, kinds, sign = "in setup", ("rise_constraint", "fall_constraint"), 1
        elif kind in ("hold_rising", "removal_rising"):
            side, kinds, sign = "in hold", ("rise_constraint", "fall_constraint"), 1
        elif kind == "rising_edge":
            side, kinds, sign = ("out hold", ("cell_rise", "cell_fall"), -1) if early else \
                ("out setup", ("cell_rise", "cell_fall"), 1)
        elif kind in ("combinational", "combinational_rise", "combinational_fall"):
            side, kinds, sign = ("through hold", ("cell_rise", "cell_fall"), -1) if early else \
                ("through setup", ("cell_rise", "cell_fall"), 1)
        if side and amounts[side]:
            group, count = shift_values(group, kinds, sign * amounts[side])
            counts[side] += count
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

    # Find how far the model's worst slack of each kind lies above the netlist's, under each SDC
    try:
        worst = dict.fromkeys(SIDES, 0.0)
        for netlist_log, model_log in args.pair:
            netlist = port_sides(Path(netlist_log))
            model = port_sides(Path(model_log))
            for side in SIDES:
                if netlist[side] is None or model[side] is None:
                    continue
                above = model[side] - netlist[side]
                print(f"pad: {Path(model_log).name} {side} {model[side]:.2f} ps, netlist {netlist[side]:.2f} ps "
                      f"({above:+.2f})")
                worst[side] = max(worst[side], above)
        amounts = {side: math.ceil(round(above * 100, 6)) / 100 for side, above in worst.items()}
        text, counts = pad(args.model.read_text(), amounts)
    except (Failed, OSError) as error:
        sys.exit(f"FAIL  {error}")

    args.out.write_text(text)
    print(f"pad: {args.out.name} " + ", ".join(f"{side} +{amounts[side]:.2f} ps on {counts[side]} tables"
                                               for side in SIDES))
    print(f"wrote {args.out}")

if __name__ == "__main__":
    main()
