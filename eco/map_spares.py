#!/usr/bin/env python3
"""Spare cells for the remapped patch, the rewiring, and its proof by simulation."""
import argparse
import functools
import itertools
import json
import math
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist as gates
from cone_diff import EXACT_INPUTS, Cone, same_function

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import read_def, read_lef_sizes, read_make_settings  # noqa: E402
from check_spares import (cluster_bounds, cluster_distance, cluster_of, group_clusters, logic_cells,  # noqa: E402
                          sort_cells)
from lef_classes import read_lef_classes  # noqa: E402

LINK_CELLS = re.compile(r"(BUF|INV|HB)")

# Pools of nearest clusters tried beyond the fewest that hold every kind
EXTRA_CLUSTERS = 8

# Rounds of assignment per pool, each from the spares of the round before
ROUNDS = 12

# A pool of more clusters is kept only if it shortens the longest path by more than this, um
PATH_GAIN = 2.0

# A spare gate with this many loads or more drives them through a spare buffer
BUFFER_LOADS = 4

# Wire that a gate of the routed logic ahead of a tap is worth, in um: about one x1 stage of delay
# Run E6 tapped an address bit behind two weak inverters that cost 190 ps, where its register was near.
STAGE_UM = 40.0

# Passes of the placement before the spares are assigned, each with more weight on the nets of
# the long paths
PASSES = 5

# Steps of the search that shortens the longest path by single moves
MOVES = 60

# Random moves of the annealing on the pool kept, its temperatures in um, and the share of the
# sum of wire in its score beside the longest path
ANNEAL_MOVES = 20000
HOT = 5.0
COLD = 0.1
WIRE_SHARE = 0.05

# Cluster sets tried for each count of clusters under the reach rule, nearest clusters first
REACH_SETS = 2000


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points, weights=None):
    weights = weights or [1.0] * len(points)
    total = sum(weights)
    return (sum(point[0] * weight for point, weight in zip(points, weights)) / total,
            sum(point[1] * weight for point, weight in zip(points, weights)) / total)


@functools.lru_cache(maxsize=None)
def drive(master):
    """Return the drive of a cell from its name, such as 1 for NAND2x1 or 0.67 for INVxp67."""
    match = re.search(r"x(p?)(\d+)", master.split("_")[0])
    if not match:
        return 1.0
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


