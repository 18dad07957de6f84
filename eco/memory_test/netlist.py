# Flat gate-level netlists and cell functions

import fnmatch
import re

import numpy as np

# Cells taken as macros, compared at their pins
MACRO_PATTERNS = ["RM_*"]


# Liberty cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.area = 0.0

    @property
    def is_buffer(self):
        return len(self.inputs) == 1 and list(self.outputs.values()) == [self.inputs[0]]

    @property
    def is_inverter(self):
        return len(self.inputs) == 1 and list(self.outputs.values()) == ["!(%s)" % self.inputs[0]]

    @property
    def is_tie(self):
        return not self.inputs and all(function in ("0", "1") for function in self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        depth = 0
        pin_depth = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    depth = 0
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if cell is not None and match:
                    pin = match.group(2)
                    pin_depth = depth
                    direction = None
                if cell is not None:
                    match = re.match(r"area\s*:\s*([\d.]+)", text)
                    if match and pin is None:
                        cell.area = float(match.group(1))
                    if re.match(r"(ff|latch|statetable)\s*\(", text):
                        cell.sequential = True
                    if "clock_gating_integrated_cell" in text:
                        cell.clock_gate = True
                    if pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                        if match:
                            direction = match.group(1)
                            if direction == "input" and pin not in cell.inputs:
                                cell.inputs.append(pin)
                            elif direction == "output":
                                cell.outputs.setdefault(pin, None)
                        match = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if match and direction == "output":
                            cell.outputs[pin] = match.group(1).strip()
                        if re.match(r'clock\s*:\s*"?true"?', text):
                            cell.clock_pins.add(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    for cell in cells.values():
        for function in cell.outputs.values():
            if function in ("IQ", "IQN"):
                cell.sequential = True
    return cells


# Functions as Python expressions over pin arrays
def compile_function(function, ones):
    if function in ("0", "1"):
        constant = ones if function == "1" else np.zeros_like(ones)
        return lambda values: constant
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", text)
    code = compile(text, function, "eval")
    return lambda values: eval(code, {}, {"values": values})


# Netlist
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean_name(part) for part in text[1:-1].split(",")]
    return [clean_name(text)]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.assigns = {}
        self.read(path)
        self.connect()

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";(?=\s)", body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                names = [clean_name(name) for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = -1 if high >= low else 1
                        for index in range(high, low + step, step):
                            self.ports["%s[%d]" % (name, index)] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                self.assigns[clean_name(match.group(1))] = clean_name(match.group(2))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError("%s: cannot read %r" % (path, statement[:80]))
                cell = match.group(1)
                name = clean_name(match.group(2))
                pins = {}
                for pin_match in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
                    nets = split_nets(pin_match.group(2))
                    if not pin_match.group(2).strip():
                        continue
                    if len(nets) == 1:
                        pins[pin_match.group(1)] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins["%s[%d]" % (pin_match.group(1), len(nets) - 1 - index)] = net
                self.instances[name] = Instance(name, cell, pins)

    def direction(self, instance, pin):
        cell = self.cells.get(instance.cell)
        base = pin.split("[")[0]
        if cell is None:
            raise KeyError("no Liberty cell %s (%s)" % (instance.cell, instance.name))
        if base in cell.outputs:
            return "output"
        return "input"

    def connect(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net.startswith(("1'b", "1'h")):
                    continue
                if self.direction(instance, pin) == "output":
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for target, source in self.assigns.items():
            self.loads.setdefault(source, []).append(("assign", target))

    def cell(self, name):
        return self.cells[self.instances[name].cell]

    def registers(self):
        return [name for name, instance in self.instances.items()
                if self.cells[instance.cell].sequential and not self.cells[instance.cell].clock_gate
                and self.cells[instance.cell].outputs and not is_macro(self.cells[instance.cell])]

    def clock_gates(self):
        return [name for name, instance in self.instances.items() if self.cells[instance.cell].clock_gate]

    def macros(self):
        return [name for name, instance in self.instances.items() if is_macro(self.cells[instance.cell])]


def is_macro(cell):
    return any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in MACRO_PATTERNS)


# Register names without the synthesis suffix
def register_base(name):
    return name.split("$")[0]


# Bit-parallel simulation of the combinational logic between leaves
class Simulator:
    def __init__(self, netlist, words, leaf_value):
        self.netlist = netlist
        self.words = words
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        self.zeros = np.zeros(words, dtype=np.uint64)
        self.leaf_value = leaf_value
        self.values = {}
        self.functions = {}

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell.outputs[pin], self.ones)
        return self.functions[key]

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return self.ones if net.endswith("1") else self.zeros
        if net in netlist.assigns:
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            return self.zeros
        if driver[0] == "port":
            return self.leaf_value(("port", driver[1]))
        instance = netlist.instances[driver[0]]
        cell = netlist.cells[instance.cell]
        function = cell.outputs.get(driver[1])
        if is_macro(cell) or cell.clock_gate:
            return self.leaf_value(("pin", driver[0], driver[1]))
        if function in ("IQ", "IQN"):
            value = self.leaf_value(("register", driver[0]))
            return value if function == "IQ" else ~value
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.netlist.drivers[current]
            instance = self.netlist.instances[driver[0]]
            cell = self.netlist.cells[instance.cell]
            missing = [instance.pins[pin] for pin in cell.inputs
                       if pin in instance.pins and instance.pins[pin] not in self.values]
            missing = [net for net in missing if not net.startswith("1'b")]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for pin in cell.inputs:
                source = instance.pins.get(pin)
                if source is None:
                    inputs[pin] = self.zeros
                elif source.startswith("1'b"):
                    inputs[pin] = self.ones if source.endswith("1") else self.zeros
                else:
                    inputs[pin] = self.values[source]
            self.values[current] = self.function(cell, driver[1])(inputs)
            stack.pop()
        return self.values[net]


# Random leaf values keyed by name, the same in every netlist
# Biased words follow the even ones, half of them mostly 0 and half mostly
# 1, so that a change behind a wide AND or OR shows too.
class Leaves:
    def __init__(self, words, seed=1, biased_words=0, density=1.0 / 32):
        self.words = words
        self.seed = seed
        self.biased_words = biased_words
        self.density = density
        self.values = {}

    def __call__(self, key):
        if key not in self.values:
            generator = np.random.default_rng([self.seed, hash_key(key)])
            value = generator.integers(0, 2 ** 63, size=self.words, dtype=np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, size=self.words, dtype=np.uint64)
            if self.biased_words:
                half = self.biased_words // 2
                low = np.packbits(generator.random((half, 64)) < self.density, axis=1).view(">u8").astype(np.uint64).ravel()
                high = np.packbits(generator.random((self.biased_words - half, 64)) >= self.density,
                                   axis=1).view(">u8").astype(np.uint64).ravel()
                value = np.concatenate([value, low, high])
            self.values[key] = value
        return self.values[key]


def hash_key(key):
    value = 0
    for character in repr(key):
        value = (value * 131 + ord(character)) % (2 ** 61 - 1)
    return value


def signature(value):
    return value.tobytes()


def ones_count(value):
    return int(sum(bin(int(word)).count("1") for word in value))
