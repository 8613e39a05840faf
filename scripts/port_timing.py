#!/usr/bin/env python3
"""Port timing of the block's models against its budgets."""
import argparse
import fnmatch
import re
import sys

GROUPS = [
    ("w_stream", "input"),
    ("e_stream", "output"),
    ("scan_in", "input"),
    ("scan_en", "input"),
    ("rst_n", "input"),
    ("scan_out", "output"),
]
SETUP = {"setup_rising", "recovery_rising"}
HOLD = {"hold_rising", "removal_rising"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """Return the library group of a Liberty file."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            token = take()
            if token == "}":
                return group
            if tokens[position] == ":":
                take()
                value = take()
                while tokens[position] != ";":
                    value += take()
                take()
                group.attributes[token] = value.strip('"')
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: cannot read near '{token}'")
            take()
            args = []
            while tokens[position] != ")":
                item = take()
                if item != ",":
                    args.append(item.strip('"'))
            take()
            if tokens[position] == "{":
                take()
                group.groups.append(body(Group(token, args)))
            else:
                if tokens[position] == ";":
                    take()
                group.attributes.setdefault(token, args)

    if take() != "library" or take() != "(":
        raise ValueError(f"{path}: no library group")
    name = take().strip('"')
    take()
    take()
    return body(Group("library", [name]))


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def lookup(library, table, point):
    """Interpolate a table at {variable: value}, linearly, clamped to its index."""
    values = numbers(" ".join(table.attributes["values"]))
    template = table.args[0] if table.args else "scalar"
    if template == "scalar":
        return values[0]
    shapes = {group.args[0]: group for group in library.find("lu_table_template")}
    variables = []
    for number in (1, 2):
        variable = shapes[template].attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}") or shapes[template].attributes.get(f"index_{number}")
        variables.append((variable, numbers(" ".join(index))))

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        value = min(max(value, index[0]), index[-1])
        for low in range(len(index) - 1):
            if value <= index[low + 1]:
                break
        share = (value - index[low]) / (index[low + 1] - index[low])
        return [(low, 1 - share), (low + 1, share)]

    first = weights(variables[0][1], point[variables[0][0]])
    if len(variables) == 1:
        return sum(values[i] * w for i, w in first)
    second = weights(variables[1][1], point[variables[1][0]])
    columns = len(variables[1][1])
    return sum(values[i * columns + j] * wi * wj for i, wi in first for j, wj in second)


def read_sdc(path):
    """Return the period, uncertainties, early and late clock arrival, each port's budgets and the ports held
    constant of a mode's SDC."""
    text = open(path).read()
    period = re.search(r"create_clock .*-period ([0-9.]+)", text)
    setup = re.search(r"set_clock_uncertainty -setup ([0-9.]+)", text)
    hold = re.search(r"set_clock_uncertainty -hold ([0-9.]+)", text)
    arrival = re.search(r"# Clock arrival of \S+ at \S+, \w+ corner: ([-0-9.]+) ps early, ([-0-9.]+) ps late", text)
    if not (period and setup and hold and arrival):
        sys.exit(f"FAIL  {path}: no clock period, uncertainty or clock arrival")
    arrival = {"min": float(arrival.group(1)), "max": float(arrival.group(2))}
    budgets = []
    for kind, side, value, ports in re.findall(
            r"^set_(input|output)_delay -clock \S+ -(max|min) ([-0-9.]+) (.*)$", text, re.M):
        offset = arrival[side]
        budget = float(value) - offset if kind == "input" else float(value) + offset
        objects = ports.strip()
        listed = re.fullmatch(r"\[get_ports (?:\{([^}]+)\}|([^\s\[\]{}]+))\]", objects)
        every = re.fullmatch(r"\[all_(inputs|outputs)\]", objects)
        but = re.fullmatch(r"\[delete_from_list \[all_(inputs|outputs)\] \[get_ports (?:\{([^}]+)\}|([^\s\[\]{}]+))\]\]", objects)
        if listed:
            patterns, left_out = (listed.group(1) or listed.group(2)).split(), []
        elif every:
            patterns, left_out = ["*"], []
        elif but:
            patterns, left_out = ["*"], (but.group(2) or but.group(3)).split()
        else:
            sys.exit(f"FAIL  {path}: cannot read the ports of 'set_{kind}_delay ... {ports}'")
        for pattern in patterns:
            budgets.append((kind, pattern, left_out, side, round(budget, 1)))
    held = []
    for line in re.findall(r"^set_case_analysis .*\[get_ports .*$", text, re.M):
        ports = re.fullmatch(r"set_case_analysis \S+ \[get_ports (?:\{([^}]+)\}|([^\s\[\]{}]+))\]\s*", line)
        if not ports:
            sys.exit(f"FAIL  {path}: cannot read the ports of '{line}'")
        held += (ports.group(1) or ports.group(2)).split()
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1)), arrival, budgets, held


