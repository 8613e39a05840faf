#!/usr/bin/env python3
"""Floorplan picture of rmsc."""
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from check_floorplan import ORIENTATIONS, read_def, read_lef_sizes
from lef_classes import is_physical, read_lef_classes

UNIT_COLORS = ["#4e79a7", "#f28e2b", "#e15759", "#76b7b2", "#59a14f", "#edc948",
               "#b07aa1", "#ff9da7", "#9c755f", "#17becf", "#8c564b", "#bcbd22"]
BUFFER_COLOR = "#c8c8c8"
SRAM_COLOR = "#505050"
INK_COLOR = "#202020"
PAPER_COLOR = "#ffffff"
DIM_COLOR = "#dadada"
WIRE_COLOR = "#e0115f"
SPARE_COLOR = "#1565c0"
CHARACTER_PIXELS = 9
WIRE_PIXELS = 2.0
SPARE_PIXELS = 8.0

# Pins that carry no data
# Scan links and clocks join every unit, so they would pull cells across unit borders.
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}
LARGEST_NET = 32
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9]+)[./]")


def unit_of(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


def box_of(x, y, orient, width, height, dbu):
    if ORIENTATIONS[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return db.Box(round(x / dbu), round(y / dbu), round((x + width) / dbu), round((y + height) / dbu))


def read_net_names(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def read_edits(path, pattern):
    """Return the spare cells in use, each as the set of its names before and after renaming."""
    connected = set()
    renamed = {}
    field_counts = {"connect": 4, "rename": 3, "net": 2}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if field_counts.get(fields[0]) != len(fields):
            raise ValueError(f"{path}:{number}: not an edit: {line!r}")
        if fields[0] == "connect" and fnmatch.fnmatchcase(fields[1], pattern):
            connected.add(fields[1])
        elif fields[0] == "rename":
            renamed[fields[1]] = fields[2]
    cells = defaultdict(set)
    for name in connected | renamed.keys():
        cells[renamed.get(name, name)].update({name, renamed.get(name, name)})
    return list(cells.values())


def read_wires(path, names):
    """Return {net: [(layer, [(x, y), ...]), ...]}, the routed paths of the named nets in um."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    wires = {}
    for block in section.split(";"):
        tokens = block.split()
        if len(tokens) >= 2 and tokens[0] == "-" and tokens[1].replace("\\", "") in names:
            wires[tokens[1].replace("\\", "")] = routed_paths(tokens, units)
    return wires


def routed_paths(tokens, units):
    """Return the paths of the ROUTED, FIXED and COVER wiring of one net statement."""
    paths = []
    layer = None
    points = None
    index = 0

    def finish():
        if points and len(points) > 1:
            paths.append((layer, points))

    while index < len(tokens):
        token = tokens[index]
        after = tokens[index + 1] if index + 1 < len(tokens) else None
        if (token == "+" and after in ("ROUTED", "FIXED", "COVER")) or (token == "NEW" and points is not None):
            finish()
            index += 1 if token == "NEW" else 2
            layer = tokens[index]
            points = []
            index += 1
        elif token == "+":
            # Skip the wire's shape type, and leave the wiring at any other keyword of the net
            if after != "SHAPE":
                finish()
                points = None
            index += 2
        elif points is None:
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if tokens[index - 1] == "VIRTUAL":
                finish()
                points = []
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if x is None or y is None:
                raise ValueError(f"net {tokens[1]}: '*' without an earlier point")
            points.append((x, y))
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "MASK":
            index += 2
        else:
            index += 1
    finish()
    return paths


def find_units(cells, components, nets, units):
    """Return the unit of each cell and the units from west to east."""
    # Give logic without a unit name the unit of its neighbours
    # Synthesis flattens the design and names most gates by number, so only registers and a few
    # gates keep their unit's prefix. Each such gate takes the most common unit among the cells
    # that share a data net with it, one step further out in each pass.
    neighbours = defaultdict(list)
    for members in nets.values():
        ends = [inst for inst, pin in members if pin not in SKIPPED_PINS and inst in components]
        if 2 <= len(ends) <= LARGEST_NET:
            for inst in ends:
                neighbours[inst].extend(other for other in ends if other != inst)
    found = dict(units)
    steps = 0
    while True:
        step = {}
        for name in cells:
            if name in found:
                continue
            votes = Counter(found[other] for other in neighbours[name] if other in found)
            if votes:
                step[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not step:
            break
        found.update(step)
        steps += 1
    unplaced = [name for name in cells if name not in found]
    print(f"{len(found) - len(units)} cells given a unit by connection in {steps} steps, "
          f"{len(unplaced)} left without one")

    # Order the units west to east
    columns = defaultdict(list)
    for name, unit in found.items():
        columns[unit].append(components[name][1])
    order = sorted(columns, key=lambda unit: sum(columns[unit]) / len(columns[unit]))
    if len(order) > len(UNIT_COLORS):
        print(f"FAIL  {len(order)} units but {len(UNIT_COLORS)} colours")
        return found, None
    for unit in order:
        print(f"unit {unit:12s} {sum(1 for other in found.values() if other == unit):6d} cells")
    return found, order


def text_at(text, point, halign):
    shape = db.Text(text, db.Trans(point.x, point.y))
    shape.halign = halign
    shape.valign = db.Text.VAlignCenter
    return shape


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--nets", help="nets whose routed wires are drawn, one a line")
    parser.add_argument("--cells", help="ECO edits, whose spare cells in use are drawn highlighted")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells in the edits")
    parser.add_argument("--title", help="title line above the die")
    args = parser.parse_args()
    eco = bool(args.nets or args.cells)

    # Read the layout
    print(f"Reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    classes = read_lef_classes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values()} - sizes.keys())
    if missing or not components:
        print(f"FAIL  masters without a LEF size: {missing[:5]}" if missing else "FAIL  no components")
        return 1
    print(f"{len(components)} components, {len(nets)} nets, {len(pins)} pins")

    # Sort the components
    srams = []
    cells = []
    for name, (master, *_) in components.items():
        kind = classes[master]
        if kind == "BLOCK":
            srams.append(name)
        elif not is_physical(kind):
            cells.append(name)
    units = {name: unit_of(name) for name in cells if unit_of(name)}
    buffers = {name for name in cells if name not in units and BUFFER_MASTER.match(components[name][0])}
    print(f"{len(srams)} SRAMs, {len(cells)} standard cells, {len(units)} named by unit, "
          f"{len(buffers)} buffers without a unit")

    # Colour the cells by unit, or dim them all where the ECO is drawn
    if eco:
        found, order = {}, []
    else:
        found, order = find_units(cells, components, nets, units)
        if order is None:
            return 1

    # Find the ECO's wires and spare cells
    wires = {}
    if args.nets:
        names = read_net_names(args.nets)
        try:
            wires = read_wires(args.def_file, set(names))
        except ValueError as error:
            print(f"FAIL  {error}")
            return 1
        missing = [name for name in names if name not in wires]
        if missing or not names:
            print(f"FAIL  nets not in the DEF: {missing[:5]}" if missing else f"FAIL  no nets in {args.nets}")
            return 1
        lengths = Counter()
        for paths in wires.values():
            for layer_name, points in paths:
                lengths[layer_name] += sum(abs(x1 - x0) + abs(y1 - y0)
                                           for (x0, y0), (x1, y1) in zip(points, points[1:]))
        unrouted = sum(1 for paths in wires.values() if not paths)
        print(f"wires of {len(wires)} nets, {unrouted} of them with no wire left, by layer: " +
              ", ".join(f"{name} {lengths[name]:.0f} um" for name in sorted(lengths)))
    spares = []
    if args.cells:
        try:
            edits = read_edits(args.cells, args.spares)
        except ValueError as error:
            print(f"FAIL  {error}")
            return 1
        for names in edits:
            placed = sorted(names & components.keys())
            if len(placed) != 1:
                print(f"FAIL  spare cell {' or '.join(sorted(names))} is placed {len(placed)} times in the DEF")
                return 1
            spares.append(placed[0])
        if not spares:
            print(f"FAIL  no spare cells in use in {args.cells}")
            return 1
        print(f"cells {len(spares)} spare cells in use")

    # Draw the cells, one layer per colour
    # The view draws each layer over the ones made before it.
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rmsc")
    styles = []

    def layer(color, frame=None):
        index = layout.layer(len(styles), 0)
        styles.append((index, color, frame or color))
        return top.shapes(index)

    # The view draws each text's anchor as a dot, so legend texts sit below their swatches and start
    # at the swatch centre, behind two spaces.
    legend_shapes = layer(INK_COLOR)
    unit_shapes = {unit: layer(color) for unit, color in zip(order, UNIT_COLORS)}
    buffer_shapes = layer(DIM_COLOR if eco else BUFFER_COLOR)
    for name in cells:
        master, x, y, orient = components[name]
        width, height, _ = sizes[master]
        shapes = buffer_shapes if name in buffers or name not in found else unit_shapes[found[name]]
        shapes.insert(box_of(x, y, orient, width, height, layout.dbu))

    # Frame the die, the legend below it and the title above it
    entries = [(unit, unit_shapes[unit]) for unit in order]
    sram_shapes = layer(SRAM_COLOR, INK_COLOR)
    entries.append(("SRAM macro", sram_shapes))
    entries.append(("standard cells" if eco else "buffers without a unit", buffer_shapes))
    if args.nets:
        wire_shapes = layer(WIRE_COLOR)
        entries.append((f"{len(wires)} rerouted nets", wire_shapes))
    if args.cells:
        spare_shapes = layer(SPARE_COLOR)
        entries.append((f"{len(spares)} spare cells in use", spare_shapes))
    per_row = 4
    rows = (len(entries) + per_row - 1) // per_row
    row_height = 7.0
    title_height = row_height + 2.0 if args.title else 0.0
    frame = db.DBox(die[0] - 3.0, die[1] - 6.0 - rows * row_height - 3.0, die[2] + 3.0, die[3] + 3.0 + title_height)
    character = CHARACTER_PIXELS * frame.width() / args.width

    # Draw the wires of the nets, a few pixels wide
    pixel = frame.width() / args.width
    for paths in wires.values():
        for _, points in paths:
            path = db.DPath([db.DPoint(x, y) for x, y in points], WIRE_PIXELS * pixel,
                            WIRE_PIXELS * pixel / 2, WIRE_PIXELS * pixel / 2)
            wire_shapes.insert(path.to_itype(layout.dbu))

    # Draw the spare cells in use, each at least a few pixels across
    # A spare cell is smaller than a pixel of the picture.
    marker = round(SPARE_PIXELS * pixel / 2 / layout.dbu)
    for name in spares:
        master, x, y, orient = components[name]
        width, height, _ = sizes[master]
        box = box_of(x, y, orient, width, height, layout.dbu)
        centre = box.center()
        spare_shapes.insert(box + db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))

    # Draw the SRAMs and their names
    # The label is the wrapper's instance, as the specification names it (u_lb0 for u_linebuf.u_lb0.u_ram).
    # A name wider than its macro goes above it.
    label_shapes = layer(PAPER_COLOR)
    ink_shapes = layer(INK_COLOR)
    for name in srams:
        master, x, y, orient = components[name]
        width, height, _ = sizes[master]
        box = box_of(x, y, orient, width, height, layout.dbu)
        sram_shapes.insert(box)
        label = name.split(".")[-2] if "." in name else name
        if len(label) * character < box.width() * layout.dbu:
            label_shapes.insert(text_at(label, box.center(), db.Text.HAlignCenter))
        else:
            above = db.Point(box.left, box.top + round(2 * character / layout.dbu))
            ink_shapes.insert(text_at(label, above, db.Text.HAlignLeft))

    # Draw the outline and the pins
    die_box = db.DBox(*die).to_itype(layout.dbu)
    line = round(0.4 / layout.dbu)
    ink_shapes.insert(db.Region(die_box.enlarged(line, line)) - db.Region(die_box))
    pin_size = round(1.2 / layout.dbu)
    signal_pins = {pin for members in nets.values() for inst, pin in members if inst == "PIN"}
    for name, (x, y, _) in pins.items():
        if name not in signal_pins:
            continue
        centre = db.DPoint(x, y).to_itype(layout.dbu)
        ink_shapes.insert(db.Box(centre.x - pin_size, centre.y - pin_size, centre.x + pin_size, centre.y + pin_size))

    # Draw the legend
    swatch = 4.0
    column_width = 0.9 * (die[2] - die[0]) / per_row
    lefts = [die[0] + (index % per_row) * column_width for index in range(len(entries))]
    if eco:
        # Pack the ECO legend by its label lengths, which are longer than a column
        lefts = [die[0] + sum((len(label) + 6) * character for label, _ in entries[:index])
                 for index in range(len(entries))]
    for index, (label, shapes) in enumerate(entries):
        left = lefts[index]
        bottom = die[1] - 6.0 - (index // per_row + 1) * row_height
        shapes.insert(db.DBox(left, bottom, left + swatch, bottom + swatch).to_itype(layout.dbu))
        anchor = db.DPoint(left + swatch / 2, bottom + swatch / 2).to_itype(layout.dbu)
        legend_shapes.insert(text_at("  " + label, anchor, db.Text.HAlignLeft))

    # Draw the title
    if args.title:
        anchor = db.DPoint(die[0], die[3] + 3.0 + title_height / 2).to_itype(layout.dbu)
        legend_shapes.insert(text_at(args.title, anchor, db.Text.HAlignLeft))

    # Draw the layers, filled, and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", PAPER_COLOR)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    view.max_hier()
    for index, color, frame_color in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(frame_color[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, frame, False)
    print(f"Wrote {args.png}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
