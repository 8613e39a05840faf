#!/usr/bin/env python3
"""Spare cells for the remapped patch, the rewiring, and its proof by simulation."""
import argparse
import itertools
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist as gates

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import read_def, read_lef_sizes, read_make_settings  # noqa: E402
from check_spares import cluster_bounds, cluster_distance, cluster_of, group_clusters, sort_cells  # noqa: E402
from lef_classes import read_lef_classes  # noqa: E402

LINK_CELLS = re.compile(r"(BUF|INV|HB)")

# Cluster sets tried for each count of clusters, nearest clusters first
COMBINATIONS = 50000


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def scan_link_only(net, netlist, sinks):
    """Whether a net reaches nothing but scan inputs: SI pins, through buffers and inverters, or a scan_out gate."""
    todo, seen = [net], set()
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in sinks.get(current, []):
            if pin == "SI" or (pin == "A" and inst.startswith("scan_out_gate_")):
                continue
            master, pins = netlist.instances.get(inst, ("", {}))
            if pin != "A" or not LINK_CELLS.match(master) or not pins.get("Y"):
                return False
            todo.append(pins["Y"][0])
    return True


def choose_spares(nodes, where, free, places, centres, prefix, logic, complete, reach):
    """Return {node: spare} from the fewest clusters whose loss leaves every logic cell within reach.

    Only clusters that no logic cell needs alone are taken, and a set of clusters is refused if
    some logic cell, or a spare that the change puts to use, is covered by no complete cluster
    outside the set. Among the sets of the fewest clusters, the one nearest the nodes wins.
    """
    bounds = cluster_bounds(complete)

    def covers(point):
        return frozenset(index for index, bound in bounds if cluster_distance(bound, *point) <= reach)

    # Find the sets of clusters that alone cover a logic cell
    most = len(nodes)
    critical = set()
    for point in logic:
        found = covers(point)
        if not found:
            raise SystemExit(f"map_spares: FAIL the release leaves a logic cell at ({point[0]:.1f}, {point[1]:.1f}) um "
                             f"beyond {reach:g} um of every complete cluster")
        if len(found) <= most:
            critical.add(found)

    # Group the free spares by cluster, and keep the clusters that no logic cell needs alone
    by_cluster = defaultdict(lambda: defaultdict(list))
    for master, names in free.items():
        for name in names:
            index = cluster_of(name, prefix)
            if index is not None and frozenset([index]) not in critical:
                by_cluster[index][master].append(name)
    needed = Counter(item["master"] for item in nodes.values())
    spare_covers = {name: covers(centres[name]) for kinds in by_cluster.values()
                    for names in kinds.values() for name in names}
    alone = sorted(index for index in complete if frozenset([index]) in critical)
    print(f"map_spares: {len(by_cluster)} clusters can give cells, {len(alone)} complete clusters give none, "
          f"since each is the only cover of some logic cell")

    # Rank the clusters by their distance to the nearest node
    def cluster_place(index):
        return mean([places[name][1:] for names in by_cluster[index].values() for name in names])
    ranked = sorted(by_cluster, key=lambda index: min(distance(cluster_place(index), point)
                                                      for point in where.values()))

    # Place each kind's nodes on the set's spares at the least total distance
    groups = {master: [node for node in nodes if nodes[node]["master"] == master] for master in needed}
    span = {(node, name): distance(places[name][1:], where[node])
            for master, group in groups.items() for node in group
            for kinds in by_cluster.values() for name in kinds.get(master, [])}

    def assign(chosen):
        result, cost = {}, 0.0
        for master, group in groups.items():
            spares = [name for index in chosen for name in by_cluster[index].get(master, [])]
            if len(spares) < len(group):
                return None, None
            best = min(itertools.permutations(spares, len(group)),
                       key=lambda names: sum(span[node, name] for node, name in zip(group, names)))
            for node, name in zip(group, best):
                result[node] = name
                cost += span[node, name]
        return result, cost

    # Try sets of one cluster more until one keeps the reach
    fewest = 1
    for master, count in needed.items():
        most_in_one = max((len(kinds.get(master, [])) for kinds in by_cluster.values()), default=0)
        if not most_in_one:
            raise SystemExit(f"map_spares: FAIL no cluster that can give cells has a free {master}")
        fewest = max(fewest, math.ceil(count / most_in_one))
    for size in range(fewest, min(len(nodes), len(ranked)) + 1):
        pool = size
        while pool < len(ranked) and math.comb(pool + 1, size) <= COMBINATIONS:
            pool += 1
        candidates = ranked[:pool]
        blocking = [found for found in critical if len(found) <= size and found <= set(candidates)]
        best = None
        for chosen in itertools.combinations(candidates, size):
            chosen = set(chosen)
            if any(found <= chosen for found in blocking):
                continue
            result, cost = assign(chosen)
            if result is None or any(not spare_covers[name] - chosen for name in result.values()):
                continue
            if best is None or cost < best[0]:
                best = (cost, sorted(chosen), result)
        if best:
            print(f"map_spares: {len(nodes)} cells from {size} clusters ({', '.join(map(str, best[1]))}), "
                  f"{best[0]:.1f} um from where the cells want to be in all, "
                  f"the nearest {pool} of {len(ranked)} clusters tried")
            return best[2], best[1]
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(needed.items()))
    raise SystemExit(f"map_spares: FAIL no set of spare clusters gives {kinds} and keeps every logic cell "
                     f"within {reach:g} um of a complete cluster")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed release")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--config", required=True, help="flow settings with the spare cells")
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a complete cluster, um")
    parser.add_argument("--patch", required=True, help="folder with patch.json and patch_mapped.v")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--prefix", default="eco_", help="prefix of new net names")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()
    patch_dir = Path(args.patch)

    cells = gates.read_liberty(args.lib)
    held = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
    old = gates.read_verilog(args.old)
    _, components, _, _ = read_def(args.def_file)
    places = {name: (master, x, y) for name, (master, x, y, _) in components.items()}
    description = json.loads((patch_dir / "patch.json").read_text())
    mapped = gates.read_verilog(patch_dir / "patch_mapped.v")
    print(f"map_spares: {len(mapped.instances)} gates and {len(description['added'])} registers to place on spares")

    # Find free spares by kind
    # A spare gate is free if no output has a load. A spare flop stands on a scan chain, so it is
    # free if its output reaches nothing but the next link.
    old_sim = gates.Simulation(old, cells, 1, held)
    free = {}
    for name, (master, pins) in old.instances.items():
        if not gates.matches(args.spares, name):
            continue
        outputs = [pins[pin][0] for pin in cells[master].outputs if pins.get(pin)]
        if cells[master].kind == "flop":
            if not all(scan_link_only(net, old, old_sim.sinks) for net in outputs):
                continue
        elif any(old_sim.sinks.get(net) for net in outputs):
            continue
        free.setdefault(master, []).append(name)
    kinds = ", ".join(f"{master} {len(names)}" for master, names in sorted(free.items()))
    print(f"map_spares: free spares: {kinds or 'none'}")

    # Nodes to place: remapped gates and new registers
    nodes = {}
    for name, (master, pins) in mapped.instances.items():
        nodes[name] = {"master": master, "pins": {pin: bits[0] for pin, bits in pins.items()}}
    flops = sorted({master for master in free if cells[master].kind == "flop"})
    for key in description["added"]:
        if not flops:
            raise SystemExit("map_spares: no spare flop is left")
        output = description["outputs"][key]
        source = next(name for name, item in description["sources"].items() if item.get("register") == key)
        nodes[key] = {"master": flops[0], "pins": {"D": output, "QN": source}, "register": key}

    # Fixed ends: changed registers at their D pins and the routed nets of each source
    anchors = {}
    for key in description["changed"]:
        names = old_sim.registers[key]
        anchors.setdefault(description["outputs"][key], []).append(places[names[0]][1:])
    choice = {}
    for name, item in description["sources"].items():
        if "nets" in item:
            choice[name] = item["nets"][0]

    def driver_place(net):
        kind, source = old_sim.driver.get(net, (None, None))
        if kind in old.instances and kind in places:
            return places[kind][1:]
        return None

    # Pull each node to the mean of what it connects to
    everything = [point for points in anchors.values() for point in points]
    everything += [driver_place(net) for net in choice.values() if driver_place(net)]
    start = mean(everything)
    where = {node: start for node in nodes}
    for _ in range(50):
        for source, net in list(choice.items()):
            users = [where[node] for node, item in nodes.items() if source in item["pins"].values()]
            candidates = [(distance(driver_place(other), mean(users)), other)
                          for other in description["sources"][source]["nets"] if driver_place(other)]
            if candidates and users:
                choice[source] = min(candidates)[1]
        for node, item in nodes.items():
            points = []
            for net in item["pins"].values():
                points += anchors.get(net, [])
                if net in choice and driver_place(choice[net]):
                    points.append(driver_place(choice[net]))
                points += [where[other] for other, other_item in nodes.items()
                           if other != node and net in other_item["pins"].values()]
            if points:
                where[node] = mean(points)

    # Read the spare clusters and the logic cells that they must keep within reach
    settings = read_make_settings(args.config)
    prefix = settings["SPARE_PREFIX"]
    logic, spares, _ = sort_cells(components, read_lef_sizes(args.lef), read_lef_classes(args.lef), prefix)
    _, complete = group_clusters(spares, prefix, settings["SPARE_CELLS"].split() + settings["SPARE_TIES"].split())
    centres = {name: centre for name, (_, centre) in spares.items()}

    # Take the spares from the fewest clusters that the reach allows
    for master, count in Counter(item["master"] for item in nodes.values()).items():
        if len(free.get(master, [])) < count:
            raise SystemExit(f"map_spares: FAIL {count} spares {master} needed, {len(free.get(master, []))} free")
    assigned, taken = choose_spares(nodes, where, free, places, centres, prefix, logic, complete, args.reach)
    order = sorted(nodes, key=lambda node: ("register" not in nodes[node], node))

    # Measure the reach after the change, with the spares put to use counted as logic
    bounds = [bound for index, bound in cluster_bounds(complete) if index not in taken]
    worst, worst_cell = max((min((cluster_distance(bound, *point) for bound in bounds), default=math.inf), point)
                            for point in logic + [centres[name] for name in assigned.values()])
    print(f"map_spares: every logic cell within {worst:.1f} um of a complete cluster after the change "
          f"(at ({worst_cell[0]:.1f}, {worst_cell[1]:.1f}) um, at most {args.reach:g} um)")
    if worst > args.reach:
        raise SystemExit("map_spares: FAIL the chosen spares leave a logic cell beyond reach")

    # Name the new nets
    # A spare flop keeps its output net, the chain's next link, and the new loads join it.
    net_names = {}
    for source, net in choice.items():
        net_names[source] = net
    for key in description["added"]:
        source = nodes[key]["pins"]["QN"]
        link = old.instances[assigned[key]][1].get("QN")
        net_names[source] = link[0] if link else args.prefix + re.sub(r"\W", "_", key.split(":", 1)[1]) + "_n"
    for key, output in description["outputs"].items():
        net_names[output] = args.prefix + re.sub(r"\W", "_", key.split(":", 1)[1]) + "_next"
    count = 0
    for item in nodes.values():
        for net in item["pins"].values():
            if net not in net_names:
                net_names[net] = f"{args.prefix}{count}"
                count += 1

    # Write the edits: connect each pin to its net, creating new nets first
    edits = []
    created = sorted({name for name in net_names.values() if name.startswith(args.prefix)})
    for name in created:
        edits.append(("net", name, "", ""))
    for node in order:
        for pin, net in sorted(nodes[node]["pins"].items()):
            if old.instances[assigned[node]][1].get(pin) != [net_names[net]]:
                edits.append(("connect", assigned[node], pin, net_names[net]))
    for key in description["changed"]:
        for name in old_sim.registers[key]:
            edits.append(("connect", name, "D", net_names[description["outputs"][key]]))

    # Give each spare flop the name of the register that it takes, so that equivalence pairs them
    new = gates.read_verilog(args.new)
    new_sim = gates.Simulation(new, cells, 64, held)
    for node in order:
        if "register" in nodes[node]:
            edits.append(("rename", assigned[node], new_sim.registers[nodes[node]["register"]][0], ""))
    Path(args.edits).write_text("".join("\t".join(edit).rstrip("\t") + "\n" for edit in edits))

    # Report where each node went
    print(f"map_spares: {'node':24s} {'kind':22s} {'spare':28s} {'x':>8s} {'y':>8s} {'off':>6s}")
    for node in order:
        spare = assigned[node]
        place = places[spare][1:]
        print(f"map_spares: {node:24s} {nodes[node]['master']:22s} {spare:28s} {place[0]:8.2f} {place[1]:8.2f} "
              f"{distance(place, where[node]):6.1f}")
    for source, net in sorted(choice.items()):
        place = driver_place(net)
        print(f"map_spares: source {source} is net {net}, driven at {place[0]:.2f} {place[1]:.2f}" if place else
              f"map_spares: source {source} is net {net}")
    span = [places[assigned[node]][1:] for node in nodes] + everything
    width = max(point[0] for point in span) - min(point[0] for point in span)
    height = max(point[1] for point in span) - min(point[1] for point in span)
    print(f"map_spares: {len(nodes)} spares used, {len(created)} new nets, the patch spans {width:.1f} x {height:.1f} um")
    print(f"map_spares: wrote {len(edits)} edits to {args.edits}")

    # Apply the edits to a copy of the routed netlist and simulate it against the new one
    for kind, instance, pin, net in edits:
        if kind == "connect":
            master, pins = old.instances[instance]
            pins[pin] = [net]
        elif kind == "rename":
            old.instances[pin] = old.instances.pop(instance)
    draw = gates.random_draw(args.seed, 64)
    patched_sim = gates.Simulation(old, cells, 64, held)
    patched_sim.run(draw)
    new_sim.run(draw)
    differ = [key for key, net in new_sim.ends.items()
              if key not in patched_sim.ends
              or gates.signature(new_sim.value(net)) != gates.signature(patched_sim.value(patched_sim.ends[key]))]
    if differ:
        print(f"map_spares: FAIL the patched netlist differs from the new one at {len(differ)} end points: "
              + ", ".join(differ[:5]), file=sys.stderr)
        return 1
    print(f"map_spares: the patched netlist equals the new one at all {len(new_sim.ends)} end points "
          f"over {64 * 64} random states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