def sdc_match(port, pattern):
    """Match a port name to an SDC pattern, whose brackets are bus indices."""
    return fnmatch.fnmatchcase(port, re.sub(r"([\[\]])", r"[\1]", pattern))


def budget_of(budgets, port, direction, side, path):
    for kind, pattern, left_out, budget_side, budget in budgets:
        if kind == direction and budget_side == side and sdc_match(port, pattern) \
                and not any(sdc_match(port, other) for other in left_out):
            return budget
    sys.exit(f"FAIL  {path}: no {side} budget for {port}")


def port_checks(path, slew, loads):
    """Return the library, its cell and {(group, check): (worst, port)} at the given slew and loads."""
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        sys.exit(f"FAIL  {path}: {len(cells)} cells")
    cell = cells[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins += bus.find("pin")
    worst = {}
    for pin in pins:
        name = pin.args[0]
        group = re.sub(r"\[\d+\]$", "", name)
        # The parent adds its load to the pin's own capacitance.
        load = next((value for pattern, value in loads if fnmatch.fnmatchcase(name, pattern)), 0.0)
        load += float(pin.attributes.get("capacitance", 0.0))
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew, "total_output_net_capacitance": load}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in SETUP or kind in HOLD:
                check = "setup" if kind in SETUP else "hold"
                tables = timing.find("rise_constraint") + timing.find("fall_constraint")
                value = max(lookup(library, table, point) for table in tables)
            elif kind == "rising_edge":
                # The model keeps early times in the groups with an sdf_cond.
                check = "min" if "sdf_cond" in timing.attributes else "max"
                tables = timing.find("cell_rise") + timing.find("cell_fall")
                values = [lookup(library, table, point) for table in tables]
                value = min(values) if check == "min" else max(values)
            else:
                continue
            key = (group, check)
            if key not in worst or (value < worst[key][0] if check == "min" else value > worst[key][0]):
                worst[key] = (value, name)
    return library, cell, worst


