#!/usr/bin/env python3
"""Unit places and the registers that pull them, from a placed or routed DEF."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lef_sizes
from lef_classes import is_physical, read_lef_classes

# Register groups by unit
# The classifier runs from the row sums to the kernel-table entry; the patch from the newest
# column's flags to the patched mean. Neither is sliced.
GROUPS = {
    "classifier": r"^u_tensor\.s1[0-4]_|^u_ktable\.s15_entry",
    "patch": r"^u_window\.s[5-9]_(half_|group_|high_|low_|mean|scale|patch|position|column_flag|reciprocal|offset)",
}
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9]+)[./]")


def region(x, y, die):
    """Sixth of the width (0 west to 5 east) and third of the height (S, M, N)."""
    column = min(5, int(6 * x / die[2]))
    row = "SMN"[min(2, int(3 * y / die[3]))]
    return f"{row}{column}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    classes = read_lef_classes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values()} - classes.keys())
    if missing or not components:
        print(f"FAIL  masters without a LEF class: {missing[:5]}" if missing else "FAIL  no components")
        return 1

    def sequential(name):
        master = components[name][0]
        return classes[master] == "BLOCK" or master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL"))

    # Drivers and loads of each net
    driver = {}
    inputs_of = defaultdict(list)
    outputs_of = defaultdict(list)
    loads = defaultdict(list)
    port_nets = set()
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                port_nets.add(net)
                continue
            if inst not in components:
                continue
            block = classes[components[inst][0]] == "BLOCK"
            if (block and pin.startswith("rd_out")) or (not block and pin in OUTPUT_PINS):
                driver[net] = inst
                outputs_of[inst].append(net)
            elif pin not in SKIPPED_PINS:
                loads[net].append(inst)
                inputs_of[inst].append(net)

    def group_name(inst):
        if inst == "port":
            return "port"
        if classes[components[inst][0]] == "BLOCK":
            return "SRAM " + inst.split(".")[-2]
        return re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "", inst))

    def fan(start, forward):
        """Registers, SRAMs and ports reached from a register through logic, with the logic."""
        reached = Counter()
        logic = set()
        seen = set()
        stack = list(outputs_of[start] if forward else inputs_of[start])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_nets and (forward or net not in driver):
                reached["port"] += 1
            ends = loads[net] if forward else ([driver[net]] if net in driver else [])
            for inst in ends:
                if sequential(inst):
                    reached[inst] += 1
                else:
                    logic.add(inst)
                    stack.extend(outputs_of[inst] if forward else inputs_of[inst])
        return reached, logic

    def where(names):
        places = Counter(region(*components[name][1:3], die) for name in names if name != "port")
        return "/".join(place for place, _ in places.most_common(2)) or "-"

    # Report each unit's register stages, where they lie and what feeds and takes them
    for unit, pattern in GROUPS.items():
        expression = re.compile(pattern)
        registers = [name for name in components if expression.search(name) and sequential(name)
                     and not name.endswith("u_icg")]
        stages = defaultdict(list)
        cone = set(registers)
        for name in registers:
            stages[group_name(name)].append(name)
        print(f"\n{unit}: {len(registers)} registers in {len(stages)} groups")
        for stage, members in sorted(stages.items()):
            sources = defaultdict(list)
            sinks = defaultdict(list)
            for name in members:
                reached, logic = fan(name, False)
                cone |= logic
                for inst in reached:
                    sources[group_name(inst)].append(inst)
                for inst in fan(name, True)[0]:
                    sinks[group_name(inst)].append(inst)
            print(f"  {stage} [{len(members)}] at {where(members)}")
            print("    from " + "; ".join(f"{name} at {where(insts)}" for name, insts in sorted(sources.items())))
            print("    to   " + "; ".join(f"{name} at {where(insts)}" for name, insts in sorted(sinks.items())))
        xs = sorted(components[name][1] for name in cone)
        ys = sorted(components[name][2] for name in cone)
        print(f"unit {unit}: {len(cone)} cells with the logic of their input cones, centre "
              f"{sum(xs) / len(xs):.1f} {sum(ys) / len(ys):.1f} um, x from {xs[len(xs) // 10]:.0f} to "
              f"{xs[9 * len(xs) // 10]:.0f} um (10% to 90%)")

    # Sum the half-perimeter wire of signal nets by the unit that most of their cells carry
    units = {name: match.group(1) for name in components if (match := UNIT_NAME.match(name))}
    neighbours = defaultdict(list)
    for members in nets.values():
        ends = [inst for inst, pin in members if inst in components and pin not in SKIPPED_PINS]
        if 2 <= len(ends) <= 32:
            for inst in ends:
                neighbours[inst].extend(other for other in ends if other != inst)
    found = dict(units)
    while True:
        step = {}
        for name in components:
            if name in found or is_physical(classes[components[name][0]]):
                continue
            votes = Counter(found[other] for other in neighbours[name] if other in found)
            if votes:
                step[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not step:
            break
        found.update(step)
    wire = Counter()
    for members in nets.values():
        points = [components[inst][1:3] for inst, _ in members if inst in components]
        points += [pins[pin][:2] for inst, pin in members if inst == "PIN" and pin in pins]
        if len(points) < 2:
            continue
        if any(pin in ("CLK", "GCLK") for _, pin in members):
            kind = "clock"
        else:
            votes = Counter(found.get(inst, "none") for inst, _ in members if inst in components)
            kind = min(votes, key=lambda unit: (-votes[unit], unit))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        wire[kind] += max(xs) - min(xs) + max(ys) - min(ys)
    print("\nhalf-perimeter wire by unit, mm")
    for kind, length in wire.most_common():
        print(f"wire {kind:12s} {length / 1000:8.1f}")
    print(f"wire {'total':12s} {sum(wire.values()) / 1000:8.1f}")

    # Count the logic cells and their SLVT share by the same units
    # Clock-tree cells join no unit's logic, so they count under clock.
    cells = Counter()
    slvt = Counter()
    for name, (master, *_) in components.items():
        kind = classes[master]
        if kind == "BLOCK" or is_physical(kind):
            continue
        unit = found.get(name, "none")
        if name.startswith(("clkbuf", "clkload", "sram_clock", "sram_lead")) or master.startswith("ICG"):
            unit = "clock"
        cells[unit] += 1
        slvt[unit] += master.endswith("_SL")
    print("\nSLVT cells by unit")
    for unit, count in cells.most_common():
        print(f"slvt {unit:12s} {slvt[unit]:6d} of {count:6d} cells ({100.0 * slvt[unit] / count:5.1f}%)")
    total = sum(cells.values())
    print(f"slvt {'total':12s} {sum(slvt.values()):6d} of {total:6d} cells ({100.0 * sum(slvt.values()) / total:5.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
