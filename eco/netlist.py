# Gate-level netlists and their simulation

import fnmatch
import gzip
import re
from pathlib import Path

import numpy as np

CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


# Liberty functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = direction = None
            for line in text:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if line.startswith("ff (") or line.startswith("ff("):
                    cell.kind = "flop"
                elif line.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif line.startswith("latch (") or line.startswith("statetable") and cell.kind == "comb":
                    cell.kind = "latch" if cell.kind == "comb" else cell.kind
                found = re.match(r"direction\s*:\s*(\w+)", line)
                if found and pin:
                    direction = found.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output" and pin not in cell.outputs:
                        cell.outputs[pin] = None
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    cell.outputs[pin] = found.group(1)
    for cell in cells.values():
        if cell.kind == "comb" and (not cell.outputs or None in cell.outputs.values()):
            cell.kind = "macro"
    return cells


def python_expression(function):
    if not re.fullmatch(r"[\w\s!*+^()]*", function):
        raise ValueError(f"unreadable function {function}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    return re.sub(r"\b1\b", "ONE", expression)


def verilog_expression(function, names):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "1'b0", expression)
    expression = re.sub(r"\b1\b", "1'b1", expression)
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names.get(match.group(1), match.group(1)), expression)


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def nets_of(self, instance):
        return self.instances[instance][1]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    netlist = Netlist()
    items = tokens(Path(path).read_text())
    position = 0
    widths = {}

    def expression():
        nonlocal position
        if items[position] == "{":
            position += 1
            bits = []
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        name = items[position]
        position += 1
        if name in CONSTANTS or re.fullmatch(r"\d+'[bh]\w+", name):
            return [CONSTANTS.get(name, name)]
        name = unescape(name)
        if position < len(items) and items[position] == "[":
            index = items[position + 1]
            if items[position + 2] == ":":
                high, low = int(index), int(items[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{name}[{index}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(items):
        word = items[position]
        if word in ("module",):
            while items[position] != ";":
                position += 1
            position += 1
        elif word in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if items[position] == "[":
                width = (int(items[position + 1]), int(items[position + 3]))
                position += 5
            while items[position] != ";":
                if items[position] != ",":
                    name = unescape(items[position])
                    if width:
                        widths[name] = width
                    if word != "wire":
                        netlist.ports[name] = (word, width)
                position += 1
            position += 1
        elif word == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            netlist.assigns.extend(zip(left, right))
            position += 1
        elif word == "endmodule":
            position += 1
        else:
            master = word
            name = unescape(items[position + 1])
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                pin = items[position + 1]
                position += 3
                bits = [] if items[position] == ")" else expression()
                position += 1
                pins[pin] = bits
            position += 2
            netlist.instances[name] = (master, pins)

    # Expand bus ports into bits
    bits = {}
    for name, (direction, width) in netlist.ports.items():
        if width:
            high, low = width
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    netlist.ports = bits
    return netlist


def register_key(name):
    return name.split("$_")[0]


# Bit-parallel simulation

class Simulation:
    """Values of every net of a netlist, in words of random patterns."""

    def __init__(self, netlist, cells, words, held):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.held = held
        self.zero = np.zeros(words, dtype=np.uint64)
        self.one = ~self.zero
        self.driver = {}
        self.sinks = {}
        self.starts = {}
        self.ends = {}
        self.registers = {}
        self.compiled = {}
        self.build()

    def build(self):
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            for pin, bits in pins.items():
                for index, net in enumerate(reversed(bits)):
                    key = f"{pin}[{index}]" if len(bits) > 1 else pin
                    if cell and cell.kind == "macro" and pin in cell.outputs:
                        self.driver[net] = ("macro", f"macro:{name}/{key}")
                    elif cell and pin in cell.outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, key))
        for net, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[net] = ("port", net)
        for left, right in self.netlist.assigns:
            self.driver[left] = ("assign", right)
            self.sinks.setdefault(right, []).append(("assign", left))

        # Start points and end points by a name that both netlists share
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.kind not in ("comb", "flop", "gate"):
                for pin, bits in pins.items():
                    if cell and pin in cell.outputs:
                        continue
                    for index, net in enumerate(reversed(bits)):
                        self.ends[f"macro:{name}/{pin}[{index}]"] = net
                continue
            if cell.kind == "flop":
                key = "reg:" + register_key(name)
                self.registers.setdefault(key, []).append(name)
                self.ends.setdefault(key, pins["D"][0])
            elif cell.kind == "gate":
                self.ends["gate:" + name] = pins["ENA"][0]
        for net, direction in self.netlist.ports.items():
            if direction == "output":
                self.ends["port:" + net] = net

    def run(self, draw):
        values = {}
        order = []
        state = {}

        def start(key):
            if key not in state:
                state[key] = draw(key)
            return state[key]

        # Seed ports, registers and macro outputs
        for net, (kind, source) in self.driver.items():
            if kind == "port":
                held = self.held.get(source)
                values[net] = (self.one if held else self.zero) if held is not None else start("port:" + source)
            elif kind == "macro":
                values[net] = start(source)
        for key, names in self.registers.items():
            value = start(key)
            for name in names:
                master, pins = self.netlist.instances[name]
                for pin in self.cells[master].outputs:
                    if pin in pins and pins[pin]:
                        values[pins[pin][0]] = ~value if pin.endswith("N") else value

        # Evaluate the gates in order
        pending = {}
        ready = []
        gates = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.kind != "comb":
                continue
            inputs = [pins[pin][0] for pin in cell.inputs if pins.get(pin)]
            gates[name] = (cell, pins, inputs)
            count = sum(1 for net in inputs if net not in values and net not in ("0", "1"))
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = {}
        for name, (cell, pins, inputs) in gates.items():
            for net in inputs:
                if net not in values and net not in ("0", "1"):
                    waiting.setdefault(net, []).append(name)
        aliases = {}
        for left, right in self.netlist.assigns:
            aliases.setdefault(right, []).append(left)

        def settle(net):
            for left in aliases.get(net, []):
                values[left] = values[net]
                settle(left)
            for name in waiting.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)

        for net in list(values):
            for left in aliases.get(net, []):
                values[left] = values[net]
        while ready:
            name = ready.pop()
            cell, pins, inputs = gates[name]
            scope = {"ZERO": self.zero, "ONE": self.one}
            for pin in cell.inputs:
                net = pins[pin][0] if pins.get(pin) else "0"
                scope[pin] = self.one if net == "1" else self.zero if net == "0" else values[net]
            for pin, function in cell.outputs.items():
                if not pins.get(pin):
                    continue
                code = self.compiled.get((cell.name, pin))
                if code is None:
                    code = compile(python_expression(function), cell.name, "eval")
                    self.compiled[(cell.name, pin)] = code
                net = pins[pin][0]
                values[net] = eval(code, {}, scope)
                order.append(net)
                settle(net)
        self.values = values
        return values

    def value(self, net):
        if net == "0":
            return self.zero
        if net == "1":
            return self.one
        return self.values.get(net)


def random_draw(seed, words):
    """Random start values: a third of the words even, a third mostly 1 and a third mostly 0.

    The biased thirds reach states that even draws seldom give, such as a counter at its
    terminal count, where a cut net can differ from the cone that it stands for.
    """
    import hashlib

    def draw(key):
        digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
        generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
        first, second, third = (generator.integers(0, 2**64, size=words, dtype=np.uint64) for _ in range(3))
        value = first.copy()
        high = slice(words // 3, 2 * words // 3)
        low = slice(2 * words // 3, words)
        value[high] = first[high] | second[high] | third[high]
        value[low] = first[low] & second[low] & third[low]
        return value
    return draw


def signature(value):
    return value.tobytes()


def ones(value):
    return int(sum(bin(int(word)).count("1") for word in value))


def matches(pattern, name):
    return fnmatch.fnmatchcase(name, pattern)