def tree(library, cell, slew):
    """Return the clock pin's earliest and latest insertion delay."""
    times = {}
    for pin in cell.find("pin"):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                times[kind] = lookup(library, timing.find("cell_rise")[0], {"input_net_transition": slew})
    if len(times) != 2:
        sys.exit("FAIL  no clock tree path in the model")
    return times["min_clock_tree_path"], times["max_clock_tree_path"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", nargs=2, required=True, metavar=("LIBERTY", "SDC"))
    parser.add_argument("--fast", nargs=2, required=True, metavar=("LIBERTY", "SDC"))
    parser.add_argument("--slew", type=float, default=20.0, help="input and clock transition, ps")
    parser.add_argument("--load", action="append", default=[], metavar="PORTS=FF",
                        help="output load, such as 'e_stream*=10'")
    parser.add_argument("--mode", nargs=4, action="append", default=[],
                        metavar=("NAME", "GROUPS", "SLOW_SDC", "FAST_SDC"),
                        help="count the margins of the port groups GROUPS (such as scan_en) in the mode that times "
                             "them, against its SDC at each corner; the other groups count in --slow and --fast's")
    args = parser.parse_args()
    loads = [(item.split("=")[0], float(item.split("=")[1])) for item in args.load]
    known = {group for group, direction in GROUPS}
    mode_of = {}
    for name, groups, slow, fast in args.mode:
        for group in groups.split(","):
            if group not in known:
                sys.exit(f"FAIL  --mode {name}: no port group {group}")
            if group in mode_of:
                sys.exit(f"FAIL  --mode {name}: port group {group} already counts in mode {mode_of[group]}")
            mode_of[group] = name

    # Read both corners
    corners = {}
    for corner, (liberty, sdc) in (("SS", args.slow), ("FF", args.fast)):
        library, cell, worst = port_checks(liberty, args.slew, loads)
        period, setup, hold, arrival, budgets, held = read_sdc(sdc)
        earliest, latest = tree(library, cell, args.slew)
        area = cell.attributes.get("area")
        leakage = cell.attributes.get("cell_leakage_power")
        if area is None or leakage is None:
            sys.exit(f"FAIL  {liberty}: no area or leakage")
        print(f"{corner}: {liberty}, area {float(area):.1f} um2, leakage {float(leakage) * 1e-9:.3f} mW")
        print(f"{corner}: clock insertion {earliest:.1f} to {latest:.1f} ps, "
              f"budgets from {arrival['min']:.1f} ps early and {arrival['max']:.1f} ps late")
        corners[corner] = (worst, period, setup, hold, arrival, budgets, held, sdc)

    # Read the constraints of the modes that time some groups alone
    timing = {}
    for name, groups, slow, fast in args.mode:
        for corner, sdc in (("SS", slow), ("FF", fast)):
            period, setup, hold, arrival, budgets, held = read_sdc(sdc)
            print(f"{corner}: mode {name} from {sdc}, period {period:g} ps, "
                  f"budgets from {arrival['min']:.1f} ps early and {arrival['max']:.1f} ps late")
            timing[(name, corner)] = (period, setup, hold, arrival, budgets, held, sdc)

    # Margin of each check against its budget
    # Budgets count from the clock arrival that the constraints name, late at setup and early at hold.
    rows = []
    failed = []
    for group, direction in GROUPS:
        checks = [("setup", "max", "Setup"), ("hold", "min", "Hold")] if direction == "input" else \
            [("max", "max", "Clock to output, max"), ("min", "min", "Clock to output, min")]
        mode = mode_of.get(group, "func")
        for check, side, label in checks:
            cells = []
            margins = []
            budget = None
            for corner in ("SS", "FF"):
                worst, period, setup, hold, arrival, budgets, held, sdc = corners[corner]
                if group in mode_of:
                    period, setup, hold, arrival, budgets, held, sdc = timing[(mode, corner)]
                if (group, check) not in worst:
                    failed.append(f"{group} {check} at {corner}")
                    cells.append("none")
                    margins.append("")
                    continue
                value, port = worst[(group, check)]
                # A port that the mode holds constant has no margin there, so its mode must be named.
                if any(sdc_match(port, pattern) for pattern in held):
                    sys.exit(f"FAIL  {sdc}: {port} is held by case analysis, give the mode that times it with --mode")
                budget = budget_of(budgets, port, direction, side, sdc)
                if check == "setup":
                    margin = period - setup - arrival["max"] - budget - value
                elif check == "hold":
                    margin = arrival["min"] + budget - hold - value
                elif check == "max":
                    margin = period - setup - budget + arrival["max"] - value
                else:
                    margin = value - arrival["min"] + budget - hold
                cells.append(f"{value:.1f}")
                margins.append(f"{margin:.1f}")
            rows.append([group, mode, label, "" if budget is None else f"{budget:g}", *cells, *margins])
    header = ["Ports", "Mode", "Timing", "Budget (ps)", "SS (ps)", "FF (ps)", "Margin SS (ps)", "Margin FF (ps)"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    if failed:
        sys.exit(f"FAIL  no arcs for {', '.join(failed)}")
    print(f"port timing: {len(rows)} checks at SS and FF, at {args.slew:g} ps transitions")
    # The timer writes the checks on inputs with the derates of the model's constraints, and the delay arcs without.
    print("port timing: the checks on inputs carry the derates of the model's constraints, the clock-to-output arcs none;")
    print("port timing: neither carries the clock driver, which the parent adds")


if __name__ == "__main__":
    main()
