#!/usr/bin/env python3
"""Spare cell check of rmsc."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Checker, read_def, read_lef_sizes, read_make_settings
from lef_classes import is_physical, read_lef_classes

OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK"}
CLOCK_CELLS = re.compile(r"(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"ICG")
SCAN_PINS = {"SE", "SI", "QN"}


def base_name(master):
    return re.sub(r"_ASAP7.*$", "", master)


def read_lef_pins(paths, masters):
    """Return {master: {pin: direction}} of the signal pins of some masters."""
    found = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                found[master][pin] = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                found[master].pop(pin, None)
                pin = None
            elif master and pin and words == ["END", pin]:
                pin = None
    return found


def sort_cells(components, sizes, classes, prefix, used=()):
    """Return the centres of the logic cells, {spare: (master, centre)} and the area of each."""
    logic = []
    spares = {}
    area = Counter()
    for name, (master, x, y, _) in components.items():
        kind = classes[master]
        if kind == "BLOCK" or is_physical(kind):
            continue
        width, height, _ = sizes[master]
        centre = (x + width / 2, y + height / 2)
        if name.startswith(prefix) and name not in used:
            spares[name] = (master, centre)
            area["spares"] += width * height
        else:
            logic.append(centre)
            area["logic"] += width * height
    return logic, spares, area


def logic_cells(components, sizes, classes, prefix, used=()):
    """Return {name: centre} of the logic cells, the spares in used counted as logic."""
    found = {}
    for name, (master, x, y, _) in components.items():
        kind = classes[master]
        if kind == "BLOCK" or is_physical(kind) or (name.startswith(prefix) and name not in used):
            continue
        width, height, _ = sizes[master]
        found[name] = (x + width / 2, y + height / 2)
    return found


def cluster_of(name, prefix):
    match = re.match(re.escape(prefix) + r"(\d+)_", name)
    return int(match.group(1)) if match else None


def group_clusters(spares, prefix, kinds):
    """Return {cluster: {master: centre}} of every cluster and of those that hold every kind."""
    clusters = defaultdict(dict)
    for name, (master, centre) in spares.items():
        index = cluster_of(name, prefix)
        if index is not None:
            clusters[index][master] = centre
    complete = {index: cells for index, cells in clusters.items() if set(kinds) <= cells.keys()}
    return clusters, complete


def cluster_bounds(complete):
    """Return [(cluster, bounds)], from which cluster_distance measures to the farthest cell.

    A cluster counts at its farthest cell, so that every kind lies within reach.
    """
    return [(index, [max(-sx * x - sy * y for x, y in cells.values()) for sx, sy in
                     ((1, 1), (1, -1), (-1, 1), (-1, -1))])
            for index, cells in sorted(complete.items())]


def cluster_distance(bounds, x, y):
    a, b, c, d = bounds
    return max(x + y + a, x - y + b, -x + y + c, -x - y + d)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--config", required=True, help="flow settings with the spare cells")
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a complete cluster, um")
    parser.add_argument("--count", type=int, nargs=2, required=True, help="fewest and most spare cells")
    parser.add_argument("--area", type=float, required=True, help="largest share of the cell area, percent")
    parser.add_argument("--used", help="edits of a metal-only ECO: the spares that it connects count as logic, "
                        "and the reach is reported as the capacity left rather than checked")
    args = parser.parse_args()

    settings = read_make_settings(args.config)
    prefix = settings["SPARE_PREFIX"]
    kinds = settings["SPARE_CELLS"].split()
    ties = settings["SPARE_TIES"].split()
    print(f"Reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    classes = read_lef_classes(args.lef)
    _, components, pins, nets = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values()} - classes.keys())
    if missing or not components:
        print(f"FAIL  masters without a LEF class: {missing[:5]}" if missing else "FAIL  no components")
        print("SPARES CHECK FAIL")
        return 1
    checker = Checker()

    # Take the spares that an ECO connects as logic
    # A spare flop that takes a new register bears that register's name in the changed layout.
    used = set()
    renamed = {}
    unread = []
    if args.used:
        for number, line in enumerate(open(args.used), start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "connect" and len(fields) == 4:
                if fields[1].startswith(prefix):
                    used.add(fields[1])
            elif fields[0] == "rename" and len(fields) == 3:
                if fields[1].startswith(prefix):
                    renamed[fields[1]] = fields[2]
            elif fields[0] != "net" or len(fields) != 2:
                unread.append(number)
        print(f"info  {len(used)} spares taken by the change: {' '.join(sorted(used))}")
        held = sorted({name for name in used if name in components}
                      | {new for new in renamed.values() if new in components})
        missing = sorted(name for name in used if name not in components and renamed.get(name) not in components)
        checker.check(not unread and not missing and used,
                      f"{len(used)} spares of the change in the layout, "
                      f"{len(renamed)} of them renamed after their registers"
                      + (f" (unread lines of {args.used}: {unread[:5]})" if unread else "")
                      + (f" (not {missing[0]}, {len(missing)} in all)" if missing else "")
                      + ("" if used else " (the edits take no spare)"))

    # Sort the standard cells into logic and spares
    logic, spares, area = sort_cells(components, sizes, classes, prefix, used)
    gates = [name for name, (master, _) in spares.items() if master not in ties]
    print(f"info  placed cells {len(logic) + len(spares)} with spares, {len(logic)} without")

    # Count the spares by kind and cluster
    by_kind = Counter(base_name(spares[name][0]) for name in spares)
    for kind, count in sorted(by_kind.items()):
        print(f"info  {kind:10s} {count:5d}")
    clusters, complete = group_clusters(spares, prefix, kinds + ties)
    used_clusters = {cluster_of(name, prefix) for name in used} - {None}
    broken = sorted(set(clusters) - set(complete) - used_clusters)
    if used_clusters:
        print(f"info  clusters that gave cells to the change: {sorted(used_clusters)}")
    checker.check(clusters and not broken, f"{len(complete)} of {len(clusters)} clusters complete, "
                  f"each with one of {len(kinds)} kinds and a tie pair"
                  + (f" (not cluster {broken[0]}: {sorted(base_name(m) for m in clusters[broken[0]])})" if broken else ""))
    if args.used:
        # Count the spares that the layout holds, those that the change took included, since metal cannot alter them
        placed = len(gates) + len(held)
        taken_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in held)
        spare_area = area["spares"] + taken_area
        share = 100.0 * spare_area / (area["spares"] + area["logic"])
        checker.check(args.count[0] <= placed <= args.count[1],
                      f"{placed} spare cells and {len(spares) - len(gates)} ties, {len(held)} of the cells taken "
                      f"by the change ({100.0 * placed / max(len(logic) - len(held), 1):.2f}% of the logic cells; "
                      f"{args.count[0]} to {args.count[1]})")
        checker.check(share <= args.area, f"spare area {spare_area:.1f} um2 with ties, {share:.2f}% of "
                      f"{area['spares'] + area['logic']:.0f} um2 of standard cells (at most {args.area:g}%)")
    else:
        checker.check(args.count[0] <= len(gates) <= args.count[1],
                      f"{len(gates)} spare cells and {len(spares) - len(gates)} ties "
                      f"({100.0 * len(gates) / max(len(logic), 1):.2f}% of the logic cells; "
                      f"{args.count[0]} to {args.count[1]})")
        share = 100.0 * area["spares"] / (area["spares"] + area["logic"])
        checker.check(share <= args.area, f"spare area {area['spares']:.1f} um2 with ties, {share:.2f}% of "
                      f"{area['spares'] + area['logic']:.0f} um2 of standard cells (at most {args.area:g}%)")

    # Find each spare pin's net
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    # Return the master of the cell that drives a net, or PIN, and that cell
    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin == "clk":
                return "PIN", inst
            if inst != "PIN" and pin in OUTPUTS:
                return components.get(inst, (None,))[0], inst
        return None, None

    # Return whether a spare flop's scan pin is linked: SE reaches scan_en through buffers, SI is
    # driven by a cell other than a tie, and QN drives the next link
    def scan_linked(net, pin):
        if pin == "QN":
            return len(nets[net]) > 1
        cell, inst = driver(net)
        if pin == "SI":
            return cell is not None and cell not in ties
        while cell and CLOCK_CELLS.match(cell):
            net = net_of.get((inst, "A"))
            cell, inst = driver(net)
        return cell is None and ("PIN", "scan_en") in nets.get(net, [])

    # Check ties, loads and clocks
    lef_pins = read_lef_pins(args.lef, set(kinds))
    untied, loaded, gated, unclocked, unlinked = [], [], [], [], []
    inputs = 0
    # A spare flop that the change took keeps its chain link and clock, while its D is logic
    taken_flops = [name for name in held if components[name][0].startswith("SDF")] if args.used else []
    for name in gates + taken_flops:
        master = spares[name][0] if name in spares else components[name][0]
        for pin, direction in lef_pins[master].items():
            net = net_of.get((name, pin))
            if master.startswith("SDF") and pin in SCAN_PINS:
                # A spare flop stands on a chain like any other scan flop
                if net is None or not scan_linked(net, pin):
                    unlinked.append(f"{name}/{pin}")
            elif name in taken_flops and pin != "CLK":
                continue
            elif direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    loaded.append(f"{name}/{pin}")
            elif net is None:
                (unclocked if pin == "CLK" else untied).append(f"{name}/{pin}")
            elif pin == "CLK":
                # Walk the tree up to the clock port
                cell, inst = driver(net)
                while cell and CLOCK_CELLS.match(cell):
                    cell, inst = driver(net_of.get((inst, "A")))
                if cell != "PIN":
                    (gated if cell and CLOCK_GATE.match(cell) else unclocked).append(name)
            else:
                inputs += 1
                if driver(net)[0] not in ties:
                    untied.append(f"{name}/{pin}")
    checker.check(not untied and inputs, f"{inputs} spare inputs held by tie cells"
                  + (f" (not {untied[0]}, {len(untied)} in all)" if untied else ""))
    checker.check(not loaded, "no spare output loaded" + (f" (not {loaded[0]}, {len(loaded)} in all)" if loaded else ""))
    flops = [name for name in gates if spares[name][0].startswith("SDF")] + taken_flops
    checker.check(flops and not unlinked, f"{len(flops)} spare flops on the scan chains (SE from scan_en, SI and QN linked)"
                  + (f", {len(taken_flops)} of them taken by the change" if args.used else "")
                  + (f" (not {unlinked[0]}, {len(unlinked)} pins in all)" if unlinked else ""))
    checker.check(not gated and not unclocked, f"spare flops clocked from clk through buffers alone"
                  + (f" (not {(gated + unclocked)[0]}: {len(gated)} gated, {len(unclocked)} off the tree)"
                     if gated or unclocked else ""))

    # Measure each logic cell's distance to the nearest complete cluster
    corners = cluster_bounds(complete)
    alone = Counter()
    worst, worst_cell = 0.0, None
    for x, y in logic:
        nearest, second, owner = 1e9, 1e9, None
        for index, bounds in corners:
            distance = cluster_distance(bounds, x, y)
            if distance < nearest:
                nearest, second, owner = distance, nearest, index
            elif distance < second:
                second = distance
        if nearest <= args.reach < second:
            alone[owner] += 1
        if nearest > worst:
            worst, worst_cell = nearest, (x, y)
    for index, cells in sorted(complete.items()):
        xs = [x for x, _ in cells.values()]
        ys = [y for _, y in cells.values()]
        print(f"info  cluster {index} at ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}) um, "
              f"{max(xs) - min(xs) + max(ys) - min(ys):.1f} um across, the only cover of {alone[index]} logic cells")
    if args.used:
        # Report the reach that the change leaves, which is the capacity left for a later one, not a fault of this one
        named = logic_cells(components, sizes, classes, prefix, used)
        reach = {name: min((cluster_distance(bounds, x, y) for _, bounds in corners), default=math.inf)
                 for name, (x, y) in named.items()}
        beyond = sorted((name for name in named if reach[name] > args.reach), key=lambda name: (-reach[name], name))
        if worst_cell:
            print(f"info  reach of the {len(complete)} complete clusters left: farthest logic cell {worst:.1f} um, "
                  f"at ({worst_cell[0]:.1f}, {worst_cell[1]:.1f}) um; {len(beyond)} of {len(named)} logic cells beyond "
                  f"{args.reach:g} um, the capacity left for a later change")
        else:
            print(f"info  no complete cluster left, so all {len(named)} logic cells lie beyond reach")
        for name in beyond:
            print(f"info  beyond {reach[name]:5.1f} um  {name} at ({named[name][0]:.1f}, {named[name][1]:.1f}) um")
    else:
        checker.check(corners and worst <= args.reach,
                      f"every logic cell within {args.reach:g} um of a complete cluster "
                      f"(farthest {worst:.1f} um, at ({worst_cell[0]:.1f}, {worst_cell[1]:.1f}) um)" if worst_cell
                      else "every logic cell within reach of a complete cluster (none found)")

    verdict = "PASS" if checker.failures == 0 else "FAIL"
    print(f"SPARES CHECK {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
