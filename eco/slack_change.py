#!/usr/bin/env python3
"""Slack of every end before and after an ECO, from sign-off's timing facts of one mode and corner."""
import argparse
import sys


def slacks(path, kind):
    """Slack in ps and startpoint of each end of one check (setup or hold)."""
    check = {"setup": ["slack", "max", "setup"], "hold": ["slack", "min", "hold"]}[kind]
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[:3] == check:
            if len(fields) < 7:
                sys.exit(f"FAIL: unparsed slack line in {path}: {line}")
            found[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not found:
        sys.exit(f"FAIL: no {kind} slacks in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sta.tsv of the release")
    parser.add_argument("--after", required=True, help="sta.tsv of the changed layout")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--shown", type=int, default=8)
    parser.add_argument("--ends", nargs="*", default=[], help="ends of the changed paths, reported whatever they moved")
    args = parser.parse_args()

    before = slacks(args.before, args.check)
    after = slacks(args.after, args.check)
    worst_before = min(before, key=lambda end: before[end][0])
    worst_after = min(after, key=lambda end: after[end][0])
    print(f"{args.check}: worst before {before[worst_before][0]:+.2f} ps at {worst_before}")
    print(f"{args.check}: worst after  {after[worst_after][0]:+.2f} ps at {worst_after}")
    common = [end for end in after if end in before]
    moved = sorted(common, key=lambda end: after[end][0] - before[end][0])
    print(f"{args.check}: {len(common)} ends in both, {len(after) - len(common)} only after, "
          f"{len(before) - len(common)} only before")
    print(f"{args.check}: ends that lost most")
    for end in moved[: args.shown]:
        change = after[end][0] - before[end][0]
        print(f"  {change:+7.2f} ps  {before[end][0]:+8.2f} -> {after[end][0]:+8.2f}  {end}  from {after[end][1]}")
    for end in args.ends:
        was = f"{before[end][0]:+8.2f}" if end in before else "    none"
        now = f"{after[end][0]:+8.2f}" if end in after else "    none"
        print(f"{args.check}: changed end {end}: {was} -> {now} ps")


if __name__ == "__main__":
    main()