@functools.lru_cache(maxsize=200000)
def tree_length(points):
    """Return the length of the least spanning tree of some points, given as a tuple."""
    if len(points) < 2:
        return 0.0
    reach = [manhattan(points[0], point) for point in points]
    inside = [False] * len(points)
    inside[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        nearest = min((index for index in range(len(points)) if not inside[index]), key=reach.__getitem__)
        total += reach[nearest]
        inside[nearest] = True
        for index, point in enumerate(points):
            if not inside[index]:
                reach[index] = min(reach[index], manhattan(points[nearest], point))
    return total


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


def hungarian(cost):
    """Return the column of each row at the least total cost, for no more rows than columns."""
    rows, columns = len(cost), len(cost[0])
    row_price = [0.0] * (rows + 1)
    column_price = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        current = 0
        least = [math.inf] * (columns + 1)
        done = [False] * (columns + 1)
        while True:
            done[current] = True
            at, step, following = owner[current], math.inf, 0
            for column in range(1, columns + 1):
                if done[column]:
                    continue
                reduced = cost[at - 1][column - 1] - row_price[at] - column_price[column]
                if reduced < least[column]:
                    least[column], way[column] = reduced, current
                if least[column] < step:
                    step, following = least[column], column
            for column in range(columns + 1):
                if done[column]:
                    row_price[owner[column]] += step
                    column_price[column] -= step
                else:
                    least[column] -= step
            current = following
            if owner[current] == 0:
                break
        while current:
            previous = way[current]
            owner[current] = owner[previous]
            current = previous
    result = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


class Patch:
    """The patch's gates and registers, the nets between them and the routed nets that feed them.

    A net's wire counts with the weight 1/drive of its driver, since a cell of drive 1 takes
    about twice the delay of one of drive 2 on the same wire. A routed net that feeds the patch
    is charged only for the wire that joins the new loads to its pins.
    """

    def __init__(self, nodes, cells, anchors, anchor_names, sources, routed, depths):
        self.nodes = nodes
        self.depths = depths
        self.anchors = anchors
        self.anchor_names = anchor_names
        self.sources = sources
        self.routed = routed
        self.choice = {name: item["nets"][0] for name, item in sources.items() if "nets" in item}
        self.master = {node: item["master"] for node, item in nodes.items()}
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        self.sinks = defaultdict(list)
        for node, item in nodes.items():
            outputs = cells[item["master"]].outputs
            self.inputs[node] = []
            self.outputs[node] = []
            for pin, net in item["pins"].items():
                if pin in outputs:
                    self.driver[net] = node
                    self.outputs[node].append(net)
                else:
                    self.inputs[node].append(net)
                    self.sinks[net].append(node)
        self.taps = {}
        self.emphasis = {}

    def nearest_pin(self, routed, point):
        key = (routed, point)
        if key not in self.taps:
            pins = self.routed[routed][1]
            self.taps[key] = min(pins, key=lambda pin: manhattan(pin, point)) if pins else None
        return self.taps[key]

    def weight(self, net, emphasis=True):
        factor = self.emphasis.get(net, 1.0) if emphasis else 1.0
        if net in self.driver:
            return factor / drive(self.master[self.driver[net]])
        return factor / drive(self.routed[self.choice[net]][0])

    def loads(self, net, place, without=None):
        return self.anchors.get(net, []) + [place[node] for node in self.sinks.get(net, []) if node != without]

    def tap(self, net, point, place, without=None):
        """Return the wire from a point to the nearest pin of a net, and that pin."""
        if net in self.driver:
            pins = [place[self.driver[net]]] + self.loads(net, place, without)
        elif net in self.choice:
            pin = self.nearest_pin(self.choice[net], point)
            return (manhattan(pin, point), pin) if pin else (0.0, None)
        else:
            return 0.0, None
        pin = min(pins, key=lambda other: manhattan(other, point))
        return manhattan(pin, point), pin

    def wire(self, net, place):
        """Return the wire of a net: its whole tree, or what joins the new loads to a routed net."""
        if net in self.driver:
            return tree_length(tuple([place[self.driver[net]]] + self.loads(net, place)))
        if net not in self.choice:
            return 0.0
        total, joined = 0.0, []
        for point in sorted(self.loads(net, place), key=lambda point: self.tap(net, point, place)[0]):
            total += min([self.tap(net, point, place)[0]] + [manhattan(point, other) for other in joined])
            joined.append(point)
        return total

    def total(self, place, emphasis=True):
        nets = sorted(set(self.driver) | {net for net in self.choice if self.sinks.get(net)})
        return sum(self.weight(net, emphasis) * self.wire(net, place) for net in nets)

    def node_cost(self, node, point, master, place):
        """Return the weighted wire of a node's nets with the node at a point, as a spare of some master."""
        cost = 0.0
        for net in self.inputs[node]:
            cost += self.weight(net) * self.tap(net, point, place, without=node)[0]
        for net in self.outputs[node]:
            loads = self.loads(net, place)
            if loads:
                cost += (tree_length(tuple(loads)) + min(manhattan(point, load) for load in loads)) / drive(master)
        return cost

    def choose_sources(self, place):
        """Take, of each group of equal routed nets, the one that joins its new loads at the least wire."""
        for source in self.choice:
            if not self.sinks.get(source):
                continue
            options = []
            for net in self.sources[source]["nets"]:
                if self.routed[net][1]:
                    self.choice[source] = net
                    options.append((self.weight(source) * self.wire(source, place)
                                    + STAGE_UM * self.depths.get(net, 0), net))
            if not options:
                raise SystemExit(f"map_spares: FAIL no routed net of {source} has a placed pin")
            self.choice[source] = min(options)[1]

    def settle(self, place=None, rounds=50):
        """Place every node at the weighted mean of what it connects to, the routed pins held."""
        if place is None:
            fixed = [point for points in self.anchors.values() for point in points]
            fixed += [self.routed[net][1][0] for net in self.choice.values() if self.routed[net][1]]
            place = {node: mean(fixed) for node in self.nodes}
        place = dict(place)
        for _ in range(rounds):
            self.choose_sources(place)
            for node in self.nodes:
                points, weights = [], []
                for net in self.inputs[node]:
                    _, pin = self.tap(net, place[node], place, without=node)
                    if pin:
                        points.append(pin)
                        weights.append(self.weight(net))
                for net in self.outputs[node]:
                    loads = self.loads(net, place)
                    points += loads
                    weights += [self.weight(net)] * len(loads)
                if points:
                    place[node] = mean(points, weights)
        return place

    def stage(self, net, point, place):
        """Return the wire that a net's driver sees on the way to one load, weighted by 1/drive."""
        if net in self.driver:
            return self.wire(net, place) / drive(self.master[self.driver[net]])
        if net in self.choice:
            return self.tap(net, point, place)[0] / drive(self.routed[self.choice[net]][0])
        return 0.0

    def arrivals(self, place):
        """Return a function that gives, for a net, the longest path to its driver and that path's stages."""
        arrival = {}

        def arrive(net):
            node = self.driver.get(net)
            if node is None or self.nodes[node].get("register"):
                return 0.0, []
            if node not in arrival:
                arrival[node] = (0.0, [])
                found = (0.0, [])
                for other in self.inputs[node]:
                    time, stages = arrive(other)
                    time += self.stage(other, place[node], place)
                    if time >= found[0]:
                        found = (time, stages + [(other, node)])
                arrival[node] = found
            return arrival[node]
        return arrive

    def longest(self, place):
        """Return the longest path to a register in weighted wire, its end, and its stages as (net, load)."""
        arrive = self.arrivals(place)
        ends = []
        for net, points in self.anchors.items():
            for point, name in zip(points, self.anchor_names[net]):
                time, stages = arrive(net)
                ends.append((time + self.stage(net, point, place), f"D of {name}", stages + [(net, name)]))
        for node, item in self.nodes.items():
            if item.get("register"):
                for net in self.inputs[node]:
                    time, stages = arrive(net)
                    ends.append((time + self.stage(net, place[node], place), f"D of {node}", stages + [(net, node)]))
        return max(ends, key=lambda end: end[0])

    def criticality(self, place):
        """Return, for each net, the longest path through it as a share of the longest path of all."""
        longest = self.longest(place)[0]
        arrive = self.arrivals(place)
        departure = {}

        def depart(node):
            if self.nodes[node].get("register"):
                return 0.0
            if node not in departure:
                departure[node] = 0.0
                found = 0.0
                for net in self.outputs[node]:
                    found = max([found] + [self.stage(net, point, place) for point in self.anchors.get(net, [])]
                                + [self.stage(net, place[load], place) + depart(load) for load in self.sinks[net]])
                departure[node] = found
            return departure[node]

        shares = {}
        for net in sorted(set(self.driver) | set(self.sinks)):
            start = arrive(net)[0]
            through = [start + self.stage(net, point, place) for point in self.anchors.get(net, [])]
            through += [start + self.stage(net, place[load], place) + depart(load) for load in self.sinks[net]]
            shares[net] = max(through, default=0.0) / longest if longest else 0.0
        return shares


def kind_of(cells, master):
    """Return the function of a cell, so that INVx2 and INVx4, or BUFx2 and BUFx4, can stand in for each other."""
    cell = cells[master]
    if cell.kind == "flop":
        return master
    return (tuple(cell.inputs), tuple(sorted(cell.outputs.items())))


def assign(patch, pool, by_cluster, spare_place, spare_master, kinds, start, rounds=ROUNDS):
    """Place the nodes on the pool's spares, kind by kind, at the least weighted wire.

    Each round gives every kind's nodes the spares of least wire to what they connect to, with the
    other nodes on the spares of the round before, until the assignment no longer changes.
    """
    spares = {kind: sorted(name for index in pool for name in by_cluster[index].get(kind, [])) for kind in kinds}
    place = dict(start)
    patch.master = {node: item["master"] for node, item in patch.nodes.items()}
    best, previous = None, None
    for _ in range(rounds):
        result = {}
        for kind, group in kinds.items():
            patch.choose_sources(place)
            cost = [[patch.node_cost(node, spare_place[name], spare_master[name], place) for name in spares[kind]]
                    for node in group]
            for node, column in zip(group, hungarian(cost)):
                result[node] = spares[kind][column]
                place[node] = spare_place[result[node]]
                patch.master[node] = spare_master[result[node]]
        patch.choose_sources(place)
        total = patch.total(place)
        if best is None or total < best[0] - 1e-6:
            best = (total, dict(result), dict(patch.choice))
        if result == previous:
            break
        previous = result
    patch.choice = dict(best[2])
    patch.master = {node: spare_master[name] for node, name in best[1].items()}
    return best[1], best[0]


class Seating:
    """The spares that the nodes take in a pool, with moves of one node and swaps of two."""

    def __init__(self, patch, pool, by_cluster, spare_place, spare_master, kinds, result):
        self.patch = patch
        self.spare_place = spare_place
        self.spare_master = spare_master
        self.kind = {node: key for key, group in kinds.items() for node in group}
        self.spares = {key: sorted(name for index in pool for name in by_cluster[index].get(key, [])) for key in kinds}
        self.seat(result)

    def seat(self, result):
        self.result, self.holder, self.place = {}, {}, {}
        for node, name in result.items():
            self.put(node, name)

    def put(self, node, name):
        self.result[node] = name
        self.holder[name] = node
        self.place[node] = self.spare_place[name]
        self.patch.master[node] = self.spare_master[name]

    def exchange(self, node, name):
        """Move a node to a spare, and the node there, if any, to the node's spare; return the node's spare."""
        other, own = self.holder.get(name), self.result[node]
        self.holder.pop(own, None)
        self.put(node, name)
        if other:
            self.put(other, own)
        return own

    def longest(self):
        return self.patch.longest(self.place)[0]

    def total(self):
        return self.patch.total(self.place, False)


def shorten(seating):
    """Move or swap the nodes of the longest path while that shortens it.

    The assignment minimizes the sum of the wire, which a long chain of gates can pay for with a
    long path. Each step takes the best move or swap of a node on the longest path, and keeps it
    only if the longest path gets shorter, or stays and the wire gets shorter.
    """
    patch = seating.patch
    current = (round(seating.longest(), 3), round(seating.total(), 3))
    for _ in range(MOVES):
        _, _, stages = patch.longest(seating.place)
        on_path = {load for _, load in stages if load in patch.nodes}
        on_path |= {patch.driver[net] for net, _ in stages if net in patch.driver}
        best = None
        for node in sorted(on_path):
            for name in seating.spares[seating.kind[node]]:
                if name == seating.result[node]:
                    continue
                own = seating.exchange(node, name)
                trial = (round(seating.longest(), 3), round(seating.total(), 3))
                seating.exchange(node, own)
                if best is None or trial < best[0]:
                    best = (trial, node, name)
        if best is None or best[0] >= current:
            break
        seating.exchange(best[1], best[2])
        current = best[0]
    return seating.result


def anneal(seating, seed):
    """Move or swap nodes at random to shorten the longest path.

    Half of the moves take a node of the present longest path. A move that lengthens the score
    is kept with a chance that falls as the temperature cools from HOT to COLD um. The score is
    the longest path plus WIRE_SHARE of the sum of wire, so that the other paths stay short too.
    The seed is fixed, so a run repeats.
    """
    patch = seating.patch
    generator = random.Random(seed)
    nodes = sorted(seating.result)

    def score():
        path, _, stages = patch.longest(seating.place)
        on_path = sorted({load for _, load in stages if load in patch.nodes}
                         | {patch.driver[net] for net, _ in stages if net in patch.driver})
        return path + WIRE_SHARE * seating.total(), on_path

    current, on_path = score()
    best = (current, dict(seating.result))
    for step in range(ANNEAL_MOVES):
        heat = HOT * (COLD / HOT) ** (step / ANNEAL_MOVES)
        node = generator.choice(on_path if generator.random() < 0.5 else nodes)
        name = generator.choice(seating.spares[seating.kind[node]])
        if name == seating.result[node]:
            continue
        own = seating.exchange(node, name)
        trial, trial_path = score()
        if trial <= current or generator.random() < math.exp((current - trial) / heat):
            current, on_path = trial, trial_path
            if trial < best[0]:
                best = (trial, dict(seating.result))
        else:
            seating.exchange(node, own)
    seating.seat(best[1])
    return best[1]


def place_pool(patch, pool, by_cluster, spare_place, spare_master, kinds, start):
    """Assign a pool's spares at the least weighted wire, then shorten its longest path."""
    result, _ = assign(patch, pool, by_cluster, spare_place, spare_master, kinds, start)
    return shorten(Seating(patch, pool, by_cluster, spare_place, spare_master, kinds, result))


def nearest_pools(ranked, by_cluster, needed):
    """Return the pools of the nearest clusters, from the fewest that hold every kind up to EXTRA_CLUSTERS more."""
    held = Counter()
    for count, index in enumerate(ranked, start=1):
        for kind, names in by_cluster[index].items():
            held[kind] += len(names)
        if all(held[kind] >= number for kind, number in needed.items()):
            return [ranked[:size] for size in range(count, min(count + EXTRA_CLUSTERS, len(ranked)) + 1)]
    short = sum(1 for kind, number in needed.items() if held[kind] < number)
    raise SystemExit(f"map_spares: FAIL the clusters hold too few free spares of {short} kinds that the patch needs")


def reach_pools(ranked, by_cluster, needed, critical):
    """Yield, from the fewest clusters up, the sets of each size that hold every kind and keep the reach.

    Only clusters that no logic cell needs alone are taken, and a set is refused if it holds every
    complete cluster that covers some logic cell.
    """
    fewest = 1
    for kind, count in needed.items():
        most_in_one = max((len(kinds.get(kind, [])) for kinds in by_cluster.values()), default=0)
        if not most_in_one:
            raise SystemExit("map_spares: FAIL no cluster that can give cells has a free spare of a needed kind")
        fewest = max(fewest, math.ceil(count / most_in_one))
    for size in range(fewest, len(ranked) + 1):
        pool = size
        while pool < len(ranked) and math.comb(pool + 1, size) <= REACH_SETS:
            pool += 1
        candidates = ranked[:pool]
        blocking = [found for found in critical if len(found) <= size and found <= set(candidates)]
        found_sets = []
        for chosen in itertools.combinations(candidates, size):
            chosen = set(chosen)
            if any(found <= chosen for found in blocking):
                continue
            held = Counter()
            for index in chosen:
                for kind, names in by_cluster[index].items():
                    held[kind] += len(names)
            if all(held[kind] >= number for kind, number in needed.items()):
                found_sets.append(sorted(chosen, key=ranked.index))
        print(f"map_spares: {len(found_sets)} sets of {size} clusters hold every kind and keep the reach, "
              f"of the nearest {pool} of {len(ranked)} clusters (at most {REACH_SETS} sets a size)")
        yield found_sets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed release")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--config", required=True, help="flow settings with the spare cells")
    parser.add_argument("--reach", type=float, required=True, help="spare reach of the base layers, um")
    parser.add_argument("--rule", choices=("nearest", "reach"), default="nearest",
                        help="take spares from the nearest clusters, or only from clusters whose loss keeps the reach")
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
    sizes = read_lef_sizes(args.lef)
    places = {name: (x + sizes[master][0] / 2, y + sizes[master][1] / 2)
              for name, (master, x, y, _) in components.items()}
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
    print(f"map_spares: free spares: {', '.join(f'{master} {len(names)}' for master, names in sorted(free.items()))}")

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

    # Drive the loads of a gate with many through a spare buffer
    # The spare gates are x1, and a net that reaches a load in each of several clusters is long.
    buffers = sorted((master for master in free if cells[master].inputs == ["A"]
                      and list(cells[master].outputs.values()) == ["A"]), key=drive)
    counts = Counter(net for item in nodes.values() for pin, net in item["pins"].items()
                     if pin not in cells[item["master"]].outputs)
    for key in description["changed"]:
        counts[description["outputs"][key]] += 1
    for node, item in sorted(nodes.items()):
        if cells[item["master"]].kind == "flop" or kind_of(cells, item["master"]) in \
                {kind_of(cells, master) for master in free if cells[master].inputs == ["A"]}:
            continue
        for pin, net in list(item["pins"].items()):
            if pin in cells[item["master"]].outputs and counts[net] >= BUFFER_LOADS and buffers:
                item["pins"][pin] = f"{net}_to_buffer"
                nodes[f"buffer_{node}"] = {"master": buffers[-1], "pins": {"A": f"{net}_to_buffer", "Y": net}}
                print(f"map_spares: {node} ({item['master']}) drives its {counts[net]} loads through a spare "
                      f"{buffers[-1]}")
    needed_masters = Counter(item["master"] for item in nodes.values())
    needed_text = ", ".join(f"{master} {count}" for master, count in sorted(needed_masters.items()))
    print(f"map_spares: cells needed: {needed_text}")

    # Fixed ends: changed registers at their D pins, and the pins of each routed net that can feed a source
    # The changed registers leave their old D nets, so those pins are not counted.
    anchors, anchor_names = {}, {}
    leaving = set()
    for key in description["changed"]:
        for name in old_sim.registers[key]:
            leaving.add((name, "D"))
        name = old_sim.registers[key][0]
        anchors.setdefault(description["outputs"][key], []).append(places[name])
        anchor_names.setdefault(description["outputs"][key], []).append(key.split(":", 1)[1])
    routed = {}
    for item in description["sources"].values():
        for net in item.get("nets", []):
            kind, _ = old_sim.driver.get(net, (None, None))
            pins = [places[kind]] if kind in places else []
            pins += [places[inst] for inst, pin in old_sim.sinks.get(net, [])
                     if inst in places and (inst, pin) not in leaving]
            routed[net] = (old.instances[kind][0] if kind in old.instances else "", pins)

    # Count the gates of the routed logic between each tapped net and the registers or ports
    stages = {}

    def depth(net):
        if net not in stages:
            stages[net] = 0
            kind, _ = old_sim.driver.get(net, (None, None))
            if kind in old.instances and cells.get(old.instances[kind][0]) and \
                    cells[old.instances[kind][0]].kind == "comb":
                master, pins = old.instances[kind]
                stages[net] = 1 + max((depth(pins[pin][0]) for pin in cells[master].inputs
                                       if pins.get(pin) and pins[pin][0] not in ("0", "1")), default=0)
        return stages[net]
    depths = {net: depth(net) for net in routed}

    # Pull each node to the weighted mean of what it connects to, then again with more weight on the long paths
    # The mean spreads a chain of gates evenly between its ends, so that no one x1 gate drives most
    # of the chain's wire. Each pass multiplies a net's weight by 1 + share**8, where share is its
    # longest path as a share of the longest of all, so that the gates of the long paths draw together.
    patch = Patch(nodes, cells, anchors, anchor_names, description["sources"], routed, depths)
    where = patch.settle()
    for _ in range(PASSES):
        for net, share in patch.criticality(where).items():
            patch.emphasis[net] = patch.emphasis.get(net, 1.0) * (1.0 + share ** 8)
        where = patch.settle(where)
    print(f"map_spares: placed the patch at a longest path of {patch.longest(where)[0]:.1f} um before the spares "
          f"are assigned")

    # Read the spare clusters and the logic cells that they keep within reach
    settings = read_make_settings(args.config)
    prefix = settings["SPARE_PREFIX"]
    classes = read_lef_classes(args.lef)
    logic, spares, _ = sort_cells(components, sizes, classes, prefix)
    _, complete = group_clusters(spares, prefix, settings["SPARE_CELLS"].split() + settings["SPARE_TIES"].split())
    centres = {name: centre for name, (_, centre) in spares.items()}
    bounds = cluster_bounds(complete)

    def covers(point):
        return frozenset(index for index, bound in bounds if cluster_distance(bound, *point) <= args.reach)

    # Group the nodes and the free spares by function
    kinds = defaultdict(list)
    for node in sorted(nodes):
        kinds[kind_of(cells, nodes[node]["master"])].append(node)
    kinds = dict(kinds)
    needed = {kind: len(group) for kind, group in kinds.items()}
    for kind, group in kinds.items():
        masters = sorted(master for master in free if kind_of(cells, master) == kind)
        count = sum(len(free[master]) for master in masters)
        if count < len(group):
            raise SystemExit(f"map_spares: FAIL {len(group)} spares {nodes[group[0]]['master']} needed, "
                             f"{count} free of {' '.join(masters) or 'that function'}")
    critical = set()
    if args.rule == "reach":
        for point in logic:
            found = covers(point)
            if not found:
                raise SystemExit(f"map_spares: FAIL the release leaves a logic cell at ({point[0]:.1f}, "
                                 f"{point[1]:.1f}) um beyond {args.reach:g} um of every complete cluster")
            if len(found) <= len(nodes):
                critical.add(found)
    by_cluster = defaultdict(lambda: defaultdict(list))
    for master, names in free.items():
        kind = kind_of(cells, master)
        if kind not in kinds:
            continue
        for name in names:
            index = cluster_of(name, prefix)
            if index is not None and frozenset([index]) not in critical:
                by_cluster[index][kind].append(name)
    spare_place = {name: places[name] for kinds_of in by_cluster.values()
                   for names in kinds_of.values() for name in names}
    spare_master = {name: old.instances[name][0] for name in spare_place}

    # Rank the clusters by their distance to the nearest node
    def cluster_place(index):
        return mean([spare_place[name] for names in by_cluster[index].values() for name in names])
    ranked = sorted(by_cluster, key=lambda index: (min(manhattan(cluster_place(index), point)
                                                       for point in where.values()), index))

    # Try the pools and keep the best assignment
    def outcome(pool, result):
        place = {node: spare_place[name] for node, name in result.items()}
        path, end, _ = patch.longest(place)
        return {"pool": pool, "result": result, "total": patch.total(place, False), "path": path, "end": end,
                "taken": sorted({cluster_of(name, prefix) for name in result.values()}), "choice": dict(patch.choice)}

    if args.rule == "nearest":
        pools = nearest_pools(ranked, by_cluster, needed)
        print(f"map_spares: rule nearest: pools of the nearest {len(pools[0])} to {len(pools[-1])} of {len(ranked)} "
              f"clusters with free spares ({len(pools)} pools, at most {EXTRA_CLUSTERS} clusters beyond the fewest "
              f"that hold every kind, at most {ROUNDS} rounds of assignment each)")
        trials = []
        for pool in pools:
            trials.append(outcome(pool, place_pool(patch, pool, by_cluster, spare_place, spare_master, kinds, where)))
            trial = trials[-1]
            print(f"map_spares:   pool of {len(pool):2d}: {len(trial['taken']):2d} clusters taken, "
                  f"{trial['total']:7.1f} um of weighted wire, longest path {trial['path']:6.1f} um "
                  f"(to {trial['end']})")
        shortest = min(trial["path"] for trial in trials)
        best = min((trial for trial in trials if trial["path"] <= shortest + PATH_GAIN),
                   key=lambda trial: (len(trial["taken"]), trial["total"]))
        print(f"map_spares: kept the pool of {len(best['pool'])}, the fewest clusters taken of the pools whose "
              f"longest path is within {PATH_GAIN:g} um of the shortest")
    else:
        spare_covers = {name: covers(centres[name]) for name in spare_place}
        alone = sorted(index for index in complete if frozenset([index]) in critical)
        print(f"map_spares: rule reach: {len(by_cluster)} clusters can give cells, {len(alone)} complete clusters "
              f"give none, since each is the only cover of some logic cell")

        # Screen the sets by the wire of one assignment, each node's cost to each spare taken once
        cost = {node: {name: patch.node_cost(node, spare_place[name], spare_master[name], where)
                       for index in by_cluster for name in by_cluster[index].get(kind_of(cells, item["master"]), [])}
                for node, item in nodes.items()}
        screened = []
        for sets in reach_pools(ranked, by_cluster, needed, critical):
            for pool in sets:
                result, total = {}, 0.0
                for kind, group in kinds.items():
                    names = [name for index in pool for name in by_cluster[index].get(kind, [])]
                    matrix = [[cost[node][name] for name in names] for node in group]
                    for row, (node, column) in enumerate(zip(group, hungarian(matrix))):
                        result[node] = names[column]
                        total += matrix[row][column]
                if all(spare_covers[name] - set(pool) for name in result.values()):
                    screened.append((total, pool, result))
            if screened:
                break
        if not screened:
            kinds_text = ", ".join(f"{count} {master}" for master, count in sorted(needed_masters.items()))
            raise SystemExit(f"map_spares: FAIL no set of spare clusters gives {kinds_text} and keeps every logic "
                             f"cell within {args.reach:g} um of a complete cluster")
        _, pool, result = min(screened, key=lambda item: item[0])
        best = outcome(pool, result)
        refined = place_pool(patch, pool, by_cluster, spare_place, spare_master, kinds, where)
        if all(spare_covers[name] - set(pool) for name in refined.values()):
            best = outcome(pool, refined)

    # Anneal the pool kept
    # Under the reach rule a spare that no complete cluster outside the set covers is refused.
    patch.choice = dict(best["choice"])
    patch.master = {node: spare_master[name] for node, name in best["result"].items()}
    seating = Seating(patch, best["pool"], by_cluster, spare_place, spare_master, kinds, best["result"])
    anneal(seating, args.seed)
    result = shorten(seating)
    annealed = outcome(best["pool"], result)
    if annealed["path"] < best["path"] and \
            (args.rule == "nearest" or all(spare_covers[name] - set(best["pool"]) for name in result.values())):
        best = annealed
    print(f"map_spares: annealed with {ANNEAL_MOVES} moves: longest path {best['path']:.1f} um, "
          f"{len(best['taken'])} clusters taken, {best['total']:.1f} um of weighted wire")
    patch.emphasis = {}
    assigned, taken = best["result"], best["taken"]
    patch.choice = best["choice"]
    patch.master = {node: spare_master[name] for node, name in assigned.items()}
    choice = patch.choice
    place = {node: spare_place[name] for node, name in assigned.items()}
    path, end, stages = patch.longest(place)
    print(f"map_spares: {len(nodes)} spares from {len(taken)} clusters ({', '.join(map(str, taken))}), "
          f"{best['total']:.1f} um of wire weighted by 1/drive, longest path {path:.1f} um to {end}:")
    for net, load in stages:
        source = patch.driver.get(net)
        start = f"{assigned[source]} at ({place[source][0]:.1f}, {place[source][1]:.1f})" if source else \
            f"routed net {choice.get(net, net)}"
        finish = place[load] if load in place else anchors[net][anchor_names[net].index(load)]
        print(f"map_spares:   {start:44s} to {assigned.get(load, load)} at ({finish[0]:.1f}, {finish[1]:.1f}), "
              f"{patch.stage(net, finish, place):6.1f} um")
    order = sorted(nodes, key=lambda node: ("register" not in nodes[node], node))

    # Report the spares taken by kind and by cluster
    taken_masters = Counter(spare_master[name] for name in assigned.values())
    print(f"map_spares: spares taken by kind: "
          f"{', '.join(f'{master} {count}' for master, count in sorted(taken_masters.items()))}")
    by_taken = defaultdict(list)
    for node in order:
        by_taken[cluster_of(assigned[node], prefix)].append(spare_master[assigned[node]].split("_")[0])
    for index in taken:
        print(f"map_spares:   cluster {index:2d} at ({cluster_place(index)[0]:6.1f}, {cluster_place(index)[1]:6.1f}) "
              f"um gives {len(by_taken[index])}: {' '.join(sorted(by_taken[index]))}")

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
    for node in sorted(nodes):
        for net in nodes[node]["pins"].values():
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
    print(f"map_spares: {'node':32s} {'kind':20s} {'spare':22s} {'x':>7s} {'y':>7s} {'off':>6s} {'wire':>6s}")
    for node in order:
        spare = assigned[node]
        wire = patch.node_cost(node, place[node], spare_master[spare], place)
        print(f"map_spares: {node:32s} {nodes[node]['master'].split('_')[0]:20s} {spare:22s} {place[node][0]:7.2f} "
              f"{place[node][1]:7.2f} {manhattan(place[node], where[node]):6.1f} {wire:6.1f}")
    tapped = 0.0
    for source, net in sorted(choice.items(), key=lambda item: int(item[0].split("_")[-1])):
        if patch.sinks.get(source):
            pin = routed[net][1][0]
            tapped += patch.wire(source, place)
            print(f"map_spares: source {source} is routed net {net}, driven by {routed[net][0].split('_')[0]} at "
                  f"({pin[0]:.1f}, {pin[1]:.1f}), {patch.wire(source, place):.1f} um to its new loads")
    print(f"map_spares: the routed nets that feed the patch reach their new loads with {tapped:.1f} um of wire in all")

    # Report the new nets
    loads = defaultdict(list)
    drivers = {}
    for node in order:
        for pin, net in nodes[node]["pins"].items():
            if patch.driver.get(net) == node:
                drivers[net_names[net]] = f"{assigned[node]}/{pin}"
            else:
                loads[net_names[net]].append(f"{assigned[node]}/{pin}")
    for key in description["changed"]:
        for name in old_sim.registers[key]:
            loads[net_names[description["outputs"][key]]].append(f"{name}/D")
    lengths = {net_names[net]: patch.wire(net, place) for net in patch.driver}
    print(f"map_spares: {len(created)} new nets, {sum(lengths.values()):.1f} um in all:")
    for name in created:
        print(f"map_spares:   {name:32s} {lengths.get(name, 0.0):6.1f} um from {drivers.get(name, '?')} to "
              f"{' '.join(sorted(loads[name]))}")

    # Report the spares left and the reach of the complete clusters left
    # The spares put to use count as logic. The reach is the base layers' rule, so what lies beyond
    # it is the capacity left for a later fix, not a fault of this one.
    used = set(assigned.values())
    left = Counter(master for master, names in free.items() for name in names if name not in used)
    print(f"map_spares: spares left by kind: "
          f"{', '.join(f'{master} {count}' for master, count in sorted(left.items()))}")
    remaining = {index: cells_of for index, cells_of in complete.items() if index not in taken}
    print(f"map_spares: {len(remaining)} of {len(complete)} complete clusters left: "
          f"{' '.join(map(str, sorted(remaining)))}")
    named = logic_cells(components, sizes, classes, prefix, used)
    left_bounds = [bound for _, bound in cluster_bounds(remaining)]
    reach = {name: min((cluster_distance(bound, *point) for bound in left_bounds), default=math.inf)
             for name, point in named.items()}
    beyond = sorted((name for name in reach if reach[name] > args.reach), key=lambda name: (-reach[name], name))
    farthest = max(reach, key=lambda name: (reach[name], name))
    print(f"map_spares: reach of the complete clusters left: {reach[farthest]:.1f} um, to {farthest} at "
          f"({named[farthest][0]:.1f}, {named[farthest][1]:.1f}) um; {len(beyond)} of {len(named)} logic cells "
          f"lie beyond {args.reach:g} um")
    if args.rule == "reach" and beyond:
        raise SystemExit("map_spares: FAIL the chosen spares leave a logic cell beyond reach")
    for name in beyond:
        print(f"map_spares:   beyond {reach[name]:5.1f} um  {name} at ({named[name][0]:.1f}, {named[name][1]:.1f}) um")

    # Report the span of the patch
    span = list(place.values()) + [point for points in anchors.values() for point in points]
    span += [routed[net][1][0] for source, net in choice.items() if patch.sinks.get(source) and routed[net][1]]
    width = max(point[0] for point in span) - min(point[0] for point in span)
    height = max(point[1] for point in span) - min(point[1] for point in span)
    print(f"map_spares: {len(nodes)} spares used, {len(created)} new nets, "
          f"the patch spans {width:.1f} x {height:.1f} um")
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

    # Check the patched ends in every state of their cones, where the cones are small enough
    patched_cones = Cone(patched_sim, old, cells, held)
    new_cones = Cone(new_sim, new, cells, held)
    keys = sorted(set(description["changed"]) | set(description["added"]))
    verdicts = {key: same_function(new_cones, new_sim.ends[key], patched_cones, patched_sim.ends[key], False)
                for key in keys}
    wrong = [key for key, verdict in verdicts.items() if verdict is False]
    checked = [key for key, verdict in verdicts.items() if verdict]
    if wrong:
        print(f"map_spares: FAIL the patched netlist differs from the new one in some state at {len(wrong)} "
              f"end points: " + ", ".join(wrong[:5]), file=sys.stderr)
        return 1
    print(f"map_spares: {len(checked)} of the {len(keys)} patched end points equal the new netlist in every "
          f"state of their cones; the other {len(keys) - len(checked)} have more than {EXACT_INPUTS} start "
          f"points and rest on the simulation and on equivalence at sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
