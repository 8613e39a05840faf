#!/usr/bin/env python3
"""SLVT share check of rmsc."""
import argparse
import sys
from collections import Counter

from check_floorplan import read_def
from lef_classes import is_physical, read_lef_classes

VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def vt_of(master):
    for suffix, name in VT_SUFFIXES.items():
        if master.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    classes = read_lef_classes(args.lef)
    _, components, _, _ = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values()} - classes.keys())
    if missing or not components:
        print(f"FAIL  masters without a LEF class: {missing[:5]}" if missing else "FAIL  no components")
        print("VT CHECK FAIL")
        return 1

    # Count logic cells by Vt
    # Macros, taps, fill and decap carry no logic and are left out of both counts.
    counts = Counter()
    for master, *_ in components.values():
        kind = classes[master]
        if kind == "BLOCK" or is_physical(kind):
            continue
        counts[vt_of(master)] += 1
    cells = sum(counts.values())
    for vt, count in sorted(counts.items()):
        print(f"info  {vt:5s} {count:7d} cells ({100.0 * count / cells:.1f}%)")

    share = 100.0 * counts["SLVT"] / cells
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT {counts['SLVT']} of {cells} standard cells, "
          f"{share:.1f}% (at most {args.limit:g}%)")
    print(f"VT CHECK {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
