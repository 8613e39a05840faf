#!/usr/bin/env python3
"""Cut the pins out of a block abstract's obstructions."""
import argparse
import re
import sys


def routing_pitches(tech_lef):
    """Return {layer: pitch in um} of the routing layers of a technology LEF."""
    pitches = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[0] == "PITCH" and layer not in pitches:
            pitches[layer] = float(words[1])
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return pitches


def subtract(rects, hole):
    """Return the rectangles less one hole, as up to four pieces each."""
    hx0, hy0, hx1, hy1 = hole
    pieces = []
    for x0, y0, x1, y1 in rects:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            pieces.append((x0, y0, x1, y1))
            continue
        if hx0 > x0:
            pieces.append((x0, y0, hx0, y1))
        if hx1 < x1:
            pieces.append((hx1, y0, x1, y1))
        left, right = max(x0, hx0), min(x1, hx1)
        if hy0 > y0:
            pieces.append((left, y0, right, hy0))
        if hy1 < y1:
            pieces.append((left, hy1, right, y1))
    return pieces


def parse_rect(line):
    values = [float(value) for value in re.findall(r"-?[0-9.]+", line)]
    if len(values) != 4:
        raise ValueError(f"cannot read '{line.strip()}'")
    return tuple(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--macro", required=True, help="name of the block")
    parser.add_argument("--out", required=True)
    parser.add_argument("abstract")
    args = parser.parse_args()

    pitches = routing_pitches(args.tech)
    if not pitches:
        sys.exit(f"FAIL  no routing layers in {args.tech}")
    lines = open(args.abstract).read().split("\n")
    units = re.search(r"DATABASE MICRONS (\d+)", "\n".join(lines))
    if not units:
        sys.exit(f"FAIL  no database units in {args.abstract}")
    grid = int(units.group(1))

    def micron(value):
        return ("%.6f" % (round(value * grid) / grid)).rstrip("0").rstrip(".")

    # Collect the pin shapes of each routing layer
    pins = {}
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and section == "pin" and layer in pitches:
            pins.setdefault(layer, []).append(parse_rect(line))
    if not pins:
        sys.exit(f"FAIL  no pin shapes in {args.abstract}")

    # Rewrite the obstructions of the routing layers
    # Leave one routing pitch between a pin and the obstruction, so that a parent's wire can end
    # on the pin without an end-of-line fault against the obstruction.
    out = []
    section = None
    layer = None
    held = []
    blocked = set()

    def flush():
        if layer is None or not held:
            return
        rects = held
        if layer in pitches:
            gap = pitches[layer]
            for x0, y0, x1, y1 in pins.get(layer, []):
                rects = subtract(rects, (x0 - gap, y0 - gap, x1 + gap, y1 + gap))
            if not rects:
                sys.exit(f"FAIL  the pins leave no obstruction on {layer}")
            blocked.add(layer)
        for rect in rects:
            out.append("     RECT  %s ;" % " ".join(micron(value) for value in rect))
        held.clear()

    in_macro = False
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", args.macro]:
            in_macro = True
        if in_macro and words == ["OBS"]:
            section = "obs"
            out.append(line)
            continue
        if section == "obs":
            if words[:1] == ["LAYER"]:
                flush()
                layer = words[1]
                out.append(line)
            elif words[:1] == ["RECT"]:
                held.append(parse_rect(line))
            elif words == ["END"]:
                flush()
                section = None
                out.append(line)
            else:
                sys.exit(f"FAIL  cannot read '{line.strip()}' in the obstructions")
            continue
        out.append(line)
    if not in_macro:
        sys.exit(f"FAIL  no macro {args.macro} in {args.abstract}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    counts = ", ".join(f"{name} {len(shapes)}" for name, shapes in sorted(pins.items()))
    print(f"abstract: pins cut out of the obstructions ({counts} shapes), blocked {' '.join(sorted(blocked))}")


if __name__ == "__main__":
    main()
