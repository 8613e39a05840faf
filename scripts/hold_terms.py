#!/usr/bin/env python3
"""Compare hold paths term by term between two timing sessions."""

import argparse
import json
import sys


def ps(seconds):
    return seconds * 1e12


def terms(check):
    source = check["source_clock_path"]
    data = check["source_path"]
    target = check["target_clock_path"]
    launch = ps(source[-1]["arrival"]) if source else 0.0
    arrival = ps(data[-1]["arrival"])
    capture = ps(target[-1]["arrival"]) if target else 0.0
    slack = ps(check["slack"])
    required = ps(check["required_time"])
    return {
        "start": check["startpoint"],
        "launch": launch,
        "data": arrival - launch,
        "capture": capture,
        "check": required - capture,
        "slack": slack,
        "wires": wires(source + data),
        "clock_wires": wires(target),
    }


def wires(points):
    # Delay from each driver pin to the load pin that follows it on the path
    found = {}
    for driver, load in zip(points, points[1:]):
        if "net" in load and load.get("net") == driver.get("net"):
            found[load["net"] + " -> " + load["pin"]] = ps(load["arrival"] - driver["arrival"])
    return found


def load(path):
    try:
        checks = json.load(open(path))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cannot read {path}: {error}")
    ends = {}
    for check in checks:
        ends[check["endpoint"]] = terms(check)
    return ends


def signoff_slacks(path):
    # Hold slack of every end in sign-off's timing facts, in ps
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            slacks[fields[5]] = float(fields[4]) * 1000.0
    if not slacks:
        sys.exit(f"no hold slacks in {path}")
    return slacks


def write_ends(args):
    slacks = signoff_slacks(args.facts)
    ends = sorted(slacks, key=slacks.get)[: args.count]
    with open(args.output, "w") as output:
        output.write("".join(end + "\n" for end in ends))
    print(f"{len(ends)} worst hold ends of {len(slacks)}, from {slacks[ends[0]]:+.2f} to {slacks[ends[-1]]:+.2f} ps")
    # Another mode needs no session of its own if it has no end as bad as these that they
    # leave out, and reads the ends that it times at the same slack
    threshold = slacks[ends[-1]]
    for other in args.same_as or []:
        others = signoff_slacks(other)
        beyond = [end for end in others if others[end] <= threshold and end not in ends]
        differ = [end for end in ends if end in others and abs(others[end] - slacks[end]) > 0.05]
        if beyond or differ:
            first = (beyond + differ)[0]
            sys.exit(f"FAIL: {len(beyond)} ends beyond and {len(differ)} ends at other slacks in {other}, first {first}")
        untimed = sum(1 for end in ends if end not in others)
        print(f"{other}: no other end at or under {threshold:+.2f} ps, the same slacks, {untimed} of the ends not timed there")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends", help="list the worst hold ends of sign-off's timing facts")
    ends.add_argument("facts", help="sta.tsv of a mode and corner")
    ends.add_argument("output")
    ends.add_argument("--count", type=int, default=100)
    ends.add_argument("--same-as", action="append", help="sta.tsv of another mode that must agree")
    compare = commands.add_parser("compare", help="compare two sessions term by term")
    compare.add_argument("reference", help="report of the reference session (sign-off's reading)")
    compare.add_argument("other", help="report of the session under comparison")
    compare.add_argument("--ends", type=int, required=True, help="number of ends both must hold")
    compare.add_argument("--facts", help="sta.tsv that the reference session must reproduce")
    compare.add_argument("--bound", type=float, default=1.0, help="largest slack difference in ps")
    compare.add_argument("--nets", type=int, default=10, help="wire differences to list")
    args = parser.parse_args()
    if args.command == "ends":
        write_ends(args)
        return

    reference = load(args.reference)
    other = load(args.other)
    missing = set(reference) ^ set(other)
    if len(reference) != args.ends or missing:
        sys.exit(f"FAIL: {len(reference)} and {len(other)} ends, {len(missing)} not in both, {args.ends} expected")

    # Check the reference session against sign-off's own slacks
    if args.facts:
        facts = signoff_slacks(args.facts)
        worst = max(abs(reference[end]["slack"] - facts[end]) for end in reference)
        print(f"reference session against sign-off's slacks: largest difference {worst:.3f} ps")
        if worst > 0.05:
            sys.exit("FAIL: the reference session does not reproduce sign-off's slacks")

    # Terms of each end
    names = ("launch", "data", "capture", "check", "slack")
    print("end\t" + "\t".join(f"d_{name}" for name in names) + "\tslack_ref\tslack_other")
    totals = {name: [] for name in names}
    for end in sorted(reference, key=lambda end: reference[end]["slack"]):
        ref, oth = reference[end], other[end]
        deltas = [oth[name] - ref[name] for name in names]
        for name, delta in zip(names, deltas):
            totals[name].append(delta)
        print(end + "\t" + "\t".join(f"{delta:+.2f}" for delta in deltas) + f"\t{ref['slack']:.2f}\t{oth['slack']:.2f}")

    # Summary of each term
    for name in names:
        values = totals[name]
        print(f"term {name:8s} mean {sum(values) / len(values):+6.2f} min {min(values):+6.2f} max {max(values):+6.2f} ps")

    # Wires that differ most
    diffs = []
    for end in reference:
        for kind in ("wires", "clock_wires"):
            for wire, delay in reference[end][kind].items():
                if wire in other[end][kind]:
                    diffs.append((other[end][kind][wire] - delay, wire))
    diffs = sorted(set(diffs), key=lambda item: -abs(item[0]))[: args.nets]
    for delta, wire in diffs:
        print(f"wire {delta:+6.2f} ps  {wire}")

    worst = max(abs(value) for value in totals["slack"])
    verdict = "PASS" if worst <= args.bound else "FAIL"
    print(f"{verdict}: largest slack difference {worst:.2f} ps over {len(reference)} ends, bound {args.bound} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
