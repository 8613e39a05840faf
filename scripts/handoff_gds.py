#!/usr/bin/env python3
"""Read back the block's GDS."""
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--lef", required=True, help="abstract whose SIZE the outline must match")
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="CELL",
                        help="cells that may hold no layout, such as SRAMs that the kit gives as abstracts alone")
    parser.add_argument("gds")
    args = parser.parse_args()

    # Read the outline from the abstract
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(args.lef).read(), re.M)
    if not size:
        sys.exit(f"FAIL  no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    # Read the layout and find its one top cell
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL  top cells {tops}, expected [{args.top}]")
    top = layout.cell(args.top)
    box = top.dbbox()
    print(f"gds: top {args.top}, {layout.cells()} cells, bbox ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")

    # Compare the outline with the abstract
    # The grid straps end on the die's edge, so the bounding box is the outline.
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - width) > 1e-6 \
            or abs(box.height() - height) > 1e-6:
        sys.exit(f"FAIL  bbox {box.width():g} x {box.height():g} um, abstract {width:g} x {height:g} um")

    # Find the cells that the merge left empty
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != args.top)
    unexpected = [name for name in empty if name not in args.allow_empty]
    if unexpected:
        sys.exit(f"FAIL  {len(unexpected)} empty cells, such as {' '.join(unexpected[:5])}")
    print(f"gds: outline {box.width():g} x {box.height():g} um matches the abstract")
    if empty:
        print(f"gds: {' '.join(empty)} hold no layout, as the kit gives them as abstracts alone")


if __name__ == "__main__":
    main()
