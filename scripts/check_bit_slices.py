#!/usr/bin/env python3
"""Bit-slice site check of rmsc."""
import argparse
import math
import sys
from pathlib import Path

from check_floorplan import read_def


def read_sites(path):
    """Return {instance: (x, y, group)} in um from the sites list.

    Each line holds an instance and its x and y, separated by tabs or spaces. An optional header line
    names the columns (instance, x, y and others, such as band); '#' starts a comment.
    """
    sites = {}
    columns = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if columns is None and words[0] == "instance":
            columns = words
            continue
        if columns is None:
            columns = ["instance", "x", "y"]
        if len(words) != len(columns) or "x" not in columns or "y" not in columns:
            raise ValueError(f"{path}:{number}: expected columns {' '.join(columns)}, found '{line.strip()}'")
        row = dict(zip(columns, words))
        name = row["instance"].replace("\\", "")
        if name in sites:
            raise ValueError(f"{path}:{number}: second site for {name}")
        try:
            group = f"band {row['band']}" if "band" in row else name.split(".")[0]
            sites[name] = (float(row["x"]), float(row["y"]), group)
        except ValueError:
            raise ValueError(f"{path}:{number}: no coordinates in '{line.strip()}'")
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", required=True, help="sites list of the slice script")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tolerance", type=float, required=True, help="largest distance from the site in um")
    args = parser.parse_args()

    print(f"Reading {args.sites} and {args.def_file}")
    try:
        sites = read_sites(args.sites)
    except (OSError, ValueError) as error:
        sites = {}
        print(f"FAIL  {error}")
    if not sites:
        print("FAIL  no scripted register to check")
        print("SLICE CHECK FAIL")
        return 1
    _, components, _, _ = read_def(args.def_file)

    # Measure each register's origin against its site
    missing = []
    far = []
    worst = (0.0, "none")
    for name, (x, y, _) in sites.items():
        if name not in components:
            missing.append(name)
            continue
        distance = math.hypot(components[name][1] - x, components[name][2] - y)
        worst = max(worst, (distance, name))
        if distance > args.tolerance:
            far.append((distance, name))

    # Report by band, or by top-level instance where the list gives no band
    groups = {}
    for name, (_, _, group) in sites.items():
        groups.setdefault(group, []).append(name)
    print(f"info  {len(sites)} registers in {len(groups)} groups: " + ", ".join(
        f"{group} {len(names)}" for group, names in sorted(groups.items(), key=lambda item: (len(item[0]), item[0]))))
    for distance, name in sorted(far, reverse=True)[:10]:
        print(f"      {name} lies {distance:.3f} um from its site ({sites[name][0]}, {sites[name][1]})")
    for name in missing[:10]:
        print(f"      {name} is not in the DEF")

    failures = 0
    for passed, text in (
            (not missing, f"all {len(sites)} scripted registers found in the DEF ({len(missing)} missing)"),
            (not far, f"{len(sites) - len(far) - len(missing)} of {len(sites)} registers within {args.tolerance:g} um "
                      f"of their sites (worst {worst[0]:.3f} um, {worst[1]})")):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        failures += not passed
    print(f"SLICE CHECK {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
