#!/usr/bin/env python3
"""Floorplan and scan check of rmsc."""
import argparse
import math
import re
import sys
from pathlib import Path

ROW_PAIR = 0.54
UTILIZATION_RANGE = (60.0, 70.0)
ASPECT = 2.0
STREAM_BITS = 24
CHAINS = 8
COLUMN_OVERLAP_UM = 1.0
SOUTH_PORTS = ["clk", "rst_n", "scan_en"] + [f"scan_in[{i}]" for i in range(CHAINS)] + \
    [f"scan_out[{i}]" for i in range(CHAINS)]
UPRIGHT_PINS = {"N", "FN"}
UNTURNED = {"N", "FN", "S", "FS"}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1
        return passed


def read_lef_sizes(paths):
    """Return {master: (width, height, class)} in um."""
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master, kind, size = words[1], "CORE", (0.0, 0.0)
            elif master and len(words) >= 2 and words[0] == "CLASS":
                kind = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif master and words == ["END", master]:
                sizes[master] = (*size, kind)
                master = None
    return sizes


def read_def(path):
    """Return the die, components, pins and nets of a DEF."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section):
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if place:
            pins[name] = (float(place.group(1)) / units, float(place.group(2)) / units,
                          layer.group(1) if layer else None)

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        match = re.search(r"- (\S+)", block)
        if match:
            nets[match.group(1)] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", block)]
    return die, components, pins, nets


def read_make_settings(path):
    settings = {}
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def netlist_area(path, sizes):
    """Return the area of the standard cells in a flat netlist."""
    area = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M):
        if master in sizes and sizes[master][2] == "CORE":
            area += sizes[master][0] * sizes[master][1]
    return area


def find_macro(components, master, level):
    pattern = re.compile(rf"(^|[./]){re.escape(level)}([./]|$)")
    found = [name for name, item in components.items() if item[0] == master and pattern.search(name)]
    return found[0] if len(found) == 1 else None


def macro_box(components, sizes, name):
    master, x, y, orient = components[name]
    width, height, _ = sizes[master]
    if ORIENTATIONS[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return x, y, x + width, y + height


def slot_ceiling(limits):
    """Return the locked ceiling on the die area."""
    text = Path(limits).read_text()
    match = re.search(r'figure\s*=\s*"die_area_um2"\s*\n(?:\s*\w+\s*=.*\n)*?\s*max\s*=\s*([0-9.]+)', text)
    return float(match.group(1)) if match else None


def check_outline(checker, die, core_margin, slot, ceiling):
    width, height = die[2] - die[0], die[3] - die[1]
    checker.check(abs(width / height - ASPECT) < 0.005,
                  f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {ASPECT})")
    checker.check(ceiling is not None and width * height <= ceiling and slot <= ceiling,
                  f"die area {width * height:.1f} um2 and the flow's slot of {slot:g} um2 within the locked "
                  f"ceiling of {ceiling} um2")

    # The largest die of the aspect in the slot, with the core height rounded down to whole row pairs
    core_height = math.floor((math.sqrt(slot / ASPECT) - 2 * core_margin) / ROW_PAIR + 1e-9) * ROW_PAIR
    expected = (ASPECT * (core_height + 2 * core_margin), core_height + 2 * core_margin)
    checker.check(abs(width - expected[0]) < 0.01 and abs(height - expected[1]) < 0.01,
                  f"die is the largest {ASPECT:g}:1 die of the {slot:g} um2 slot on the row grid "
                  f"({expected[0]:.2f} x {expected[1]:.2f} um)")
    core = (die[0] + core_margin, die[1] + core_margin, die[2] - core_margin, die[3] - core_margin)
    pairs = (core[3] - core[1]) / ROW_PAIR
    checker.check(abs(pairs - round(pairs)) < 1e-3,
                  f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_margin} um inside the die, "
                  f"{round(pairs)} row pairs")
    return core


def check_utilization(checker, core, components, sizes, synth_area):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if sizes[m][2] == "BLOCK")
    utilization = 100.0 * (synth_area + macro_area) / core_area
    low, high = UTILIZATION_RANGE
    checker.check(low <= utilization <= high,
                  f"starting utilization {utilization:.1f}% of the core, {low:g}% to {high:g}% "
                  f"(synthesized cells {synth_area:.0f} um2, macros {macro_area:.0f} um2)")
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values()
                    if sizes.get(m, (0, 0, "BLOCK"))[2] == "CORE")
    print(f"info  utilization after placement {100.0 * (cell_area + macro_area) / core_area:.1f}%, "
          "scan flops, taps and repair included")


def check_macros(checker, components, sizes, die, core):
    mid = (core[1] + core[3]) / 2
    names = {}
    for master, level in [("fakeram7_128x64", "u_pdaf"), ("fakeram7_64x256", "u_kt0"),
                          ("fakeram7_64x256", "u_kt1"), ("fakeram_256x128", "u_cs")] + \
            [("fakeram_256x128", f"u_lb{i}") for i in range(6)]:
        names[level] = find_macro(components, master, level)
        checker.check(names[level] is not None, f"one {master} named like {level}")
    if None in names.values():
        return

    # Keep every SRAM unturned
    # A turned FinFET macro would put its fins and gates in the forbidden direction.
    turned = [name for name, item in components.items() if sizes[item[0]][2] == "BLOCK" and item[3] not in UNTURNED]
    checker.check(not turned, "every macro in R0, MY, MX or R180" + (f" ({', '.join(turned)} turned)" if turned else ""))

    for level in ("u_kt0", "u_kt1", "u_pdaf", "u_cs"):
        orient = components[names[level]][3]
        checker.check(orient in UPRIGHT_PINS, f"{level} orientation {ORIENTATIONS[orient]} keeps its pin edge vertical")

    buffers = [macro_box(components, sizes, names[f"u_lb{i}"]) for i in range(6)]
    centres = [(box[1] + box[3]) / 2 for box in buffers]
    checker.check(all(abs(c - mid) < 1.0 for c in centres),
                  f"line buffers centred at mid-height ({min(centres):.2f} to {max(centres):.2f}, mid {mid:.2f})")
    checker.check(all(buffers[i][2] <= buffers[i + 1][0] + 1e-3 for i in range(5)),
                  "line buffers stand in one row from u_lb0 in the west to u_lb5 in the east")
    row_centre = (buffers[0][0] + buffers[-1][2]) / 2
    checker.check(row_centre < (die[0] + die[2]) / 2,
                  f"line-buffer row centred in the west half ({buffers[0][0]:.1f} to {buffers[-1][2]:.1f} um)")
    for pair in range(3):
        west, east = names[f"u_lb{2 * pair}"], names[f"u_lb{2 * pair + 1}"]
        checker.check(components[west][3] == "FN" and components[east][3] == "N",
                      f"u_lb{2 * pair} (MY) and u_lb{2 * pair + 1} (R0) face their shared channel")

    flag = macro_box(components, sizes, names["u_pdaf"])
    checker.check(flag[0] - core[0] < 1.0 and components[names["u_pdaf"]][3] == "FN",
                  "u_pdaf on the west edge with its pins east")
    sums = macro_box(components, sizes, names["u_cs"])
    checker.check(abs(sums[1] - buffers[-1][1]) < 1e-3 and 0.0 < sums[0] - buffers[-1][2] < 3.0
                  and components[names["u_cs"]][3] == "FN",
                  "u_cs ends the row east of u_lb5 with its pins east")
    for level, edge in (("u_kt0", "north"), ("u_kt1", "south")):
        box = macro_box(components, sizes, names[level])
        near = core[3] - box[3] < 1.0 if edge == "north" else box[1] - core[1] < 1.0
        checker.check(near and core[2] - box[2] < 1.0 and components[names[level]][3] == "N",
                      f"{level} in the {edge}-east corner with its pins west")


def check_pdaf_gap(checker, components, sizes, gap):
    flag = find_macro(components, "fakeram7_128x64", "u_pdaf")
    first = find_macro(components, "fakeram_256x128", "u_lb0")
    if flag is None or first is None:
        checker.check(False, "u_pdaf and u_lb0 found")
        return
    flag_box, first_box = macro_box(components, sizes, flag), macro_box(components, sizes, first)
    space = first_box[0] - flag_box[2]
    checker.check(abs(space - gap) < 0.01 and first_box[1] <= flag_box[1] and flag_box[3] <= first_box[3],
                  f"u_pdaf in the SRAM row, {space:.2f} um west of u_lb0 (PDAF_GAP {gap:g} um)")


def check_keepouts(checker, components, sizes, halo):
    macros = [macro_box(components, sizes, n) for n, item in components.items() if sizes[item[0]][2] == "BLOCK"]
    intruders = []
    for name, (master, x, y, orient) in components.items():
        width, height, kind = sizes[master]
        if kind != "CORE":
            continue
        for box in macros:
            if x < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < x + width \
                    and y < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < y + height:
                intruders.append(name)
                break
    checker.check(not intruders, f"no standard cell within {halo} um of a macro"
                  + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))


def check_pins(checker, pins, die):
    mid = (die[1] + die[3]) / 2
    for port, edge_x in (("w_stream", die[0]), ("e_stream", die[2])):
        places = [pins.get(f"{port}[{bit}]") for bit in range(STREAM_BITS)]
        if not checker.check(None not in places, f"{port} pins placed"):
            continue
        on_edge = all(abs(p[0] - edge_x) < 0.5 for p in places)
        ordered = all(places[b][1] < places[b + 1][1] for b in range(STREAM_BITS - 1))
        centre = sum(p[1] for p in places) / STREAM_BITS
        checker.check(on_edge, f"{port} on the {'west' if port[0] == 'w' else 'east'} edge")
        checker.check(ordered, f"{port} in bit order, bit 0 to the south")
        checker.check(abs(centre - mid) < 1.0, f"{port} centred at mid-height ({centre:.2f}, mid {mid:.2f})")
    south = [port for port in SOUTH_PORTS if port not in pins or abs(pins[port][1] - die[1]) > 0.5]
    checker.check(not south, "clock, reset and scan pins on the south edge" + (f" (not {south})" if south else ""))


def check_chains(checker, components, nets, scan_master, spare_prefix):
    # Every scan flop, the spare flops included
    flops = {name for name, item in components.items() if item[0].startswith(scan_master)}
    spare_flops = {name for name in flops if name.startswith(spare_prefix)}
    plain = [name for name, item in components.items() if re.match(r"DFF|DHL|DLL", item[0])]
    checker.check(not plain, f"every flop is a scan flop ({len(flops)} {scan_master})"
                  + (f", not {plain[0]}" if plain else ""))
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # Follow a net through buffers and inverters to the scan inputs and ports that it reaches
    def reach(net):
        found, todo, visited = [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in nets[current]:
                if pin == "SI" or inst == "PIN":
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components.get(inst, ("",))[0]):
                    todo.append(net_of.get((inst, "Y")))
                elif pin == "A" and inst.startswith("scan_out_gate_"):
                    # The scan_en gate in front of each scan_out port passes the chain on A
                    todo.append(net_of.get((inst, "Y")))
        return found

    stitched = any(any(pin == "SI" for _, pin in reach(net_of.get(("PIN", f"scan_in[{i}]"))))
                   for i in range(CHAINS) if ("PIN", f"scan_in[{i}]") in net_of)
    if not stitched:
        print("info  scan chains are not stitched yet")
        return
    seen = set()
    lengths = []
    spans = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        places = []
        ended = False
        while net is not None:
            found = reach(net)
            if ("PIN", f"scan_out[{chain}]") in found:
                ended = True
                break
            inputs = [inst for inst, pin in found if pin == "SI"]
            if len(inputs) != 1 or inputs[0] in seen:
                break
            seen.add(inputs[0])
            places.append(components[inputs[0]][1])
            length += 1
            net = net_of.get((inputs[0], "QN"))
        checker.check(ended, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] "
                      f"through {length} flops")
        lengths.append(length)
        places.sort()
        edge = len(places) // 100
        spans.append((places[edge], places[-1 - edge]) if places else (0.0, 0.0))
    checker.check(seen == flops, f"chains hold all {len(flops)} scan flops once ({len(seen)} found)")
    checker.check(spare_flops and spare_flops <= seen,
                  f"chains hold the {len(spare_flops)} spare flops ({len(spare_flops & seen)} found)")
    checker.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")

    # Each chain keeps its own column, west to east in the order of its pins
    # Legalization after stitching moves flops across the borders by up to about 9 um, so the
    # outer 1% of each chain's flops on either side are left out.
    overlap = max(spans[k][1] - spans[k + 1][0] for k in range(CHAINS - 1))
    checker.check(overlap <= COLUMN_OVERLAP_UM, f"chains in their own columns, west to east "
                  f"(largest overlap {max(overlap, 0.0):.2f} um, at most {COLUMN_OVERLAP_UM} um)")


def check_settings(checker, settings, limits):
    layers = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")]
    valid = all(layer and re.fullmatch(r"M[1-7]", layer) for layer in layers)
    checker.check(valid and layers[1] == "M7", f"signal routing layers {layers[0]} to {layers[1]}, within M1 to M7")
    top = re.search(r'top_layer\s*=\s*"(\S+)"', Path(limits).read_text())
    checker.check(top is not None and top.group(1) == layers[1],
                  f"flow's top routing layer matches the limits ({top.group(1) if top else 'none'})")
    checker.check(settings.get("FLOORPLAN_ASPECT") == f"{ASPECT:g}",
                  f"flow lays the outline at an aspect of {settings.get('FLOORPLAN_ASPECT')}")
    checker.check(settings.get("SCAN_CHAINS") == str(CHAINS), f"flow stitches {settings.get('SCAN_CHAINS')} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="flow settings (make)")
    parser.add_argument("--limits", required=True, help="locked limits")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    checker = Checker()
    print(f"Reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    settings = read_make_settings(args.config)
    missing = sorted({item[0] for item in components.values()} - sizes.keys())
    if missing:
        print(f"FAIL  masters without a LEF size: {missing[:5]}")
        return 1

    core = check_outline(checker, die, float(settings["FLOORPLAN_MARGIN"]), float(settings["FLOORPLAN_SLOT_AREA"]),
                         slot_ceiling(args.limits))
    check_utilization(checker, core, components, sizes, netlist_area(args.netlist, sizes))
    check_macros(checker, components, sizes, die, core)
    check_pdaf_gap(checker, components, sizes, float(settings["PDAF_GAP"]))
    check_keepouts(checker, components, sizes, float(settings["MACRO_ROWS_HALO_X"]))
    check_pins(checker, pins, die)
    check_chains(checker, components, nets, settings["SCAN_FLOP_MASTER"], settings["SPARE_PREFIX"])
    check_settings(checker, settings, args.limits)

    print(f"{'FLOORPLAN CHECK FAIL' if checker.failures else 'FLOORPLAN CHECK PASS'}: "
          f"{checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
