#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one, on spare-cell types."""

import argparse
import collections
import gzip
import itertools
import os
import random
import re
import sys


class PatchError(Exception):
    pass


# Liberty

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # pin -> direction
        self.capacitance = {}     # input pin -> fF
        self.functions = {}       # output pin -> expression text
        self.buses = {}           # bus -> (direction, bus type)
        self.bits = {}            # bus -> bit names, MSB first
        self.state = None         # (state variables, next_state, clocked_on)
        self.clock_gate = False
        self.kind = None

    def classify(self):
        if self.state is not None:
            return "register"
        if self.clock_gate:
            return "clock_gate"
        outputs = self.output_pins()
        if outputs and all(pin in self.functions for pin in outputs) and not self.buses:
            return "logic"
        if not outputs and not self.buses:
            return "physical"
        return "macro"

    def input_pins(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def output_pins(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths):
    """Pins, functions and state of every cell. Only the groups and
    attributes that carry them are read, line by line."""
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        read = []
        with open_text(path) as handle:
            pending = ""
            for line in handle:
                line = pending + line
                pending = ""
                if line.rstrip().endswith("\\"):
                    pending = line.rstrip()[:-1]
                    continue
                match = LIBERTY_GROUP.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    stack.append([kind, argument, {}])
                    if kind == "cell":
                        cell = LibertyCell(argument)
                        read.append(cell)
                    if line.count("}") >= line.count("{"):
                        close_group(stack, cell, types)
                    continue
                match = LIBERTY_ATTRIBUTE.match(line)
                if match and stack:
                    stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
                for _ in range(line.count("}")):
                    if stack and close_group(stack, cell, types) == "cell":
                        cell = None

        for cell in read:
            for bus, (direction, bus_type) in cell.buses.items():
                if bus_type not in types:
                    raise PatchError(f"{path}: bus type {bus_type} of {cell.name} unknown")
                first, last = types[bus_type]
                step = -1 if first > last else 1
                cell.bits[bus] = [f"{bus}[{index}]" for index in range(first, last + step, step)]
                for bit in cell.bits[bus]:
                    cell.pins[bit] = direction
            cell.kind = cell.classify()
            cells[cell.name] = cell
    return cells


def close_group(stack, cell, types):
    kind, argument, attributes = stack.pop()
    parent = stack[-1][0] if stack else None
    if kind == "type":
        types[argument] = (int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0)))
    if cell is None:
        return kind
    if kind == "cell" and "clock_gating_integrated_cell" in attributes:
        cell.clock_gate = True
    elif kind == "pin" and parent == "cell":
        direction = attributes.get("direction", "")
        for name in argument.split(","):
            name = name.strip()
            cell.pins[name] = direction
            if direction == "input" and "capacitance" in attributes:
                cell.capacitance[name] = float(attributes["capacitance"])
            if direction == "output" and "function" in attributes:
                cell.functions[name] = attributes["function"]
    elif kind == "bus":
        cell.buses[argument] = (attributes.get("direction", ""), attributes.get("bus_type", ""))
    elif kind in ("ff", "latch"):
        variables = [name.strip() for name in argument.split(",")]
        next_state = attributes.get("next_state", attributes.get("data_in", ""))
        clocked_on = attributes.get("clocked_on", attributes.get("enable", ""))
        cell.state = (variables, next_state, clocked_on)
    elif kind == "statetable":
        cell.clock_gate = True
    return kind


# Boolean expressions of Liberty, as trees of ("var", name), ("const", v),
# ("not", x), ("and", [..]), ("or", [..]), ("xor", [..])

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&|+^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or token in ")+|^*&'":
            raise PatchError(f"cannot read the function {text!r}")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise PatchError(f"cannot read the function {text!r}")
    return tree


def expression_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        expression_variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for child in tree[1]:
            expression_variables(child, found)
    return found


def expression_python(tree, names):
    if tree[0] == "var":
        return names[tree[1]]
    if tree[0] == "const":
        return "M" if tree[1] else "0"
    if tree[0] == "not":
        return f"(M ^ {expression_python(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[tree[0]]
    return "(" + operator.join(expression_python(child, names) for child in tree[1]) + ")"


def compile_expression(tree, pins):
    names = {pin: f"v{index}" for index, pin in enumerate(pins)}
    for variable in expression_variables(tree):
        if variable not in names:
            raise PatchError(f"function names {variable}, which is not among {pins}")
    arguments = "".join(names[pin] + ", " for pin in pins)
    return eval(f"lambda {arguments}M: {expression_python(tree, names)}")


# Structural Verilog, flattened with the place-and-route tool's names:
# instance paths joined by '/', escaped names without their backslash.

VERILOG_TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE)


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group("escaped") is not None:
            tokens.append(("name", match.group("escaped")))
        elif match.group("number") is not None:
            tokens.append(("number", match.group("number")))
        elif match.group("name") is not None:
            tokens.append(("name", match.group("name")))
        else:
            tokens.append(("symbol", match.group("symbol")))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        value, width = int(text), 32
    else:
        width = int(match.group(1)) if match.group(1) else 32
        digits = match.group(3).replace("_", "").lower().replace("x", "0").replace("z", "0")
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [("const", (value >> index) & 1) for index in reversed(range(width))]


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            tokens = verilog_tokens(handle.read())
        position = 0

        def expect(symbol):
            nonlocal position
            if tokens[position] != ("symbol", symbol):
                raise PatchError(f"{path}: expected '{symbol}' near {tokens[position:position + 6]}")
            position += 1

        def read_range():
            nonlocal position
            if tokens[position] != ("symbol", "["):
                return None
            position += 1
            first = int(tokens[position][1])
            position += 1
            expect(":")
            last = int(tokens[position][1])
            position += 1
            expect("]")
            return first, last

        def read_expression():
            nonlocal position
            kind, value = tokens[position]
            if (kind, value) == ("symbol", "{"):
                position += 1
                parts = []
                while True:
                    parts.extend(read_expression())
                    if tokens[position] == ("symbol", ","):
                        position += 1
                        continue
                    expect("}")
                    return parts
            if kind == "number":
                position += 1
                return constant_bits(value)
            if kind != "name":
                raise PatchError(f"{path}: cannot read a connection near {tokens[position:position + 6]}")
            position += 1
            if tokens[position] == ("symbol", "["):
                position += 1
                first = int(tokens[position][1])
                position += 1
                if tokens[position] == ("symbol", ":"):
                    position += 1
                    last = int(tokens[position][1])
                    position += 1
                    expect("]")
                    step = -1 if first > last else 1
                    return [("bit", value, index) for index in range(first, last + step, step)]
                expect("]")
                return [("bit", value, first)]
            return [("net", value, None)]

        while position < len(tokens):
            if tokens[position] != ("name", "module"):
                position += 1
                continue
            position += 1
            module = Module(tokens[position][1])
            modules[module.name] = module
            position += 1
            if tokens[position] == ("symbol", "("):
                position += 1
                while tokens[position] != ("symbol", ")"):
                    if tokens[position][0] == "name" and tokens[position][1] not in ("input", "output", "inout", "wire"):
                        module.ports.append(tokens[position][1])
                    position += 1
                position += 1
            expect(";")
            while tokens[position] != ("name", "endmodule"):
                kind, value = tokens[position]
                if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    position += 1
                    if tokens[position] == ("name", "wire"):
                        position += 1
                    bounds = read_range()
                    while True:
                        name = tokens[position][1]
                        position += 1
                        if value in ("input", "output", "inout"):
                            module.directions[name] = value
                        if bounds is not None:
                            module.ranges[name] = bounds
                        if tokens[position] == ("symbol", ","):
                            position += 1
                            continue
                        break
                    expect(";")
                elif value == "assign":
                    position += 1
                    left = read_expression()
                    expect("=")
                    right = read_expression()
                    expect(";")
                    module.assigns.append((left, right))
                elif kind == "name":
                    cell = value
                    position += 1
                    if tokens[position] == ("symbol", "#"):
                        raise PatchError(f"{path}: parameterized instance of {cell} in {module.name}")
                    instance = tokens[position][1]
                    position += 1
                    expect("(")
                    connections = {}
                    while tokens[position] != ("symbol", ")"):
                        if tokens[position] == ("symbol", ","):
                            position += 1
                            continue
                        expect(".")
                        pin = tokens[position][1]
                        position += 1
                        expect("(")
                        if tokens[position] == ("symbol", ")"):
                            connections[pin] = []
                        else:
                            connections[pin] = read_expression()
                        expect(")")
                    position += 1
                    expect(";")
                    module.instances.append((cell, instance, connections))
                else:
                    position += 1
            position += 1
    return modules


class Netlist:
    """A flat netlist: nets by name, instances with their pins' nets."""

    def __init__(self):
        self.parent = {}
        self.instances = {}     # name -> [cell, {pin: net}]
        self.inputs = []
        self.outputs = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, keep, other):
        keep, other = self.find(keep), self.find(other)
        if keep != other:
            self.parent[other] = keep

    def resolve(self):
        for instance in self.instances.values():
            instance[1] = {pin: self.find(net) for pin, net in instance[1].items()}
        self.inputs = [(port, self.find(port)) for port in self.inputs]
        self.outputs = [(port, self.find(port)) for port in self.outputs]


