#!/usr/bin/env python3
"""Row density by floorplan region of a placed or routed DEF."""
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import find_macro, macro_box, read_def, read_lef_sizes

HALO = 1.08


def read_rows(path):
    """Return the row segments of a DEF as (x0, x1, y0, y1) in um."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, lines, step, _ = match.groups()
        x0 = float(x) / units
        rows.append((x0, x0 + int(count) * float(step) / units, float(y) / units, float(y) / units + 0.27))
    return rows


def read_band(path):
    """Return the y range of the slice bands from the slice sites."""
    ys = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 4 and not line.startswith(("#", "instance")):
            ys.append(float(fields[2]))
    return (min(ys), max(ys) + 0.27) if ys else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--slices", help="slice sites (3_slices.tsv), for the band region")
    parser.add_argument("--max", type=float, default=70.0, help="highest density reported as met, percent")
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    die, components, _, _ = read_def(args.def_file)
    rows = read_rows(args.def_file)
    if not rows or not components:
        print("FAIL  no rows or no components in the DEF")
        return 1

    # Find the SRAM row and the regions around it
    names = {level: find_macro(components, "fakeram_256x128", level) for level in
             [f"u_lb{i}" for i in range(6)] + ["u_cs"]}
    if None in names.values():
        print("FAIL  SRAM row not found")
        return 1
    boxes = {level: macro_box(components, sizes, name) for level, name in names.items()}
    west = boxes["u_lb0"][0] - HALO
    east = boxes["u_cs"][2] + HALO
    bottom = min(box[1] for box in boxes.values()) - HALO
    top = max(box[3] for box in boxes.values()) + HALO
    regions = [("west", (die[0], die[1], west, die[3]))]
    for pair in range(3):
        left, right = boxes[f"u_lb{2 * pair}"][2], boxes[f"u_lb{2 * pair + 1}"][0]
        regions.append((f"channel {pair}", (left, bottom, right, top)))
    regions += [("north strip", (west, top, east, die[3])), ("south strip", (west, die[1], east, bottom))]
    tables = [find_macro(components, "fakeram7_64x256", level) for level in ("u_kt0", "u_kt1")]
    if None in tables:
        print("FAIL  kernel tables not found")
        return 1
    table_west = min(macro_box(components, sizes, name)[0] for name in tables) - HALO
    band = read_band(args.slices) if args.slices else None
    if band:
        regions += [("east, north of the bands", (east, band[1], table_west, die[3])),
                    ("east, bands", (east, band[0], table_west, band[1])),
                    ("east, south of the bands", (east, die[1], table_west, band[0]))]
    else:
        regions.append(("east", (east, die[1], table_west, die[3])))
    regions.append(("between the tables", (table_west, die[1], die[2], die[3])))

    # Sum row area and cell area by region
    print(f"{'region':28s} {'x':>15s} {'y':>15s} {'rows um2':>9s} {'cells um2':>9s} {'density':>8s}")
    total_rows = total_cells = 0.0
    worst = (0.0, "")
    for name, (x0, y0, x1, y1) in regions:
        row_area = sum(max(0.0, min(r[1], x1) - max(r[0], x0)) * 0.27 for r in rows
                       if y0 - 1e-3 <= r[2] and r[3] <= y1 + 1e-3)
        cell_area = 0.0
        for master, x, y, _ in components.values():
            width, height, kind = sizes[master]
            if kind != "CORE":
                continue
            cx, cy = x + width / 2, y + height / 2
            if x0 <= cx < x1 and y0 <= cy < y1:
                cell_area += width * height
        density = 100.0 * cell_area / row_area if row_area else 0.0
        total_rows += row_area
        total_cells += cell_area
        if density > worst[0]:
            worst = (density, name)
        print(f"{name:28s} {x0:6.1f} to {x1:6.1f} {y0:6.1f} to {y1:6.1f} {row_area:9.0f} {cell_area:9.0f} {density:7.1f}%")
    print(f"{'all rows':28s} {'':15s} {'':15s} {total_rows:9.0f} {total_cells:9.0f} {100.0 * total_cells / total_rows:7.1f}%")
    verdict = "within" if worst[0] <= args.max else "above"
    print(f"density: fullest region {worst[1]} at {worst[0]:.1f}%, {verdict} {args.max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
