#!/usr/bin/env python3
"""Spare cells for the remapped patch, the rewiring, and its proof by simulation."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

import netlist as gates


def read_placement(path):
    places = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                name = found.group(1).replace("\\", "")
                places[name] = (found.group(2), int(found.group(4)) / 1000.0, int(found.group(5)) / 1000.0)
    return places


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed release")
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
    places = read_placement(args.def_file)
    description = json.loads((patch_dir / "patch.json").read_text())
    mapped = gates.read_verilog(patch_dir / "patch_mapped.v")
    print(f"map_spares: {len(mapped.instances)} gates and {len(description['added'])} registers to place on spares")

    # Find free spares by kind: no output of a free spare has a load
    old_sim = gates.Simulation(old, cells, 1, held)
    free = {}
    for name, (master, pins) in old.instances.items():
        if not gates.matches(args.spares, name):
            continue
        outputs = [pins[pin][0] for pin in cells[master].outputs if pins.get(pin)]
        if any(old_sim.sinks.get(net) for net in outputs):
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

    # Take the nearest free spare of each kind, registers first
    assigned = {}
    order = sorted(nodes, key=lambda node: ("register" not in nodes[node], node))
    for node in order:
        master = nodes[node]["master"]
        if not free.get(master):
            raise SystemExit(f"map_spares: no free spare {master} is left for {node}")
        best = min(free[master], key=lambda name: distance(places[name][1:], where[node]))
        free[master].remove(best)
        assigned[node] = best

    # Name the new nets
    net_names = {}
    for source, net in choice.items():
        net_names[source] = net
    for key in description["added"]:
        source = nodes[key]["pins"]["QN"]
        net_names[source] = args.prefix + re.sub(r"\W", "_", key.split(":", 1)[1]) + "_n"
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
