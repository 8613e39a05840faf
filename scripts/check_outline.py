#!/usr/bin/env python3
"""Outline, pin and cell count check of rmsc."""
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import (UTILIZATION_RANGE, Checker, check_outline, check_pins, netlist_area, read_def,
                             read_lef_sizes, read_make_settings, slot_ceiling)
from lef_classes import is_physical, read_lef_classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="flow settings (make)")
    parser.add_argument("--limits", required=True, help="locked limits")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--cells", type=int, required=True, help="planned placed cells")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the plan in percent")
    args = parser.parse_args()

    checker = Checker()
    print(f"Reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    classes = read_lef_classes(args.lef)
    die, components, pins, _ = read_def(args.def_file)
    settings = read_make_settings(args.config)
    missing = sorted({item[0] for item in components.values()} - sizes.keys())
    if missing:
        print(f"FAIL  masters without a LEF size: {missing[:5]}")
        print("OUTLINE CHECK FAIL")
        return 1

    # Stop on components that the reader could not place
    declared = re.search(r"^COMPONENTS (\d+) ;", Path(args.def_file).read_text(), re.M)
    checker.check(declared is not None and int(declared.group(1)) == len(components),
                  f"{len(components)} placed components of {declared.group(1) if declared else 'none'} declared")

    # Judge the outline in the slot and the starting utilization
    core = check_outline(checker, die, float(settings["FLOORPLAN_MARGIN"]), float(settings["FLOORPLAN_SLOT_AREA"]),
                         slot_ceiling(args.limits))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = {"BLOCK": 0.0, "cells": 0.0, "taps": 0.0}
    cells = 0
    for master, *_ in components.values():
        kind = classes[master]
        group = "BLOCK" if kind == "BLOCK" else "taps" if kind == "CORE WELLTAP" else None
        if group is None and is_physical(kind):
            continue
        area[group or "cells"] += sizes[master][0] * sizes[master][1]
        cells += group is None
    synth_area = netlist_area(args.netlist, sizes)
    utilization = 100.0 * (synth_area + area["BLOCK"]) / core_area
    low, high = UTILIZATION_RANGE
    checker.check(low <= utilization <= high,
                  f"starting utilization {utilization:.1f}% of the core, {low:g}% to {high:g}% "
                  f"(synthesized cells {synth_area:.0f} um2, macros {area['BLOCK']:.0f} um2)")
    print(f"info  utilization in this DEF {100.0 * sum(area.values()) / core_area:.1f}% of the core "
          f"(cells {area['cells']:.0f} um2, taps {area['taps']:.0f} um2, macros {area['BLOCK']:.0f} um2; "
          "no fill or decap)")

    # Judge the pins
    check_pins(checker, pins, die)

    # Count placed cells without macros, taps, fill and decap
    offset = 100.0 * (cells - args.cells) / args.cells
    checker.check(abs(offset) <= args.tolerance,
                  f"{cells} placed cells, {offset:+.1f}% from the planned {args.cells} "
                  f"(within {args.tolerance:g}%)")

    print(f"{'OUTLINE CHECK FAIL' if checker.failures else 'OUTLINE CHECK PASS'}: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
