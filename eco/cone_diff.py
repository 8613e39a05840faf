#!/usr/bin/env python3
"""Changed logic between the routed netlist and the resynthesized one."""
import argparse
import json
import sys
from pathlib import Path

import netlist as gates

# Patterns per net: 256 words of 64
WORDS = 256

# A net whose value is this rare in the patterns is never taken as a cut point,
# because a rare net can share its signature with a different function.
RARE = 24

# Nets searched for the new term of a changed next state
SPLIT_SEARCH = 4000

# Start points up to which a cut is checked in every state of its cone, not by its signature alone
# A net can match another's signature and differ where a rare term of it is on, such as a write enable
# that needs a dozen register bits at once.
EXACT_INPUTS = 20


class Cone:
    """Fan-in cones of single nets, evaluated over every state of their start points."""

    def __init__(self, sim, netlist, cells, held):
        self.sim, self.netlist, self.cells, self.held = sim, netlist, cells, held
        self.compiled = {}

    def source(self, net):
        """Start key of a net, its fan-in nets and the cell that drives it."""
        if net in ("0", "1"):
            return "constant", [], None
        kind, pin = self.sim.driver.get(net, (None, None))
        if kind == "port":
            return ("constant" if pin in self.held else "port:" + pin), [], None
        if kind == "macro":
            return pin, [], None
        if kind == "assign":
            return None, [pin], None
        if kind in self.netlist.instances:
            master, pins = self.netlist.instances[kind]
            cell = self.cells.get(master)
            if cell is not None and cell.kind == "flop":
                return "reg:" + gates.register_key(kind), [], None
            if cell is not None and cell.kind == "comb":
                return None, [pins[name][0] if pins.get(name) else "0" for name in cell.inputs], (cell, pins, pin)
        return "unknown", [], None

    def support(self, net, limit):
        """Start keys of a net's cone, or None beyond the limit or at a cell of no known function."""
        keys, todo, seen = set(), [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            key, inputs, _ = self.source(current)
            if key == "unknown":
                return None
            if key and key != "constant":
                keys.add(key)
                if len(keys) > limit:
                    return None
            todo += inputs
        return keys

    def evaluate(self, net, starts, zero, memo):
        if net in memo:
            return memo[net]
        if net == "1":
            return ~zero
        key, inputs, gate = self.source(net)
        if net == "0" or (key == "constant" and net not in self.sim.driver):
            value = zero
        elif key == "constant":
            kind, pin = self.sim.driver[net]
            value = ~zero if self.held.get(pin) else zero
        elif key:
            value = starts[key]
            kind, pin = self.sim.driver[net]
            if kind in self.netlist.instances and pin.endswith("N"):
                value = ~value
        elif gate is None:
            value = self.evaluate(inputs[0], starts, zero, memo)
        else:
            cell, pins, output = gate
            scope = {"ZERO": zero, "ONE": ~zero}
            for name, bit in zip(cell.inputs, inputs):
                scope[name] = self.evaluate(bit, starts, zero, memo)
            code = self.compiled.get((cell.name, output))
            if code is None:
                code = compile(gates.python_expression(cell.outputs[output]), cell.name, "eval")
                self.compiled[(cell.name, output)] = code
            value = eval(code, {}, scope)
        memo[net] = value
        return value


def every_state(keys):
    """Values of each start key over every combination of all of them."""
    import numpy as np
    count = 1 << len(keys)
    index = np.arange(max(count, 64), dtype=np.uint64) % np.uint64(count)
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    starts = {}
    for bit, key in enumerate(sorted(keys)):
        column = (index >> np.uint64(bit)) & np.uint64(1)
        starts[key] = (column.reshape(-1, 64) * weights).sum(axis=1, dtype=np.uint64)
    return starts, np.zeros(len(index) // 64, dtype=np.uint64)


def same_function(first, first_net, second, second_net, inverted):
    """True or False where both cones are small enough to check in every state, else None."""
    keys = first.support(first_net, EXACT_INPUTS)
    more = second.support(second_net, EXACT_INPUTS) if keys is not None else None
    if keys is None or more is None or len(keys | more) > EXACT_INPUTS:
        return None
    starts, zero = every_state(keys | more)
    one = first.evaluate(first_net, starts, zero, {})
    other = second.evaluate(second_net, starts, zero, {})
    return bool(((one ^ other) if not inverted else (one ^ ~other)).any()) is False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells")
    parser.add_argument("--out", required=True, help="folder for the patch module and its description")
    parser.add_argument("--dont-use", required=True, help="list of every cell but the free spare kinds")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read and simulate both netlists from the same start
    cells = gates.read_liberty(args.lib)
    held = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
    old = gates.read_verilog(args.old)
    new = gates.read_verilog(args.new)
    print(f"cone_diff: old {len(old.instances)} cells, new {len(new.instances)} cells")
    draw = gates.random_draw(args.seed, WORDS)
    old_sim = gates.Simulation(old, cells, WORDS, held)
    new_sim = gates.Simulation(new, cells, WORDS, held)
    old_sim.run(draw)
    new_sim.run(draw)
    total = WORDS * 64

    # Keep every cell but the kinds of the free spares out of the remap
    kinds = set()
    for name, (master, pins) in old.instances.items():
        if gates.matches(args.spares, name) and cells[master].kind == "comb":
            outputs = [pins[pin][0] for pin in cells[master].outputs if pins.get(pin)]
            if not any(old_sim.sinks.get(net) for net in outputs) and cells[master].inputs:
                kinds.add(master)
    if not kinds:
        print(f"cone_diff: no free spare gate matches {args.spares}", file=sys.stderr)
        return 1
    Path(args.dont_use).write_text("".join(f"{name}\n" for name in sorted(cells) if name not in kinds))
    print(f"cone_diff: spare kinds for the remap: {', '.join(sorted(kinds))}")

    # Compare end points by name
    spare = lambda key: any(gates.matches(args.spares, name) for name in old_sim.registers.get(key, []))
    changed, added, removed = [], [], []
    for key, net in new_sim.ends.items():
        if key not in old_sim.ends:
            added.append(key)
        elif gates.signature(new_sim.value(net)) != gates.signature(old_sim.value(old_sim.ends[key])):
            changed.append(key)
    for key in old_sim.ends:
        if key not in new_sim.ends and not spare(key):
            removed.append(key)
    print(f"cone_diff: {len(new_sim.ends)} end points, {len(changed)} changed, {len(added)} new, {len(removed)} gone")
    for key in changed:
        print(f"  changed {key}")
    for key in added:
        print(f"  new     {key}")
    for key in removed:
        print(f"  gone    {key}")
    others = [key for key in changed + added if not key.startswith("reg:")]
    if others or removed:
        print("cone_diff: only changed and new registers can be patched with spares", file=sys.stderr)
        return 1
    if not changed and not added:
        print("cone_diff: nothing changed", file=sys.stderr)
        return 1

    # Cones of both netlists, for the cuts checked in every state
    old_cones = Cone(old_sim, old, cells, held)
    new_cones = Cone(new_sim, new, cells, held)
    refused = []

    def proven(net, found, polarity, cones=new_cones):
        """Keep the routed nets that are not shown to differ from a net in some state."""
        kept = []
        for other in found:
            if same_function(cones, net, old_cones, other, polarity) is False:
                refused.append((net, other))
            else:
                kept.append(other)
        return kept

    # Index the routed netlist's nets by signature
    by_signature = {}
    for net, value in old_sim.values.items():
        count = gates.ones(value)
        if min(count, total - count) < RARE:
            continue
        by_signature.setdefault(gates.signature(value), []).append(net)

    # Tell the nets that an inverter of the routed netlist drives
    def inverted_copy(net):
        kind, pin = old_sim.driver.get(net, (None, None))
        cell = cells.get(old.instances[kind][0]) if kind in old.instances else None
        return cell is not None and cell.inputs == ["A"] and cell.outputs.get(pin) == "!A"

    # Cut each changed cone at nets that the routed netlist already has
    new_registers = {}
    for key in added:
        for name in new_sim.registers[key]:
            master, pins = new.instances[name]
            for pin in cells[master].outputs:
                if pins.get(pin):
                    new_registers[pins[pin][0]] = (key, pin.endswith("N"))
    leaves = {}
    body = []
    seen = {}

    # Return whether the cut cone holds a net tied off for a split term
    # Such a cone is only right under that term's join, so no other cone may share it.
    def cut(net, constants=None):
        constants = constants or {}
        if net in constants:
            return True
        if net in leaves or net in ("0", "1"):
            return False
        if net in seen:
            context, tied = seen[net]
            if tied and context is not constants:
                raise SystemExit(f"cone_diff: net {net} lies in a split term and in another cone")
            return tied
        if net in new_registers:
            key, inverted = new_registers[net]
            leaves[net] = {"register": key, "inverted": inverted}
            return False
        value = new_sim.value(net)
        count = gates.ones(value)
        if min(count, total - count) >= RARE:
            # Inverters that synthesis left are often the smallest cells, and a spare can stand far from
            # them, so the net at an inverter's input is taken in the other polarity where it exists.
            groups = [(polarity, proven(net, by_signature.get(gates.signature(look), []), polarity))
                      for polarity, look in ((False, value), (True, ~value))]
            groups = [(polarity, found) for polarity, found in groups if found]
            groups.sort(key=lambda group: all(inverted_copy(other) for other in group[1]))
            if groups:
                polarity, found = groups[0]
                leaves[net] = {"nets": sorted(found), "inverted": polarity}
                return False
        kind, source = new_sim.driver.get(net, (None, None))
        if kind != None and kind not in ("port", "macro", "assign") and new.instances[kind][0] in cells \
                and cells[new.instances[kind][0]].kind == "comb":
            seen[net] = (constants, False)
            master, pins = new.instances[kind]
            if all(item[0] != kind for item in body):
                body.append((kind, master, constants))
            tied = False
            for pin in cells[master].inputs:
                if pins.get(pin):
                    tied |= cut(pins[pin][0], constants)
            seen[net] = (constants, tied)
            return tied
        raise SystemExit(f"cone_diff: net {net} of the new netlist has no match and no gate to rebuild")

    # Mark the nets of the new netlist that depend on a new register
    fresh = set()
    todo = list(new_registers)
    while todo:
        net = todo.pop()
        if net in fresh:
            continue
        fresh.add(net)
        for inst, _ in new_sim.sinks.get(net, []):
            master, pins = new.instances.get(inst, ("", {}))
            if cells.get(master) and cells[master].kind == "comb":
                todo += [pins[pin][0] for pin in cells[master].outputs if pins.get(pin)]

    # Split a changed next state into its routed one and a new term, where an OR or an AND joins them
    # Synthesis can merge the new term deep into the old cone, which would otherwise be rebuilt whole.
    joins = {}

    def fan_in(net):
        kind, _ = new_sim.driver.get(net, (None, None))
        if kind in new.instances and cells.get(new.instances[kind][0]) and \
                cells[new.instances[kind][0]].kind == "comb":
            master, pins = new.instances[kind]
            return [pins[pin][0] for pin in cells[master].inputs if pins.get(pin)]
        return []

    def split(key):
        net = new_sim.ends[key]
        value = new_sim.value(net)
        before = old_sim.value(old_sim.ends[key])
        count = gates.ones(before)
        if net in joins or min(count, total - count) < RARE:
            return
        if any(by_signature.get(gates.signature(look)) for look in (value, ~value)):
            return
        trivial = {gates.signature(value), gates.signature(~value)}
        todo, visited = [net], set()
        while todo and len(visited) < SPLIT_SEARCH:
            current = todo.pop(0)
            if current in visited:
                continue
            visited.add(current)
            term = new_sim.value(current)
            if term is not None and gates.signature(term) not in trivial:
                for operator, inverted in (("|", False), ("|", True), ("&", False), ("&", True)):
                    look = ~term if inverted else term
                    joined = before | look if operator == "|" else before & look
                    if gates.signature(joined) == gates.signature(value):
                        joins[net] = {"key": key, "operator": operator, "term": current, "inverted": inverted}
                        return
            todo += fan_in(current)

    # Hold a net of the routed logic at a constant where the join ignores the term
    # The term only counts where the routed next state is 0 (OR) or 1 (AND). A net that depends on no
    # new register and is constant there is tied off, so that its cone is not rebuilt.
    def tie_offs(join, before):
        care = ~before if join["operator"] == "|" else before
        constants = {}
        todo, visited = [join["term"]], set()
        while todo and len(visited) < SPLIT_SEARCH:
            net = todo.pop(0)
            if net in visited or net in ("0", "1"):
                continue
            visited.add(net)
            value = new_sim.value(net)
            if net != join["term"] and net not in fresh and value is not None:
                if not (value & care).any():
                    constants[net] = "0"
                    continue
                if not (~value & care).any():
                    constants[net] = "1"
                    continue
            todo += fan_in(net)
        return constants

    for key in changed:
        split(key)
    for net, join in list(joins.items()):
        end = old_sim.ends[join["key"]]
        before = old_sim.value(end)
        found = proven(end, by_signature.get(gates.signature(before), []), False, old_cones)
        polarity = False
        if not found or all(inverted_copy(other) for other in found):
            opposite = proven(end, by_signature.get(gates.signature(~before), []), True, old_cones)
            if opposite and not all(inverted_copy(other) for other in opposite):
                found, polarity = opposite, True
        if not found:
            del joins[net]
            continue
        leaves["routed:" + join["key"]] = {"nets": sorted(found), "inverted": polarity}
        seen[net] = ({}, False)
        join["constants"] = tie_offs(join, before)
        cut(join["term"], join["constants"])
        print(f"cone_diff: {join['key']} is its routed next state {join['operator']} "
              f"{'~' if join['inverted'] else ''}{join['term']}, {len(join['constants'])} nets of the routed "
              f"logic tied off in the term")

    outputs = {}
    for key in changed + added:
        net = new_sim.ends[key]
        cut(net)
        outputs[key] = net

    # Give each distinct source one input: a group of equal routed nets or a new register's QN
    sources = {}
    for net, leaf in leaves.items():
        if "register" in leaf:
            source = ("register", leaf["register"])
            leaf["direct"] = leaf["inverted"]
        else:
            source = ("nets",) + tuple(leaf["nets"])
            leaf["direct"] = not leaf["inverted"]
        leaf["source"] = sources.setdefault(source, f"source_{len(sources)}")

    # Write the patch as a module of plain expressions
    names = {}
    for index, net in enumerate(sorted(leaves)):
        names[net] = f"leaf_{index}"
    for index, key in enumerate(outputs):
        names.setdefault(outputs[key], f"next_{index}")
    wires = [net for net in seen if net not in names]
    for index, net in enumerate(sorted(wires)):
        names[net] = f"inner_{index}"
    lines = ["module eco_patch ("]
    ports = [f"  input  {name}" for name in sources.values()]
    ports += [f"  output {names[net]}" for net in dict.fromkeys(outputs.values())]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(leaves) + sorted(wires):
        lines.append(f"  wire {names[net]};")
    for net in sorted(leaves):
        leaf = leaves[net]
        lines.append(f"  assign {names[net]} = {'' if leaf['direct'] else '~'}{leaf['source']};")
    for name, master, constants in body:
        pins = new.instances[name][1]
        pin_names = {pin: constants.get(pins[pin][0]) or names.get(pins[pin][0], pins[pin][0])
                     for pin in cells[master].inputs if pins.get(pin)}
        pin_names = {pin: {"0": "1'b0", "1": "1'b1"}.get(value, value) for pin, value in pin_names.items()}
        for pin, function in cells[master].outputs.items():
            if pins.get(pin) and pins[pin][0] in names:
                lines.append(f"  assign {names[pins[pin][0]]} = {gates.verilog_expression(function, pin_names)};")
    for net, join in joins.items():
        term = f"{'~' if join['inverted'] else ''}{names[join['term']]}"
        lines.append(f"  assign {names[net]} = {names['routed:' + join['key']]} {join['operator']} {term};")
    for key, net in outputs.items():
        if net in leaves:
            raise SystemExit(f"cone_diff: {key} takes an existing net; rewire it by hand")
    lines.append("endmodule")
    (out / "patch.v").write_text("\n".join(lines) + "\n")

    # Describe sources and outputs for the spare mapping
    description = {
        "sources": {name: ({"register": source[1]} if source[0] == "register" else {"nets": list(source[1:])})
                    for source, name in sources.items()},
        "outputs": {key: names[net] for key, net in outputs.items()},
        "changed": changed,
        "added": added,
        "new_gates": len(body),
    }
    (out / "patch.json").write_text(json.dumps(description, indent=1) + "\n")
    print(f"cone_diff: {len(refused)} routed nets refused as cuts, since they differ in some state of "
          f"their cone although their signatures match")
    for net, other in refused[:20]:
        print(f"  refused {other} for {net}")
    print(f"cone_diff: patch of {len(body)} gates from {len(sources)} sources to {len(outputs)} registers, "
          f"wrote {out / 'patch.v'}")
    for source, name in sources.items():
        text = source[1] if source[0] == "register" else ", ".join(source[1:4]) + (" ..." if len(source) > 4 else "")
        print(f"  {name:10s} {'QN of ' if source[0] == 'register' else ''}{text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
