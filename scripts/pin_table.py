#!/usr/bin/env python3
"""Pin table of rmsc."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Point transforms of the DEF orientations
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
SIDE_ORDER = ["west", "east", "south", "north"]


def read_pins(path):
    """Return the die box and {pin: (direction, use, [(layer, box), ...])} of a DEF, in um."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", block).group(1).lower()
        use = re.search(r"\+ USE (\S+)", block)
        shapes = []
        for port in re.split(r"\+ PORT\b", block)[1:] if "+ PORT" in block else [block]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise ValueError(f"pin {name} has a port without a placement")
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                ax, ay = ORIENT[orient](int(corners[0]), int(corners[1]))
                bx, by = ORIENT[orient](int(corners[2]), int(corners[3]))
                shapes.append((layer, ((x0 + min(ax, bx)) / units, (y0 + min(ay, by)) / units,
                                       (x0 + max(ax, bx)) / units, (y0 + max(ay, by)) / units)))
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
        pins[name] = (direction, use.group(1) if use else "SIGNAL", shapes)
    return die, pins


def sides_of(box, die):
    sides = []
    if abs(box[0] - die[0]) < 1e-3:
        sides.append("west")
    if abs(box[2] - die[2]) < 1e-3:
        sides.append("east")
    if abs(box[1] - die[1]) < 1e-3:
        sides.append("south")
    if abs(box[3] - die[3]) < 1e-3:
        sides.append("north")
    return sides


def simple_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    die, pins = read_pins(args.def_file)
    print(f"{len(pins)} pins, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # List the signal pins by side, then along the edge
    rows = []
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        layer, box = shapes[0]
        sides = sides_of(box, die)
        if len(shapes) != 1 or len(sides) != 1:
            print(f"FAIL  pin {name} is not one shape on one edge ({len(shapes)} shapes, sides {sides})")
            return 1
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        along = y if sides[0] in ("west", "east") else x
        rows.append((SIDE_ORDER.index(sides[0]), along, name, direction, sides[0], layer, f"{x:.3f}", f"{y:.3f}"))
    rows.sort()
    signal_rows = [row[2:] for row in rows]

    # Sum up the supply pins by layer: strap ends along each edge
    supply_rows = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        ends = defaultdict(set)
        for layer, box in shapes:
            for side in sides_of(box, die):
                if side in ("west", "east"):
                    ends[layer].add((side, "y", round((box[1] + box[3]) / 2, 3), round(box[3] - box[1], 3)))
                else:
                    ends[layer].add((side, "x", round((box[0] + box[2]) / 2, 3), round(box[2] - box[0], 3)))
        for layer in sorted(ends):
            sides = sorted({side for side, *_ in ends[layer]}, key=SIDE_ORDER.index)
            axis = next(iter(ends[layer]))[1]
            centres = sorted({centre for _, _, centre, _ in ends[layer]})
            widths = sorted({width for *_, width in ends[layer]})
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            if len(steps) == 1:
                place = f"{axis} = {centres[0]:.3f} + {steps.pop():.3f} k, k = 0 to {len(centres) - 1}"
            else:
                place = f"{axis} = " + ", ".join(f"{centre:.3f}" for centre in centres)
            supply_rows.append((name, direction, " and ".join(sides), layer, len(centres),
                                ", ".join(f"{width:.3f}" for width in widths), place))
    if not signal_rows:
        print("FAIL  no signal pins")
        return 1

    lines = [f".. Generated by scripts/pin_table.py from {Path(args.def_file).name}; do not edit.", ""]
    lines += [".. table:: Signal pins (centre of the pin shape, um)", ""]
    lines += ["   " + line if line else line
              for line in simple_table(("Pin", "Direction", "Side", "Layer", "x", "y"), signal_rows)]
    lines += ["", ".. table:: Supply pins (strap ends at the edges, um)", ""]
    lines += ["   " + line for line in simple_table(
        ("Pin", "Direction", "Sides", "Layer", "Straps", "Width", "Centres"), supply_rows)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"Wrote {args.out}: {len(signal_rows)} signal pins, {len(supply_rows)} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