def bit_names(module, reference):
    kind, name, index = reference
    if kind == "const":
        return [f"1'b{name}"]
    if kind == "bit":
        return [f"{name}[{index}]"]
    if name in module.ranges:
        first, last = module.ranges[name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    return [name]


def expand(module, references):
    names = []
    for reference in references:
        if reference[0] == "const":
            names.append(f"1'b{reference[1]}")
        else:
            names.extend(bit_names(module, reference))
    return names


def flatten(modules, top, cells):
    if top not in modules:
        raise PatchError(f"no module {top}")
    netlist = Netlist()
    top_module = modules[top]
    for port in top_module.ports:
        bits = bit_names(top_module, ("net", port, None))
        direction = top_module.directions.get(port)
        if direction == "input":
            netlist.inputs.extend(bits)
        elif direction == "output":
            netlist.outputs.extend(bits)

    def visit(module, prefix):
        def flat(name):
            return name if name.startswith("1'b") else prefix + name

        for left, right in module.assigns:
            for left_bit, right_bit in zip(reversed(expand(module, left)), reversed(expand(module, right))):
                netlist.join(flat(right_bit), flat(left_bit))
        for cell, instance, connections in module.instances:
            path = prefix + instance
            if cell in modules:
                child = modules[cell]
                for pin, references in connections.items():
                    formal = bit_names(child, ("net", pin, None))
                    actual = expand(module, references)
                    for formal_bit, actual_bit in zip(reversed(formal), reversed(actual)):
                        netlist.join(flat(actual_bit), path + "/" + formal_bit)
                visit(child, path + "/")
            elif cell in cells:
                library_cell = cells[cell]
                pins = {}
                for pin, references in connections.items():
                    actual = expand(module, references)
                    formal = library_cell.bits.get(pin, [pin])
                    if len(formal) != len(actual) and actual:
                        raise PatchError(f"{path}: pin {pin} of {cell} has {len(formal)} bits, connected to {len(actual)}")
                    for formal_bit, actual_bit in zip(formal, actual):
                        pins[formal_bit] = flat(actual_bit)
                netlist.instances[path] = [cell, pins]
            elif connections:
                raise PatchError(f"{path}: cell {cell} is in no Liberty file")

    visit(top_module, "")
    netlist.resolve()
    return netlist


# Nets of a flat netlist as functions of cut points: primary inputs,
# register states, macro and clock-gate outputs. Both netlists name their
# cut points alike, so that equal random words go into both.

class Design:
    def __init__(self, netlist, cells, holds, exclude):
        self.netlist = netlist
        self.cells = cells
        self.holds = holds
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        self.macros = {}
        self.clock_gates = {}
        self.spares = set()
        self.input_ports = {net: port for port, net in netlist.inputs}
        self.compiled = {}
        for name, (cell, pins) in netlist.instances.items():
            library_cell = cells[cell]
            if exclude and exclude.match(name):
                self.spares.add(name)
            for pin, net in pins.items():
                direction = library_cell.pins.get(pin)
                if direction == "output":
                    if net in self.drivers and not net.startswith("1'b"):
                        raise PatchError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
            if name in self.spares:
                continue
            kind = library_cell.kind
            if kind == "register":
                self.registers[name] = cell
            elif kind == "macro":
                self.macros[name] = cell
            elif kind == "clock_gate":
                self.clock_gates[name] = cell

    def kind(self, instance):
        return self.cells[self.netlist.instances[instance][0]].kind

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            tree = parse_expression(self.cells[cell].functions[pin])
            inputs = expression_variables(tree)
            self.compiled[key] = (inputs, compile_expression(tree, inputs))
        return self.compiled[key]

    def state_function(self, cell, text):
        key = (cell, text)
        if key not in self.compiled:
            tree = parse_expression(text)
            inputs = expression_variables(tree)
            self.compiled[key] = (inputs, compile_expression(tree, inputs))
        return self.compiled[key]

    def source_of(self, net, rewired, extra):
        """How a net gets its value: ("gate", function, input nets),
        ("cut", key, inverted) or ("const", value)."""
        if net in extra:
            function, nets = extra[net]
            return ("gate", function, nets)
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        port = self.input_ports.get(net)
        if port is not None:
            if port in self.holds:
                return ("const", self.holds[port])
            return ("cut", "port:" + port, False)
        driver = self.drivers.get(net)
        if driver is None:
            return ("const", 0)
        instance, pin = driver
        cell, pins = self.netlist.instances[instance]
        library_cell = self.cells[cell]
        kind = library_cell.kind
        if kind == "register":
            variables = library_cell.state[0]
            function = library_cell.functions.get(pin, "")
            if function == variables[0]:
                return ("cut", "register:" + instance, False)
            if len(variables) > 1 and function == variables[1]:
                return ("cut", "register:" + instance, True)
            raise PatchError(f"{instance}: output {pin} of {cell} is no plain state ({function})")
        if kind in ("macro", "clock_gate"):
            return ("cut", f"{kind}:{instance}/{pin}", False)
        inputs, function = self.function(cell, pin)
        return ("gate", function, [rewired.get((instance, name), pins.get(name, "1'b0")) for name in inputs])

    def evaluate(self, roots, source, mask, rewired=None, extra=None):
        """Values of the roots and of every net they depend on."""
        rewired = rewired or {}
        extra = extra or {}
        values = {}
        active = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in values:
                    continue
                origin = self.source_of(net, rewired, extra)
                if origin[0] == "const":
                    values[net] = mask if origin[1] else 0
                elif origin[0] == "cut":
                    value = source(origin[1])
                    values[net] = mask ^ value if origin[2] else value
                elif expanded:
                    values[net] = origin[1](*[values[name] for name in origin[2]], mask)
                    active.discard(net)
                else:
                    if net in active:
                        raise PatchError(f"combinational loop through {net}")
                    active.add(net)
                    stack.append((net, True))
                    stack.extend((name, False) for name in origin[2] if name not in values)
        return values

    def support(self, roots, rewired=None, extra=None):
        rewired = rewired or {}
        extra = extra or {}
        keys = set()
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            origin = self.source_of(net, rewired, extra)
            if origin[0] == "cut":
                keys.add(origin[1])
            elif origin[0] == "gate":
                stack.extend(origin[2])
        return keys

    def points(self):
        """Compare points: register next states and clocks, macro and
        clock-gate inputs, primary outputs."""
        found = []
        for name in self.registers:
            found.append("next:" + name)
            found.append("clock:" + name)
        for group in (self.macros, self.clock_gates):
            for name, cell in group.items():
                pins = self.netlist.instances[name][1]
                found.extend(f"pin:{name}/{pin}" for pin in self.cells[cell].input_pins() if pin in pins)
        found.extend("port:" + port for port, _ in self.netlist.outputs)
        return found

    def point_pins(self, point):
        """The expression and the (instance, pin) or net that a compare point reads."""
        kind, name = point.split(":", 1)
        if kind in ("next", "clock"):
            cell = self.registers[name]
            _, next_state, clocked_on = self.cells[cell].state
            text = next_state if kind == "next" else clocked_on
            inputs, function = self.state_function(cell, text)
            return function, [(name, pin) for pin in inputs]
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            return None, [(instance, pin)]
        net = dict(self.netlist.outputs)[name]
        return None, [(None, net)]

    def point_nets(self, point, rewired=None):
        rewired = rewired or {}
        _, pins = self.point_pins(point)
        nets = []
        for instance, pin in pins:
            if instance is None:
                nets.append(pin)
            else:
                nets.append(rewired.get((instance, pin), self.netlist.instances[instance][1].get(pin, "1'b0")))
        return nets

    def point_value(self, point, values, mask, rewired=None):
        function, _ = self.point_pins(point)
        arguments = [values.get(net, 0) for net in self.point_nets(point, rewired)]
        return function(*arguments, mask) if function else arguments[0]

    def simulate(self, source, mask, rewired=None, extra=None):
        roots = list(self.drivers) + list(self.input_ports)
        for point in self.points():
            roots.extend(self.point_nets(point, rewired))
        if extra:
            roots.extend(extra)
        return self.evaluate(roots, source, mask, rewired, extra)


class Reach:
    """Whether a net's cone holds one of the given nets."""

    def __init__(self, design, starts, rewired=None, extra=None):
        self.design = design
        self.starts = starts
        self.rewired = rewired or {}
        self.extra = extra or {}
        self.marks = {}

    def __call__(self, net):
        marks = self.marks
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in marks:
                continue
            origin = self.design.source_of(current, self.rewired, self.extra)
            if origin[0] != "gate":
                marks[current] = current in self.starts
            elif expanded:
                marks[current] = current in self.starts or any(marks[name] for name in origin[2])
            else:
                stack.append((current, True))
                stack.extend((name, False) for name in origin[2] if name not in marks)
        return marks[net]


def random_source(seed, width):
    """Random words for the cut points. Each block of 1,024 bits draws its own
    bias for each cut point, so that wide AND and OR terms toggle in some."""
    blocks = max(1, width // 1024)
    size = width // blocks
    cache = {}

    def source(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            word = 0
            for block in range(blocks):
                draws = generator.choice((1, 1, 1, 1, 2, 2, 3, 3, 5, 5))
                value = generator.getrandbits(size)
                if draws > 1:
                    lean_high = generator.getrandbits(1)
                    for _ in range(draws - 1):
                        if lean_high:
                            value |= generator.getrandbits(size)
                        else:
                            value &= generator.getrandbits(size)
                word |= value << (block * size)
            cache[key] = word
        return cache[key]

    return source


def exhaustive_source(keys):
    """Every combination of values of the given cut points, one a bit."""
    width = max(64, 1 << len(keys))
    patterns = {}
    for index, key in enumerate(sorted(keys)):
        run = 1 << index
        word = ((1 << run) - 1) << run
        length = 2 * run
        while length < width:
            word |= word << length
            length *= 2
        patterns[key] = word & ((1 << width) - 1)
    return width, (lambda key: patterns.get(key, 0))


LOCAL_SOURCES = {}


def local_values(base, new, point, base_rewired, base_extra, limit, seed):
    """Both netlists' values in the cone of one compare point, over every
    combination of its cut points where they are few, else random words.
    Returns (mask, exact, base values, new values)."""
    base_roots = base.point_nets(point, base_rewired)
    new_roots = new.point_nets(point)
    keys = base.support(base_roots, base_rewired, base_extra) | new.support(new_roots)
    if len(keys) <= limit:
        width, source = exhaustive_source(keys)
        exact = True
    else:
        width, exact = 1 << 16, False
        if seed not in LOCAL_SOURCES:
            LOCAL_SOURCES[seed] = random_source(seed + ":local", width)
        source = LOCAL_SOURCES[seed]
    mask = (1 << width) - 1
    base_values = base.evaluate(base_roots, source, mask, base_rewired, base_extra)
    new_values = new.evaluate(new_roots, source, mask)
    return mask, exact, base_values, new_values


# Mapping of a Liberty function onto the spare types

SPARE_PINS = {
    "INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "NAND3": ["A", "B", "C"],
    "AND2": ["A", "B"], "OR2": ["A", "B"], "AO21": ["A1", "A2", "B"], "AO22": ["A1", "A2", "B1", "B2"],
    "OAI22": ["A1", "A2", "B1", "B2"], "XOR2": ["A", "B"],
}
SPARE_SIZES = {
    "INV": ("x1", "x2"), "BUF": ("x2", "x4"), "NAND2": ("x1", "x2"), "NOR2": ("x1", "x2"), "NAND3": ("x1",),
    "AND2": ("x2", "x4"), "OR2": ("x2", "x4"), "AO21": ("x1", "x2"), "AO22": ("x1", "x2"),
    "OAI22": ("x1",), "XOR2": ("x1", "x2"),
}
SPARE_OUTPUT = "Y"

# Word-wide values of the spare types for the planner. The self-check takes
# the functions from Liberty instead.
SPARE_VALUES = {
    "INV": lambda m, a: m ^ a,
    "BUF": lambda m, a: a,
    "NAND2": lambda m, a, b: m ^ (a & b),
    "NOR2": lambda m, a, b: m ^ (a | b),
    "NAND3": lambda m, a, b, c: m ^ (a & b & c),
    "AND2": lambda m, a, b: a & b,
    "OR2": lambda m, a, b: a | b,
    "AO21": lambda m, a1, a2, b: (a1 & a2) | b,
    "AO22": lambda m, a1, a2, b1, b2: (a1 & a2) | (b1 & b2),
    "OAI22": lambda m, a1, a2, b1, b2: m ^ ((a1 | a2) & (b1 | b2)),
    "XOR2": lambda m, a, b: a ^ b,
}


def truth_table(tree, variables):
    table = 0
    for row in range(1 << len(variables)):
        assignment = {name: (row >> index) & 1 for index, name in enumerate(variables)}
        if evaluate_tree(tree, assignment):
            table |= 1 << row
    return table


def evaluate_tree(tree, assignment):
    kind = tree[0]
    if kind == "var":
        return assignment[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], assignment)
    values = [evaluate_tree(child, assignment) for child in tree[1]]
    if kind == "and":
        return int(all(values))
    if kind == "or":
        return int(any(values))
    result = 0
    for value in values:
        result ^= value
    return result


def minimal_cubes(table, variables):
    """A small sum of products of a truth table: its prime implicants
    (Quine and McCluskey), the essential ones first, then greedily."""
    size = len(variables)
    minterms = {row for row in range(1 << size) if (table >> row) & 1}
    if not minterms:
        return []
    primes = set()
    current = {(row, 0) for row in minterms}
    while current:
        merged = set()
        following = set()
        for value, free in current:
            for bit in range(size):
                flag = 1 << bit
                if free & flag or value & flag:
                    continue
                partner = (value | flag, free)
                if partner in current:
                    following.add((value, free | flag))
                    merged.add((value, free))
                    merged.add(partner)
        primes |= current - merged
        current = following

    def covers(prime):
        value, free = prime
        return {row for row in minterms if (row & ~free) == value}

    coverage = {prime: covers(prime) for prime in primes}
    chosen = []
    left = set(minterms)
    for row in sorted(minterms):
        holders = [prime for prime in primes if row in coverage[prime]]
        if len(holders) == 1 and holders[0] not in chosen:
            chosen.append(holders[0])
    for prime in chosen:
        left -= coverage[prime]
    while left:
        best = max(primes, key=lambda prime: (len(coverage[prime] & left), bin(prime[1]).count("1")))
        chosen.append(best)
        left -= coverage[best]
    cubes = []
    for value, free in chosen:
        cubes.append(frozenset((variables[bit], bool((value >> bit) & 1))
                               for bit in range(size) if not (free >> bit) & 1))
    return cubes


def single_cube(table, size):
    """The literals of a truth table that is one AND of literals, as
    {bit: polarity}, or None."""
    rows = [row for row in range(1 << size) if (table >> row) & 1]
    if not rows:
        return None
    fixed = {}
    for bit in range(size):
        values = {(row >> bit) & 1 for row in rows}
        if len(values) == 1:
            fixed[bit] = bool(values.pop())
    if len(rows) != 1 << (size - len(fixed)):
        return None
    return fixed


def factor(cubes):
    """A read-once factoring of a cube list where one exists by disjoint
    splits, else a plain sum of products. Nodes: ("lit", name, positive),
    ("and", [..]), ("or", [..])."""
    if not cubes:
        return ("const", 0)
    if any(not cube for cube in cubes):
        return ("const", 1)
    if len(cubes) == 1:
        literals = sorted(cubes[0])
        nodes = [("lit", name, positive) for name, positive in literals]
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    # Sum split: cubes that share no variable
    groups = []
    for cube in cubes:
        names = {name for name, _ in cube}
        merged = [group for group in groups if group[0] & names]
        for group in merged:
            groups.remove(group)
            names |= group[0]
        groups.append((names, [cube] + [member for group in merged for member in group[1]]))
    if len(groups) > 1:
        return ("or", [factor(group[1]) for group in groups])

    # Product split: the cubes are every pairing of two smaller cube sets
    names = sorted({name for cube in cubes for name, _ in cube})
    cube_set = set(cubes)
    for size in range(1, len(names)):
        for chosen in combinations_with_first(names, size):
            left = {frozenset(literal for literal in cube if literal[0] in chosen) for cube in cubes}
            right = {frozenset(literal for literal in cube if literal[0] not in chosen) for cube in cubes}
            if len(left) * len(right) == len(cube_set) and all(a | b in cube_set for a in left for b in right):
                return ("and", [factor(list(left)), factor(list(right))])

    # Common literal, taken out of a sum
    counts = collections.Counter(literal for cube in cubes for literal in cube)
    literal, count = counts.most_common(1)[0]
    if count > 1:
        inside = [cube - {literal} for cube in cubes if literal in cube]
        outside = [cube for cube in cubes if literal not in cube]
        node = ("and", [("lit",) + literal, factor(inside)])
        return node if not outside else ("or", [node, factor(outside)])
    return ("or", [factor([cube]) for cube in cubes])


def combinations_with_first(names, size):
    """Subsets of the given size that hold the first name (each split once)."""
    for rest in itertools.combinations(names[1:], size - 1):
        yield {names[0], *rest}


class Mapper:
    """Builds spare-type gates for the function of a new cell: XOR chains for
    parity, else the smaller of the factored function and its complement."""

    def __init__(self, patch):
        self.patch = patch

    def map_cell(self, tree, inputs, output):
        variables = expression_variables(tree)
        table = truth_table(tree, variables)
        size = len(variables)
        full = (1 << (1 << size)) - 1
        parity = 0
        for row in range(1 << size):
            if bin(row).count("1") % 2:
                parity |= 1 << row
        if size >= 2 and table in (parity, full ^ parity):
            nets = [inputs[name] for name in variables]
            value = nets[0]
            for index, net in enumerate(nets[1:], 1):
                last = index == len(nets) - 1
                value = self.patch.gate("XOR2", [value, net], output if last and table == parity else None)
            if table != parity:
                self.patch.gate("INV", [value], output)
            return
        best = None
        for inverted, node in ((False, factor(minimal_cubes(table, variables))),
                               (True, factor(minimal_cubes(full ^ table, variables)))):
            trial = Patch("trial")
            Mapper(trial).emit(node, {name: name for name in variables}, "output", inverted)
            if best is None or len(trial.gates) < best[0]:
                best = (len(trial.gates), inverted, node)
        self.emit(best[2], inputs, output, best[1])

    def emit(self, node, inputs, output, inverted):
        patch = self.patch
        kind = node[0]
        if not inverted:
            return self.build(node, inputs, output)
        if kind == "const":
            return self.build(("const", 1 - node[1]), inputs, output)
        if kind == "lit":
            net = inputs[node[1]]
            return patch.gate("INV" if node[2] else "BUF", [net], output)
        if kind in ("and", "or"):
            children = node[1]
            if len(children) == 2 and all(child[0] == "lit" and not child[2] for child in children):
                nets = [inputs[child[1]] for child in children]
                return patch.gate("OR2" if kind == "and" else "AND2", nets, output)
            if kind == "and" and len(children) == 2 and all(self.two_sum(child) for child in children):
                nets = [inputs[literal[1]] for child in children for literal in child[1]]
                return patch.gate("OAI22", nets, output)
            if kind == "and" and len(children) == 3:
                return patch.gate("NAND3", [self.build(child, inputs) for child in children], output)
            if not (kind == "or" and any(child[0] == "and" and len(child[1]) == 2 for child in children)):
                nets = self.reduce(kind, [self.build(child, inputs) for child in children])
                return patch.gate("NAND2" if kind == "and" else "NOR2", nets, output)
        return patch.gate("INV", [self.build(node, inputs)], output)

    @staticmethod
    def two_sum(node):
        return node[0] == "or" and len(node[1]) == 2 and all(child[0] == "lit" and child[2] for child in node[1])

    def reduce(self, kind, nets):
        spare = "AND2" if kind == "and" else "OR2"
        while len(nets) > 2:
            paired = [self.patch.gate(spare, nets[index:index + 2]) for index in range(0, len(nets) - 1, 2)]
            if len(nets) % 2:
                paired.append(nets[-1])
            nets = paired
        return nets

    def build(self, node, inputs, output=None):
        patch = self.patch
        kind = node[0]
        if kind == "lit":
            net = inputs[node[1]]
            if node[2]:
                return net if output is None else patch.gate("BUF", [net], output)
            return patch.inverted(net, output)
        # A spare with its inputs left tied gives a constant: NAND2 a 1, AND2 a 0
        if kind == "const":
            return patch.gate("NAND2" if node[1] else "AND2", [None, None], output)
        children = node[1]
        if len(children) == 2 and all(child[0] == "lit" and not child[2] for child in children):
            nets = [inputs[child[1]] for child in children]
            return patch.gate("NOR2" if kind == "and" else "NAND2", nets, output)
        if kind == "or":
            products = [child for child in children if child[0] == "and" and len(child[1]) == 2]
            if len(products) >= 2:
                first, second = products[:2]
                rest = [child for child in children if child is not first and child is not second]
                nets = [self.build(literal, inputs) for literal in first[1] + second[1]]
                if not rest:
                    return patch.gate("AO22", nets, output)
                rest_node = rest[0] if len(rest) == 1 else ("or", rest)
                return patch.gate("OR2", [patch.gate("AO22", nets), self.build(rest_node, inputs)], output)
            if products:
                product = products[0]
                rest = [child for child in children if child is not product]
                rest_node = rest[0] if len(rest) == 1 else ("or", rest)
                a1 = self.build(product[1][0], inputs)
                a2 = self.build(product[1][1], inputs)
                b = self.build(rest_node, inputs)
                return patch.gate("AO21", [a1, a2, b], output)
        nets = self.reduce(kind, [self.build(child, inputs) for child in children])
        return patch.gate("AND2" if kind == "and" else "OR2", nets, output)


class Patch:
    """New gates of spare types, new nets and rewired pins of the base netlist.
    A gate input of None stays on its spare's tie net."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []             # [name, type, [input nets], output net]
        self.rewires = {}           # (instance, pin) -> net
        self.inverters = {}
        self.nets = 0
        self.cells = 0

    def new_net(self):
        self.nets += 1
        return f"{self.prefix}_net_{self.nets}"

    def gate(self, spare, nets, output=None):
        output = output or self.new_net()
        self.cells += 1
        self.gates.append([f"{self.prefix}_cell_{self.cells}", spare, list(nets), output])
        return output

    def driver(self, net):
        for gate in self.gates:
            if gate[3] == net:
                return gate
        return None

    def inverted(self, net, output=None):
        if output is None and net in self.inverters:
            return self.inverters[net]
        result = self.gate("INV", [net], output)
        if output is None:
            self.inverters[net] = result
        return result

    def sweep(self):
        """Gates whose output reaches nothing go."""
        while True:
            used = {net for gate in self.gates for net in gate[2]} | set(self.rewires.values())
            kept = [gate for gate in self.gates if gate[3] in used]
            if len(kept) == len(self.gates):
                outputs = {gate[3] for gate in kept}
                self.inverters = {net: inverse for net, inverse in self.inverters.items() if inverse in outputs}
                return
            self.gates = kept

    def loads(self):
        counts = collections.Counter()
        for gate in self.gates:
            for net in gate[2]:
                if net is not None:
                    counts[net] += 1
        for net in self.rewires.values():
            counts[net] += 1
        return counts


# The patch: which registers change, what new logic they need, and where
# it joins the base

class Planner:
    def __init__(self, base, new, options):
        self.base = base
        self.new = new
        self.options = options
        self.width = options.bits
        self.mask = (1 << self.width) - 1
        self.source = random_source(options.seed, self.width)
        self.base_values = base.simulate(self.source, self.mask)
        self.new_values = new.simulate(self.source, self.mask)
        self.patch = Patch(options.prefix)
        self.built = {}
        self.origin = {}
        self.reused = {}
        self.mapping_costs = {}
        self.confirmed = {}
        self.changed = set()
        self.needed = set()
        self.exact_points = 0
        self.random_points = []
        self.buffered = {}

        clock_nets = set()
        for name, cell in base.registers.items():
            for pin in expression_variables(parse_expression(base.cells[cell].state[2])):
                net = base.netlist.instances[name][1].get(pin)
                if net:
                    clock_nets.add(net)
        self.base_index = collections.defaultdict(list)
        for net, value in self.base_values.items():
            if net in clock_nets or net.startswith("1'b"):
                continue
            driver = base.drivers.get(net)
            if driver is None and net not in base.input_ports:
                continue
            if driver is not None and driver[0] in base.spares:
                continue
            self.base_index[value].append(net)
        self.new_index = set(self.new_values.values())

    # Which registers change

    def compare(self):
        base, new = self.base, self.new
        only_base = sorted(set(base.registers) - set(new.registers))
        only_new = sorted(set(new.registers) - set(base.registers))
        if only_base or only_new:
            raise PatchError(
                f"registers in one netlist only: {len(only_base)} in the base (e.g. {only_base[:5]}), "
                f"{len(only_new)} in the new one (e.g. {only_new[:5]})")
        for name in base.registers:
            base_state = base.cells[base.registers[name]].state[0][0]
            new_state = new.cells[new.registers[name]].state[0][0]
            if base_state != new_state:
                raise PatchError(f"{name}: the netlists keep opposite polarities ({base_state}, {new_state})")
        points = base.points()
        missing = sorted(set(points) ^ set(new.points()))
        if missing:
            raise PatchError(f"compare points in one netlist only: {missing[:10]}")

        differing = {point for point in points
                     if base.point_value(point, self.base_values, self.mask)
                     != new.point_value(point, self.new_values, self.mask)}

        # A difference that random words seldom reach still passes through a
        # net that one netlist has and the other lacks: such cones are
        # compared over all their inputs.
        suspects = set(differing)
        for design, values, index in ((base, self.base_values, self.new_index),
                                      (new, self.new_values, set(self.base_values.values()))):
            unmatched = {net for net, value in values.items()
                         if value not in index and (self.mask ^ value) not in index}
            reach = Reach(design, unmatched)
            suspects |= {point for point in points if any(reach(net) for net in design.point_nets(point))}
        changed = set()
        for point in sorted(suspects):
            mask, exact, base_values, new_values = local_values(
                base, new, point, None, None, self.options.exhaustive, self.options.seed)
            self.count_check(point, exact)
            if base.point_value(point, base_values, mask) != new.point_value(point, new_values, mask):
                changed.add(point)
        return sorted(changed), len(differing), len(suspects)

    def count_check(self, point, exact):
        if exact:
            self.exact_points += 1
        else:
            self.random_points.append(point)

    # New logic, from the new netlist's cones

    def matches(self, net, inverted=False):
        """Base nets equal to a new-netlist net (or its complement). Equal
        random words are confirmed on the two cones alone, over every input
        combination where they have few inputs: a difference that random words
        seldom reach would otherwise pass for a match."""
        key = (net, inverted)
        if key not in self.confirmed:
            value = self.new_values.get(net, 0)
            if inverted:
                value ^= self.mask
            found = []
            for candidate in self.base_index.get(value, [])[:8]:
                keys = self.base.support([candidate]) | self.new.support([net])
                if len(keys) <= self.options.exhaustive:
                    width, source = exhaustive_source(keys)
                else:
                    width = 1 << 16
                    source = random_source(self.options.seed + ":match", width)
                mask = (1 << width) - 1
                base_value = self.base.evaluate([candidate], source, mask)[candidate]
                new_value = self.new.evaluate([net], source, mask)[net]
                if base_value == (mask ^ new_value if inverted else new_value):
                    found.append(candidate)
            self.confirmed[key] = found
        return self.confirmed[key]

    def mapping_cost(self, cell, pin):
        key = (cell, pin)
        if key not in self.mapping_costs:
            tree = parse_expression(self.new.cells[cell].functions[pin])
            variables = expression_variables(tree)
            trial = Patch("trial")
            Mapper(trial).map_cell(tree, {name: name for name in variables}, "output")
            self.mapping_costs[key] = len(trial.gates)
        return self.mapping_costs[key]

    def build_cost(self, net, seen=None):
        """New gates that building this new-netlist net would add."""
        seen = set() if seen is None else seen
        if net in self.built or net in seen:
            return 0
        if self.matches(net):
            return 0
        seen.add(net)
        if self.matches(net, True):
            return 1
        driver = self.new.drivers.get(net)
        if driver is None or self.new.kind(driver[0]) != "logic":
            return 10 ** 6
        cell, pins = self.new.netlist.instances[driver[0]]
        inputs, _ = self.new.function(cell, driver[1])
        tree = parse_expression(self.new.cells[cell].functions[driver[1]])
        if tree[0] == "var":
            own = 0
        elif tree[0] == "not" and tree[1][0] == "var":
            own = 1
        else:
            own = self.mapping_cost(cell, driver[1])
        return own + sum(self.build_cost(pins[pin], seen) for pin in inputs)

    def build(self, net):
        """A base or patch net with the value of this new-netlist net."""
        if net in self.built:
            return self.built[net]
        patch = self.patch
        if self.matches(net):
            match = self.matches(net)
            result = match[0]
            self.reused[result] = match
        elif self.matches(net, True):
            match = self.matches(net, True)
            self.reused[match[0]] = match
            result = patch.inverted(match[0])
        else:
            driver = self.new.drivers.get(net)
            if driver is None:
                raise PatchError(f"new net {net} has no driver and no match in the base")
            cell, pins = self.new.netlist.instances[driver[0]]
            if self.new.cells[cell].kind != "logic":
                raise PatchError(f"new net {net} comes from {driver[0]} ({cell}), which has no match in the base")
            tree = parse_expression(self.new.cells[cell].functions[driver[1]])
            if tree[0] == "var":
                result = self.build(pins[tree[1]])
            elif tree[0] == "not" and tree[1][0] == "var":
                result = patch.inverted(self.build(pins[tree[1][1]]))
            else:
                result = self.cover(net)
                if result is None:
                    inputs = {pin: self.build(pins[pin]) for pin in expression_variables(tree)}
                    result = patch.new_net()
                    Mapper(patch).map_cell(tree, inputs, result)
        self.built[net] = result
        self.origin.setdefault(result, net)
        return result

    # A new AND or OR of several signals may reuse a part that the base
    # computes already: an AND of some of the same inputs (a divisor).

    def collapse(self, net, limit=10):
        """The new net as a tree over nets that have a base match or are built
        already, with at most limit such leaves; None where it does not fold."""
        leaves = []

        def expand(current, depth):
            shared = self.shared_fanout(current) > 1
            if current != net and (shared or current in self.built or self.matches(current)
                                   or self.matches(current, True)):
                if current not in leaves:
                    leaves.append(current)
                return ("var", current)
            driver = self.new.drivers.get(current)
            if driver is None or self.new.kind(driver[0]) != "logic" or depth > 5:
                return None
            cell, pins = self.new.netlist.instances[driver[0]]
            return substitute(parse_expression(self.new.cells[cell].functions[driver[1]]), pins, depth)

        def substitute(tree, pins, depth):
            if tree[0] == "var":
                return expand(pins[tree[1]], depth + 1)
            if tree[0] == "const":
                return tree
            if tree[0] == "not":
                inner = substitute(tree[1], pins, depth)
                return None if inner is None else ("not", inner)
            children = [substitute(child, pins, depth) for child in tree[1]]
            return None if any(child is None for child in children) else (tree[0], children)

        tree = expand(net, 0)
        if tree is None or len(leaves) > limit:
            return None
        return tree, leaves

    def shared_fanout(self, net):
        """Loads of a new-netlist net that lie in the changed registers' cones."""
        count = 0
        for instance, _ in self.new.loads.get(net, []):
            cell, pins = self.new.netlist.instances[instance]
            if any(pins.get(pin) in self.needed for pin in self.new.cells[cell].output_pins()) \
                    or "next:" + instance in self.changed:
                count += 1
        return count

    def leaf_net(self, leaf):
        """(base or patch net, inverted) for a collapsed cone's leaf."""
        if self.matches(leaf):
            return self.build(leaf), False
        if self.matches(leaf, True):
            return self.matches(leaf, True)[0], True
        return self.build(leaf), False

    def cover(self, net):
        """The net as an AND (or OR) of base divisors and leaves, where that
        takes fewer gates than copying the new netlist's cells; else None."""
        folded = self.collapse(net)
        if folded is None:
            return None
        tree, leaves = folded
        table = truth_table(tree, leaves)
        full = (1 << (1 << len(leaves))) - 1
        inverted = False
        cube = single_cube(table, len(leaves))
        if cube is None:
            inverted = True
            cube = single_cube(full ^ table, len(leaves))
            if cube is None:
                return None
        literals = sorted((leaves[bit], positive) for bit, positive in cube.items())
        if len(literals) < 3:
            return None

        # Literals as base or patch nets with their values
        terms = {}
        for leaf, positive in literals:
            base_net, flipped = self.leaf_net(leaf)
            terms[(leaf, positive)] = (base_net, positive != flipped)

        def value(base_net, positive):
            word = self.signal_value(base_net)
            if word is None:
                return None
            return word if positive else self.mask ^ word

        literal_values = {literal: value(*terms[literal]) for literal in literals}
        if any(word is None for word in literal_values.values()):
            return None

        # Divisors among the nets up to two cells after the literals
        nearby = set()
        frontier = {terms[literal][0] for literal in literals}
        for _ in range(2):
            following = set()
            for current in frontier:
                for instance, _ in self.base.loads.get(current, []):
                    if instance in self.base.spares or self.base.kind(instance) != "logic":
                        continue
                    cell, pins = self.base.netlist.instances[instance]
                    for output in self.base.cells[cell].output_pins():
                        if output in pins:
                            following.add(pins[output])
            nearby |= following
            frontier = following
        divisors = []
        for candidate in sorted(nearby):
            word = self.base_values.get(candidate)
            if word is None:
                continue
            for positive in (True, False):
                signal = word if positive else self.mask ^ word
                covered = [literal for literal in literals if not signal & ~literal_values[literal] & self.mask]
                if len(covered) < 2:
                    continue
                product = self.mask
                for literal in covered:
                    product &= literal_values[literal]
                if product == signal and self.confirm_product(candidate, positive, [terms[l] for l in covered]):
                    divisors.append((candidate, positive, covered))

        # Greedy cover, the widest divisor first
        remaining = set(literals)
        chosen = []
        while True:
            best = max(divisors, key=lambda divisor: len(remaining & set(divisor[2])), default=None)
            if best is None or len(remaining & set(best[2])) < 2:
                break
            chosen.append((best[0], best[1]))
            remaining -= set(best[2])
        if not chosen:
            return None
        factors = chosen + [terms[literal] for literal in sorted(remaining)]
        names = {f"t{index}": base_net for index, (base_net, _) in enumerate(factors)}
        node = ("and", [("lit", f"t{index}", positive) for index, (_, positive) in enumerate(factors)])
        trial = Patch("trial")
        Mapper(trial).emit(node, {name: name for name in names}, "output", inverted)
        if len(trial.gates) >= self.build_cost(net):
            return None
        for base_net, _ in chosen:
            self.reused.setdefault(base_net, [base_net])
        result = self.patch.new_net()
        Mapper(self.patch).emit(node, names, result, inverted)
        return result

    def confirm_product(self, candidate, positive, factors):
        """A divisor's equality with the AND of its literals, over every
        combination of their cones' inputs."""
        roots = [candidate] + [net for net, _ in factors if net in self.base.drivers or net in self.base.input_ports]
        if len(roots) != len(factors) + 1:
            return False
        keys = self.base.support(roots)
        if len(keys) > self.options.exhaustive:
            return False
        width, source = exhaustive_source(keys)
        mask = (1 << width) - 1
        values = self.base.evaluate(roots, source, mask)
        product = mask
        for net, sign in factors:
            product &= values[net] if sign else mask ^ values[net]
        return product == (values[candidate] if positive else mask ^ values[candidate])

    def cone(self, net, depth=None, limit=4000):
        found = [net]
        seen = {net}
        frontier = [net]
        level = 0
        while frontier and len(found) < limit and (depth is None or level < depth):
            following = []
            for current in frontier:
                driver = self.new.drivers.get(current)
                if driver is None or self.new.kind(driver[0]) != "logic":
                    continue
                cell, pins = self.new.netlist.instances[driver[0]]
                inputs, _ = self.new.function(cell, driver[1])
                for pin in inputs:
                    if pins[pin] not in seen:
                        seen.add(pins[pin])
                        found.append(pins[pin])
                        following.append(pins[pin])
            frontier = following
            level += 1
        return found

    # Where to connect: at the D pin, or at a pin inside the register's own
    # fan-in, whichever needs fewer new gates

    def plan_register(self, point):
        base, new = self.base, self.new
        name = point.split(":", 1)[1]
        data_pin = self.options.data_pin
        if data_pin not in base.netlist.instances[name][1] or data_pin not in new.netlist.instances[name][1]:
            raise PatchError(f"{name}: no pin {data_pin} in both netlists")
        mask, exact, base_values, new_values = local_values(
            base, new, point, None, None, self.options.exhaustive, self.options.seed)
        wanted = new.point_value(point, new_values, mask)
        new_data = new.netlist.instances[name][1][data_pin]
        goal = new_values[new_data]
        target = None
        for polarity in (0, mask):
            trial = dict(base_values)
            trial["__eco_trial__"] = goal ^ polarity
            if base.point_value(point, trial, mask, {(name, data_pin): "__eco_trial__"}) == wanted:
                target = goal ^ polarity
                break
        if target is None:
            raise PatchError(f"{name}: no value at {data_pin} gives the new next state")
        candidates = [net for net in new_values if not net.startswith("1'b")]
        context = (mask, base_values, new_values, candidates)
        result = self.plan(context, name, data_pin, target, mask, self.options.depth)
        if result is None or result[0] >= 10 ** 6:
            raise PatchError(f"{name}: no source for its new next state")
        return result[1]

    def best_source(self, context, target, care):
        mask, _, new_values, candidates = context
        best = None
        for net in candidates:
            value = new_values[net]
            for inverted in (False, True):
                signal = mask ^ value if inverted else value
                if (signal ^ target) & care:
                    continue
                cost = self.build_cost(net) + (1 if inverted else 0)
                if best is None or cost < best[0]:
                    best = (cost, net, inverted)
        return best

    def required(self, context, instance, pin, target, care):
        """The value that one input of a base gate must take for its output
        to give target on the care bits, the other inputs staying."""
        mask, base_values, _, _ = context
        cell, pins = self.base.netlist.instances[instance]
        output = self.base.cells[cell].output_pins()[0]
        inputs, function = self.base.function(cell, output)
        arguments = [base_values.get(pins.get(name, "1'b0"), 0) for name in inputs]
        position = inputs.index(pin)
        arguments[position] = 0
        low = function(*arguments, mask)
        arguments[position] = mask
        high = function(*arguments, mask)
        good_low = ~(low ^ target) & care
        good_high = ~(high ^ target) & care
        if care & ~(good_low | good_high):
            return None
        return good_high & ~good_low & mask, (good_low ^ good_high) & care

    def plan(self, context, instance, pin, target, care, depth):
        """Cheapest way to make a base pin carry target: (cost, actions)."""
        base = self.base
        mask, base_values, _, _ = context
        net = base.netlist.instances[instance][1][pin]
        if not (base_values.get(net, 0) ^ target) & care:
            return 0, []
        found = []
        source = self.best_source(context, target, care)
        if source:
            found.append((source[0], [(instance, pin, source[1], source[2])]))
        driver = base.drivers.get(net)
        if depth > 0 and driver and len(base.loads[net]) == 1 and base.kind(driver[0]) == "logic" \
                and driver[0] not in base.spares:
            cell, _ = base.netlist.instances[driver[0]]
            if len(base.cells[cell].output_pins()) == 1:
                inputs, _ = base.function(cell, driver[1])
                for input_pin in inputs:
                    need = self.required(context, driver[0], input_pin, target, care)
                    if need is None or not need[1]:
                        continue
                    deeper = self.plan(context, driver[0], input_pin, need[0], need[1], depth - 1)
                    if deeper is not None:
                        found.append(deeper)
        if not found:
            return None
        return min(found, key=lambda option: (option[0], len(option[1])))

    def run(self, changed):
        self.changed = set(changed)
        self.needed = set()
        for point in changed:
            name = point.split(":", 1)[1]
            self.needed.update(self.cone(self.new.netlist.instances[name][1][self.options.data_pin]))
        for point in changed:
            if not point.startswith("next:"):
                raise PatchError(f"{point} differs, and only register D pins are patched")
            for instance, pin, net, inverted in self.plan_register(point):
                signal = self.build(net)
                if inverted:
                    signal = self.patch.inverted(signal)
                self.patch.rewires[(instance, pin)] = signal
        self.lift()
        self.patch.sweep()
        self.bound_loads()
        self.patch.sweep()

    # A base net whose loads all take one new signal: its driver is given new
    # inputs instead, so that the net keeps its loads and wires. Repair
    # buffers and inverters are drivers like any other, so a buffer tree is
    # climbed to its root one level at a time.

    def signal_value(self, signal):
        if signal in self.origin and self.built.get(self.origin[signal]) == signal:
            return self.new_values[self.origin[signal]]
        gate = self.patch.driver(signal)
        if gate is not None:
            values = [0 if net is None else self.signal_value(net) for net in gate[2]]
            if any(value is None for value in values):
                return None
            return SPARE_VALUES[gate[1]](self.mask, *values)
        if signal in self.origin:
            return None
        return self.base_values.get(signal)

    def complement(self, signal):
        """A net that carries the complement of signal already, or None."""
        gate = self.patch.driver(signal)
        if gate is not None:
            return gate[2][0] if gate[1] == "INV" else None
        for net, inverse in self.patch.inverters.items():
            if inverse == signal:
                return net
        driver = self.base.drivers.get(signal)
        if driver is None or driver[0] in self.base.spares or self.base.kind(driver[0]) != "logic":
            return None
        cell, pins = self.base.netlist.instances[driver[0]]
        tree = parse_expression(self.base.cells[cell].functions[driver[1]])
        if tree[0] == "not" and tree[1][0] == "var" and (driver[0], tree[1][1]) not in self.patch.rewires:
            return pins.get(tree[1][1])
        return None

    def feeds(self, net, target):
        """Whether net depends on target in the base as patched so far."""
        extra = {gate[3]: (None, [name for name in gate[2] if name is not None]) for gate in self.patch.gates}
        return Reach(self.base, {target}, self.patch.rewires, extra)(net)

    def lift(self):
        base = self.base
        while True:
            by_net = collections.defaultdict(dict)
            for (instance, pin), signal in self.patch.rewires.items():
                by_net[base.netlist.instances[instance][1][pin]][(instance, pin)] = signal
            lifted = False
            for net, rewired in by_net.items():
                signals = set(rewired.values())
                if len(signals) != 1 or len(rewired) != len(base.loads[net]):
                    continue
                driver = base.drivers.get(net)
                if driver is None or driver[0] in base.spares or base.kind(driver[0]) != "logic":
                    continue
                cell, pins = base.netlist.instances[driver[0]]
                if len(base.cells[cell].output_pins()) != 1:
                    continue
                signal = signals.pop()

                # A lift pays where it takes fewer rewires, counting a gate
                # as two: one that the lift frees or one that it adds
                saved = len(rewired)
                uses = sum(name == signal for gate in self.patch.gates for name in gate[2])
                if self.patch.driver(signal) is not None and uses == 0 \
                        and sum(value == signal for value in self.patch.rewires.values()) == len(rewired):
                    saved += 2
                choice = self.reinput(driver[0], driver[1], signal, saved)
                if choice is None:
                    continue
                for key in rewired:
                    del self.patch.rewires[key]
                for pin, new_net in choice.items():
                    if isinstance(new_net, tuple):
                        new_net = self.patch.inverted(new_net[1])
                    if new_net != pins.get(pin):
                        self.patch.rewires[(driver[0], pin)] = new_net
                    else:
                        self.patch.rewires.pop((driver[0], pin), None)
                lifted = True
                break
            if not lifted:
                return

    def reinput(self, instance, output, signal, saved):
        """Inputs for a base gate under which it gives the value of signal:
        {pin: net} to rewire, or None. Nets built already or found in the
        base near the signal's origin come first, then the signal itself and
        its complement, so that a base buffer or inverter can be fed. A
        complement that needs a new inverter is ("invert", signal)."""
        base = self.base
        cell, pins = base.netlist.instances[instance]
        inputs, function = base.function(cell, output)
        target = self.signal_value(signal)
        if target is None or len(inputs) > 3:
            return None
        origin = self.origin.get(signal)
        cone = self.cone(origin, depth=3, limit=40) if origin else []
        choices = {}
        for net in cone:
            if self.built.get(net) != signal and (net in self.built or self.build_cost(net) == 0):
                choices.setdefault(self.build(net), self.new_values[net])
        choices.setdefault(signal, target)
        inverse = self.complement(signal)
        choices.setdefault(inverse if inverse is not None else ("invert", signal), self.mask ^ target)
        choices = list(choices.items())

        present = []
        for pin in inputs:
            current = self.patch.rewires.get((instance, pin), pins.get(pin, "1'b0"))
            value = self.signal_value(current)
            if value is None:
                return None
            present.append(value)
        loops = {}
        for count in range(1, len(inputs) + 1):
            for chosen in itertools.combinations(range(len(inputs)), count):
                for combination in itertools.product(choices, repeat=count):
                    cost = count + 2 * sum(isinstance(net, tuple) for net, _ in combination)
                    if cost > saved:
                        continue
                    arguments = list(present)
                    for position, (_, value) in zip(chosen, combination):
                        arguments[position] = value
                    if function(*arguments, self.mask) != target:
                        continue
                    for net, _ in combination:
                        source = net[1] if isinstance(net, tuple) else net
                        if source not in loops:
                            loops[source] = self.feeds(source, pins[output])
                    if any(loops[net[1] if isinstance(net, tuple) else net] for net, _ in combination):
                        continue
                    return {inputs[position]: net for position, (net, _) in zip(chosen, combination)}
        return None

    # A base driver gains at most a few pins, so that its slew and its other
    # paths stay near their signed-off figures. Above that a spare buffer
    # takes the new loads.

    def bound_loads(self):
        limit = self.options.max_added_loads
        outputs = {gate[3] for gate in self.patch.gates}
        added = collections.defaultdict(list)
        for key, net in self.patch.rewires.items():
            if net not in outputs:
                added[net].append(key)
        for gate in self.patch.gates:
            for index, net in enumerate(gate[2]):
                if net is not None and net not in outputs:
                    added[net].append((gate, index))
        for net, loads in sorted(added.items()):
            if len(loads) <= limit:
                continue
            buffer = self.patch.gate("BUF", [net])
            for load in loads:
                if isinstance(load[0], list):
                    load[0][2][load[1]] = buffer
                else:
                    self.patch.rewires[load] = buffer
            self.buffered[net] = len(loads)


# Spare types: what is free in the layout, and stand-ins where a type runs
# short. An input left as None stays on the tie net, at 0.

def split_type(name):
    stem, _, size = name.rpartition("x")
    return stem, "x" + size


def free_spares(base, suffix):
    free = collections.Counter()
    for name in base.spares:
        cell, pins = base.netlist.instances[name]
        library_cell = base.cells[cell]
        if library_cell.kind != "logic" or not cell.endswith(suffix):
            continue
        ties = []
        for pin in library_cell.input_pins():
            driver = base.drivers.get(pins.get(pin, ""))
            ties.append(driver is not None and driver[0] in base.spares
                        and base.cells[base.netlist.instances[driver[0]][0]].functions.get(driver[1]) == "0")
        # A spare whose tied output has loads serves as a constant
        outputs = [pins[pin] for pin in library_cell.output_pins() if pin in pins]
        if ties and all(ties) and not any(base.loads.get(net) for net in outputs):
            free[cell[:-len(suffix)]] += 1
    return free


# Pins of a stand-in: an input of the replaced gate by position, None for a
# tie, "out" for the output of the step before, or "s0", "s1" for a step.
STAND_INS = {
    "AND2": [[("AO21", (0, 1, None))], [("AO22", (0, 1, None, None))], [("NAND2", (0, 1)), ("INV", ("out",))]],
    "OR2": [[("AO21", (0, 0, 1))], [("AO22", (0, 0, 1, 1))], [("NOR2", (0, 1)), ("INV", ("out",))]],
    "INV": [[("NOR2", (0, None))], [("NAND2", (0, 0))], [("NAND3", (0, 0, 0))]],
    "BUF": [[("OR2", (0, None))], [("AND2", (0, 0))], [("XOR2", (0, None))], [("AO21", (0, 0, None))]],
    "NAND2": [[("NAND3", (0, 1, 1))], [("AND2", (0, 1)), ("INV", ("out",))]],
    "NOR2": [[("OR2", (0, 1)), ("INV", ("out",))]],
    "NAND3": [[("AND2", (0, 1)), ("NAND2", ("out", 2))]],
    "AO21": [[("AO22", (0, 1, 2, 2))], [("AND2", (0, 1)), ("OR2", ("out", 2))]],
    "AO22": [[("AND2", (0, 1)), ("AO21", (2, 3, "out"))]],
    "OAI22": [[("OR2", (0, 1)), ("OR2", (2, 3)), ("NAND2", ("s0", "s1"))]],
}


def fit_to_spares(patch, free):
    """Moves gates to stand-in types while a type needs more cells than are
    free. Returns the substitutions made."""
    made = collections.Counter()

    def needed():
        return collections.Counter(gate[1] for gate in patch.gates)

    def free_of(stem):
        return sum(count for name, count in free.items() if split_type(name)[0] == stem)

    while True:
        need = needed()
        short = [stem for stem in need if need[stem] > free_of(stem)]
        if not short:
            return made
        stem = short[0]
        for option in STAND_INS.get(stem, []):
            extra = collections.Counter(kind for kind, _ in option)
            if all(need[kind] + count <= free_of(kind) for kind, count in extra.items()):
                break
        else:
            raise PatchError(f"{need[stem]} {stem} gates needed and {free_of(stem)} free, with no stand-in left")
        loads = patch.loads()
        gate = min((gate for gate in patch.gates if gate[1] == stem), key=lambda gate: loads[gate[3]])
        patch.gates.remove(gate)
        nets, output = gate[2], gate[3]
        steps = []
        for step, (kind, pins) in enumerate(option):
            last = step == len(option) - 1
            inputs = [None if pin is None else steps[-1] if pin == "out"
                      else steps[int(pin[1:])] if isinstance(pin, str) else nets[pin] for pin in pins]
            steps.append(patch.gate(kind, inputs, output if last else None))
        made[f"{stem} as {' + '.join(kind for kind, _ in option)}"] += 1


def size_gates(patch, free):
    """x2 (or x4) where a gate drives over four loads and such a cell is free."""
    loads = patch.loads()
    left = collections.Counter(free)
    for gate in sorted(patch.gates, key=lambda gate: -loads[gate[3]]):
        sizes = SPARE_SIZES[gate[1]]
        order = sizes[::-1] if loads[gate[3]] > 4 else sizes
        for size in order:
            if left[gate[1] + size] > 0:
                left[gate[1] + size] -= 1
                gate[4:] = [size]
                break
        else:
            raise PatchError(f"no {gate[1]} cell left for {gate[0]}")
    return loads


# Self-check: the patched base against the new netlist

def patch_logic(patch, cells, suffix):
    extra = {}
    for name, spare, nets, output, size in patch.gates:
        cell = spare + size + suffix
        if cell not in cells or SPARE_OUTPUT not in cells[cell].functions:
            raise PatchError(f"no Liberty function for {cell}")
        tree = parse_expression(cells[cell].functions[SPARE_OUTPUT])
        function = compile_expression(tree, SPARE_PINS[spare])
        extra[output] = (function, ["1'b0" if net is None else net for net in nets])
    return extra


def affected_points(design, points, rewired, extra):
    """Compare points whose cone holds a patch gate or a rewired pin."""
    touched = set(extra)
    for (instance, pin) in rewired:
        cell, pins = design.netlist.instances[instance]
        if design.cells[cell].kind != "logic":
            continue
        touched.update(pins[output] for output in design.cells[cell].output_pins() if output in pins)
    reach = Reach(design, touched, rewired, extra)
    return [point for point in points
            if any(reach(net) for net in design.point_nets(point, rewired))
            or any(key in rewired for key in design.point_pins(point)[1])]


def check_patch(planner, patch, cells, options, alternatives):
    base, new = planner.base, planner.new
    seed = options.seed + ":check"
    rewired = dict(patch.rewires)
    extra = patch_logic(patch, cells, options.library_suffix)
    mask = (1 << options.bits) - 1
    source = random_source(seed, options.bits)
    base_values = base.simulate(source, mask, rewired, extra)
    new_values = new.simulate(source, mask)
    points = base.points()
    failures = {point for point in points
                if base.point_value(point, base_values, mask, rewired) != new.point_value(point, new_values, mask)}
    exact = 0
    sampled = []
    affected = affected_points(base, points, rewired, extra)
    for point in affected:
        local_mask, is_exact, local_base, local_new = local_values(
            base, new, point, rewired, extra, options.exhaustive, seed)
        if is_exact:
            exact += 1
        else:
            sampled.append(point)
        if base.point_value(point, local_base, local_mask, rewired) != new.point_value(point, local_new, local_mask):
            failures.add(point)
    split = [(first, other) for first, others in alternatives.items() for other in others
             if base_values.get(other) != base_values.get(first)]
    return sorted(failures), len(points), len(affected), exact, sampled, split


def corrupt(patch):
    """Breaks the patch on purpose: a gate gets another function, or a
    rewire is dropped."""
    swaps = {"OR2": "AND2", "AND2": "OR2", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "OR2"}
    for gate in patch.gates:
        if gate[1] in swaps:
            gate[1] = swaps[gate[1]]
            return f"{gate[0]} built as {gate[1]}{gate[4]}"
    key = next(iter(patch.rewires))
    del patch.rewires[key]
    return f"rewire of {key[0]}/{key[1]} dropped"


# Outputs

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./:\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise PatchError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def ordered_gates(patch):
    """Gates with each one after the gates that drive its inputs."""
    driven = {gate[3]: gate for gate in patch.gates}
    done = set()
    order = []

    def visit(gate):
        if gate[0] in done:
            return
        done.add(gate[0])
        for net in gate[2]:
            if net in driven:
                visit(driven[net])
        order.append(gate)

    for gate in patch.gates:
        visit(gate)
    return order


def write_tcl(path, patch, alternatives, suffix):
    with open(path, "w") as handle:
        handle.write("# Functional patch on spare cells, from scripts/eco_patch.py\n\n")
        handle.write(f"set eco_library_suffix {suffix}\n\n")
        handle.write("# name, spare type, output net, {input pin, net ...}; pins not named stay tied low\n")
        handle.write("set eco_gates {\n")
        for name, spare, nets, output, size in ordered_gates(patch):
            pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in zip(SPARE_PINS[spare], nets) if net is not None)
            handle.write(f"  {{{name} {spare}{size} {tcl_word(output)} {{{pairs}}}}}\n")
        handle.write("}\n\n")
        handle.write("# instance, pin, net\n")
        handle.write("set eco_rewires {\n")
        for (instance, pin), net in sorted(patch.rewires.items()):
            handle.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\n\n")
        handle.write("# base nets of equal value: the first is the one checked, any other may stand in\n")
        handle.write("set eco_alternatives {\n")
        for first, others in sorted(alternatives.items()):
            if others:
                words = " ".join(tcl_word(net) for net in [first] + others)
                handle.write(f"  {tcl_word(first)} {{{words}}}\n")
        handle.write("}\n")


def added_loads(patch, base, cells, suffix):
    """Pins and input capacitance that each base net gains and loses."""
    outputs = {gate[3] for gate in patch.gates}
    figures = collections.defaultdict(lambda: [0, 0, 0.0])
    for (instance, pin), net in patch.rewires.items():
        cell, pins = base.netlist.instances[instance]
        old = pins.get(pin)
        if old is not None:
            figures[old][1] += 1
        if net not in outputs:
            figures[net][0] += 1
            figures[net][2] += cells[cell].capacitance.get(pin, 0.0)
    for name, spare, nets, output, size in patch.gates:
        cell = cells.get(spare + size + suffix)
        for pin, net in zip(SPARE_PINS[spare], nets):
            if net is not None and net not in outputs:
                figures[net][0] += 1
                figures[net][2] += cell.capacitance.get(pin, 0.0) if cell else 0.0
    return {net: figure for net, figure in figures.items() if figure[0]}


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def write_summary(path, options, report):
    lines = [f"Functional patch of {options.base} towards {' '.join(options.new)}", ""]
    changed = report["changed"]
    lines.append(f"Changed registers: {len(changed)} "
                 f"({report['random_differing']} seen by {options.bits} random words, "
                 f"{report['suspects']} compare points whose cones hold an unmatched net compared one by one)")
    for group, count in sorted(collections.Counter(group_name(point[5:]) for point in changed).items()):
        lines.append(f"  {count:5d}  {group}")
    lines.append("")
    patch = report["patch"]
    types = collections.Counter(gate[1] + gate[4] for gate in patch.gates)
    lines.append(f"New gates: {len(patch.gates)}")
    for spare, count in sorted(types.items()):
        lines.append(f"  {count:5d}  {spare} (of {report['free'][spare]} free)")
    for substitution, count in sorted(report["stand_ins"].items()):
        lines.append(f"  stand-in: {count} {substitution}")
    lines.append("")
    base = report["base"]
    lines.append(f"Rewired pins: {len(patch.rewires)}")
    for (instance, pin), net in sorted(patch.rewires.items()):
        old = base.netlist.instances[instance][1].get(pin)
        lines.append(f"  {instance}/{pin}: {old} -> {net}")
    lines.append("")
    gained = report["gained"]
    lines.append(f"Base nets that gain loads: {len(gained)} (at most {options.max_added_loads} pins each, "
                 f"more go behind a spare buffer)")
    lines.append(f"  {'gained':>6} {'lost':>4} {'fF':>6}  net (driver)")
    for net, (more, fewer, capacitance) in sorted(gained.items(), key=lambda item: (-item[1][0], item[0])):
        driver = base.drivers.get(net)
        source = f"{driver[0]}/{driver[1]}" if driver else "port"
        lines.append(f"  {more:6d} {fewer:4d} {capacitance:6.2f}  {net} ({source})")
    for net, count in sorted(report["buffered"].items()):
        lines.append(f"  {count} new loads of {net} behind a spare buffer")
    lines.append("")
    alternatives = report["alternatives"]
    lines.append(f"Reused base nets: {len(alternatives)}")
    for first, others in sorted(alternatives.items()):
        driver = base.drivers.get(first)
        source = f"{driver[0]}/{driver[1]}" if driver else "port"
        lines.append(f"  {first} (from {source})" + (f", equal to {', '.join(others)}" if others else ""))
    lines.append("")
    loads = report["loads"]
    lines.append("Gates")
    for name, spare, nets, output, size in patch.gates:
        inputs = ", ".join("tie" if net is None else net for net in nets)
        lines.append(f"  {name} {spare}{size} {output} <- {inputs} ({loads[output]} loads)")
    lines.append("")
    if report["corrupted"]:
        lines.append(f"Patch broken on purpose: {report['corrupted']}")
    failures = report["failures"]
    lines.append(f"Check: {report['points']} compare points over {options.bits} fresh random words, "
                 f"and the {report['affected']} that the patch reaches one by one "
                 f"({report['exact']} over every input combination, {len(report['sampled'])} on random words)")
    if failures:
        lines.append(f"Check FAILED at {len(failures)} compare points, e.g.")
        lines.extend(f"  {point}" for point in failures[:20])
    else:
        lines.append("Check passed: every compare point of the patched base equals the new netlist")
    for point in report["sampled"][:20]:
        lines.append(f"  on random words only: {point}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, gzipped or not")
    parser.add_argument("--base", required=True, help="flat netlist of the base layout")
    parser.add_argument("--new", required=True, nargs="+", help="netlist of the new RTL, flat or hierarchical")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1",
                        help="input held in functional mode")
    parser.add_argument("--inserted-port", action="append", default=[], metavar="PATTERN",
                        help="output added or rewired after synthesis (scan), not compared")
    parser.add_argument("--spare-pattern", default="spare_*", help="spare cells and their ties")
    parser.add_argument("--library-suffix", default="_ASAP7_75t_R")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--depth", type=int, default=4, help="levels of base logic searched for a pin to rewire")
    parser.add_argument("--max-added-loads", type=int, default=4,
                        help="pins that a base net may gain; more go behind a spare buffer")
    parser.add_argument("--bits", type=int, default=65536, help="random words' width")
    parser.add_argument("--exhaustive", type=int, default=20,
                        help="cones with at most this many inputs are compared over every combination")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--corrupt", action="store_true", help="break the patch before its check, which must then fail")
    parser.add_argument("--verify", action="store_true",
                        help="only compare: the base (a patched layout's netlist) must equal the new netlist")
    parser.add_argument("--tcl", help="patch for the layout script")
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    holds = {}
    for hold in options.hold:
        port, _, value = hold.partition("=")
        holds[port] = int(value)

    def pattern(text):
        return re.compile(re.escape(text).replace(r"\*", ".*") + "$")

    cells = read_liberty(options.liberty)
    spare = pattern(options.spare_pattern)
    base = Design(flatten(read_verilog([options.base]), options.top, cells), cells, holds, spare)
    new = Design(flatten(read_verilog(options.new), options.top, cells), cells, holds, None)
    inserted = [pattern(text) for text in options.inserted_port]
    for design in (base, new):
        design.netlist.outputs = [(port, net) for port, net in design.netlist.outputs
                                  if not any(expression.match(port) for expression in inserted)]

    planner = Planner(base, new, options)
    changed, random_differing, suspects = planner.compare()
    if options.verify:
        lines = [f"Comparison of {options.base} with {' '.join(options.new)}",
                 f"{len(base.points())} compare points, {random_differing} differing on {options.bits} random words; "
                 f"{suspects} whose cones hold an unmatched net compared one by one "
                 f"({planner.exact_points} over every input combination, {len(planner.random_points)} on random words)",
                 f"Differing: {len(changed)}"]
        lines.extend(f"  {point}" for point in changed)
        with open(options.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("eco_patch: " + lines[1])
        if changed:
            print(f"eco_patch: {len(changed)} compare points differ, e.g. {changed[:3]}", file=sys.stderr)
            return 1
        print("eco_patch: the netlists agree at every compare point")
        return 0
    if not options.tcl:
        parser.error("--tcl is needed to write a patch")
    if os.path.exists(options.tcl):
        os.remove(options.tcl)
    if not changed:
        raise PatchError("the netlists agree at every compare point: there is nothing to patch")
    planner.run(changed)
    patch = planner.patch

    free = free_spares(base, options.library_suffix)
    stand_ins = fit_to_spares(patch, free)
    loads = size_gates(patch, free)
    used = {net for gate in patch.gates for net in gate[2]} | set(patch.rewires.values())
    alternatives = {first: [net for net in nets if net != first][:7]
                    for first, nets in planner.reused.items() if first in used}
    corrupted = corrupt(patch) if options.corrupt else None

    failures, points, affected, exact, sampled, split = check_patch(planner, patch, cells, options, alternatives)
    for first, other in split:
        alternatives[first].remove(other)

    write_summary(options.summary, options, {
        "changed": changed, "random_differing": random_differing, "suspects": suspects,
        "patch": patch, "free": free, "stand_ins": stand_ins, "base": base, "alternatives": alternatives,
        "loads": loads, "gained": added_loads(patch, base, cells, options.library_suffix),
        "buffered": planner.buffered, "corrupted": corrupted, "failures": failures, "points": points,
        "affected": affected, "exact": exact, "sampled": sampled})
    types = collections.Counter(gate[1] + gate[4] for gate in patch.gates)
    print(f"eco_patch: {len(changed)} changed registers, {len(patch.gates)} new gates "
          f"({', '.join(f'{count} {spare}' for spare, count in sorted(types.items()))}), "
          f"{len(patch.rewires)} rewired pins, {len(alternatives)} reused base nets")
    if corrupted:
        print(f"eco_patch: patch broken on purpose ({corrupted})")
    if failures:
        print(f"eco_patch: check FAILED at {len(failures)} compare points, e.g. {failures[:3]}; "
              f"no patch written", file=sys.stderr)
        return 1
    write_tcl(options.tcl, patch, alternatives, options.library_suffix)
    print(f"eco_patch: check passed at {points} compare points; {affected} reached by the patch, "
          f"{exact} of them over every input combination")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(2)
