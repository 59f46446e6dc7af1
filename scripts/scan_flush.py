#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_flush.py : scan chain trace and flush report of a netlist
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import itertools
import json
import os
import re
import sys
import time

MARGIN = 128
WINDOW = 64


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Boolean functions of the Liberty
# ---------------------------------------------------------------------------
# Values are 0, 1 or None (unknown); unknowns follow Kleene's rules.
def logic_not(a):
    return None if a is None else 1 - a


def logic_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def logic_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a is None or b is None:
        return None
    return 0


def logic_xor(a, b):
    if a is None or b is None:
        return None
    return a ^ b


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'*&+|^])")


class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise CheckError(f"cannot parse the function '{self.text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.at = 0
        self.tree = self.parse_or()
        if self.at != len(self.tokens):
            raise CheckError(f"cannot parse the function '{self.text}'")
        self.inputs = sorted(self.names(self.tree))
        del self.tokens

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in (")", "+", "|", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"cannot parse the function '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot parse the function '{self.text}'")
        return ("var", token)

    def names(self, node):
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values.get(node[1])
        if kind == "const":
            return node[1]
        if kind == "not":
            return logic_not(self.evaluate(values, node[1]))
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"and": logic_and, "or": logic_or, "xor": logic_xor}[kind](left, right)

    # The inputs that the function still follows with the given constants, and
    # whether it follows each one directly or inverted (None where that
    # depends on another free input).
    def sensitivity(self, constants):
        free = [name for name in self.inputs if name not in constants]
        found = {}
        for name in free:
            others = [other for other in free if other != name]
            senses = set()
            for values in itertools.product((0, 1), repeat=len(others)):
                setting = dict(constants)
                setting.update(zip(others, values))
                setting[name] = 0
                low = self.evaluate(setting)
                setting[name] = 1
                high = self.evaluate(setting)
                if low != high:
                    senses.add(1 if low == 1 else 0)
            if senses:
                found[name] = senses.pop() if len(senses) == 1 else None
        return found


# ---------------------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------------------
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
WANTED = {"direction", "function", "next_state", "clocked_on", "data_in", "enable",
          "clock_gating_integrated_cell", "clock_gate_clock_pin", "clock_gate_enable_pin",
          "clock_gate_test_pin", "clock_gate_out_pin", "state_function", "clear", "preset"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.latch = False
        self.gate = {}

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def signature(self):
        state = sorted((key, getattr(value, "text", value)) for key, value in (self.state or {}).items())
        return (sorted(self.pins.items()), sorted((pin, f.text) for pin, f in self.functions.items()),
                state, sorted(self.gate.items()))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                opened = GROUP_OPEN.match(line)
                if opened:
                    kind = opened.group(1)
                    name = opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "pin" and cell is not None and stack[-2] == "cell":
                        pin = name
                    elif kind in ("ff", "latch") and cell is not None:
                        names = [part.strip().strip('"') for part in opened.group(2).split(",")]
                        cell.state = {"kind": kind, "true": names[0], "inverse": names[1] if len(names) > 1 else None}
                        cell.latch = kind == "latch"
                    closing = line.count("}") - line.count("{") + 1
                elif "{" in line:
                    raise CheckError(f"{path}: cannot parse '{line.strip()}'")
                else:
                    closing = line.count("}") - line.count("{")
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) in WANTED and stack:
                        key = attribute.group(1)
                        value = attribute.group(2).strip().strip('"')
                        if stack[-1] == "pin" and cell is not None and pin is not None:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key == "function":
                                cell.functions[pin] = Function(value)
                            elif key.startswith("clock_gate_") and value == "true":
                                cell.gate[key] = pin
                        elif stack[-1] in ("ff", "latch") and cell is not None and cell.state is not None:
                            cell.state[key] = value
                        elif stack[-1] == "cell" and cell is not None and key == "clock_gating_integrated_cell":
                            cell.gate["kind"] = value
                for _ in range(max(closing, 0)):
                    if not stack:
                        raise CheckError(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
        if stack:
            raise CheckError(f"{path}: unbalanced braces at the end")
    for cell in cells.values():
        if cell.state:
            for key in ("next_state", "clocked_on", "data_in", "enable", "clear", "preset"):
                if key in cell.state:
                    cell.state[key] = Function(cell.state[key])
    return cells


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}:{line}: cannot parse '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = "\\" + value[1:]
        tokens.append((kind, value, line))
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot parse '{text[position:position + 20]}'")
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.at = 0

    def fail(self, what):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {what}")

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.at]
        if expected is not None and value != expected:
            self.fail(f"'{expected}' expected, '{value}' found")
        self.at += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.at] if self.at < len(self.tokens) else (None, None, 0)
        if kind not in ("name", "escaped"):
            self.fail(f"name expected, '{value}' found")
        self.at += 1
        return value

    def separator(self):
        if self.peek() == ",":
            self.take(",")
            if self.peek() == ")":
                self.fail("name expected, ')' found")
        elif self.peek() != ")":
            self.fail(f"',' or ')' expected, '{self.peek()}' found")

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"number expected, '{value}' found")
        return int(value)

    def modules(self):
        found = {}
        while self.at < len(self.tokens):
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                self.separator()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if kind != "wire":
                module.directions[name] = kind
            if span is not None:
                module.ranges[name] = span
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters of {cell} are not read")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            self.separator()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    # A list of bit names, most significant first; constants are <0>, <1>, <x>.
    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.tokens[self.at][0] == "number" and self.tokens[self.at + 1][1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if self.tokens[self.at][0] == "number":
            return self.constant(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return bus_bits(module, name)

    def constant(self, text):
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text) or re.match(r"()()(\d+)$", text)
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower() or "d"
        digits = match.group(3).replace("_", "").lower()
        per = {"b": 1, "o": 3, "h": 4}.get(base)
        if per is None:
            value = int(digits)
            bits = [str((value >> i) & 1) for i in range(width)][::-1]
        else:
            bits = []
            for digit in digits:
                if digit in "xz?":
                    bits.extend(["x"] * per)
                else:
                    bits.extend(format(int(digit, 16), f"0{per}b"))
            bits = (["0"] * max(0, width - len(bits)) + bits)[-width:]
        return [f"<{bit}>" for bit in bits]


def bus_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# ---------------------------------------------------------------------------
# Flat netlist
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, modules, top, cells):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.net_ids = {}
        self.net_names = []
        self.instances = []
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for constant in ("<0>", "<1>", "<x>"):
            self.net(constant)
        for port in self.top.ports:
            if port not in self.top.directions:
                raise CheckError(f"port {port} of {top} has no direction")
            for bit in bus_bits(self.top, port):
                net = self.net(bit)
                self.ports[bit] = (self.top.directions[port], net)
                if self.top.directions[port] == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        self.flatten(self.top, "", {})

    def net(self, name):
        found = self.net_ids.get(name)
        if found is None:
            found = len(self.net_names)
            self.net_ids[name] = found
            self.net_names.append(name)
        return found

    def drive(self, net, source):
        if net in self.driver:
            raise CheckError(f"net {self.net_names[net]} has two drivers")
        self.driver[net] = source

    def flatten(self, module, prefix, binding):
        def resolve(bit):
            if bit.startswith("<"):
                return self.net(bit)
            if bit in binding:
                return binding[bit]
            return self.net(prefix + bit)

        for cell_name, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if cell_name in self.modules:
                child = self.modules[cell_name]
                inner = {}
                for port, bits in connections.items():
                    if port not in child.directions:
                        raise CheckError(f"{path}: {cell_name} has no port {port}")
                    port_bits = bus_bits(child, port)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f"{path}: port {port} takes {len(port_bits)} bits, {len(bits)} given")
                    for port_bit, bit in zip(port_bits, bits):
                        inner[port_bit] = resolve(bit)
                self.flatten(child, path + "/", inner)
                continue
            cell = self.cells.get(cell_name)
            if cell is None:
                if any(connections.values()):
                    raise CheckError(f"{path}: no Liberty cell or module {cell_name}")
                continue
            index = len(self.instances)
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin not in cell.pins:
                    raise CheckError(f"{path}: {cell_name} has no pin {pin}")
                if len(bits) != 1:
                    raise CheckError(f"{path}: pin {pin} takes one bit, {len(bits)} given")
                net = resolve(bits[0])
                pins[pin] = net
                if cell.pins[pin] == "output":
                    self.drive(net, (index, pin))
                elif cell.pins[pin] != "internal":
                    self.loads.setdefault(net, []).append((index, pin))
            self.instances.append((path, cell, pins))
        for left, right in module.assigns:
            index = len(self.instances)
            source = resolve(right)
            target = resolve(left)
            self.instances.append((f"{prefix}assign {left}", None, {"A": source, "Y": target}))
            self.drive(target, (index, "Y"))
            self.loads.setdefault(source, []).append((index, "A"))

    def name(self, net):
        return self.net_names[net]

    # Constants of the mode: the held ports, tie cells and constant bits, taken
    # forward through every combinational cell.
    def propagate(self, holds):
        value = {self.net("<0>"): 0, self.net("<1>"): 1}
        for port, level in holds.items():
            if port not in self.ports or self.ports[port][0] != "input":
                raise CheckError(f"held port {port} is not an input of {self.top.name}")
            value[self.ports[port][1]] = level
        pending = list(value)
        for index, (_, cell, pins) in enumerate(self.instances):
            if cell is not None and not cell.state and not cell.gate and not any(
                    cell.pins.get(pin) == "input" for pin in pins):
                pending.extend(self.evaluate(index, value))
        while pending:
            net = pending.pop()
            for index, _ in self.loads.get(net, []):
                if index != "port":
                    pending.extend(self.evaluate(index, value))
        return value

    def evaluate(self, index, value):
        _, cell, pins = self.instances[index]
        changed = []
        if cell is None:
            source = value.get(pins["A"])
            if source is not None and pins["Y"] not in value:
                value[pins["Y"]] = source
                changed.append(pins["Y"])
            return changed
        if cell.state or cell.gate:
            return changed
        inputs = {pin: value.get(net) for pin, net in pins.items() if cell.pins.get(pin) == "input"}
        for pin in cell.outputs():
            net = pins.get(pin)
            if net is None or net in value or pin not in cell.functions:
                continue
            result = cell.functions[pin].evaluate(inputs)
            if result is not None:
                value[net] = result
                changed.append(net)
        return changed


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
def held(value, pins, names):
    return {name: value[pins[name]] for name in names if name in pins and pins[name] in value}


# One step back from a net through the cell that drives it: the net it follows,
# whether the step inverts, and what the step is.
def step_back(design, value, net):
    source = design.driver.get(net)
    if source is None:
        return None, f"net {design.name(net)} has no driver"
    if source[0] == "port":
        return ("port", source[1]), None
    index, pin = source
    path, cell, pins = design.instances[index]
    if cell is None:
        return (pins["A"], 0, "buffer", path), None
    inputs = [name for name in cell.pins if cell.pins[name] == "input"]
    constants = held(value, pins, inputs)
    for name in inputs:
        if name not in pins:
            constants[name] = None
    if cell.state and not cell.latch:
        function = cell.functions.get(pin)
        if function is None or function.inputs not in ([cell.state["true"]], [cell.state.get("inverse")]):
            return None, f"{path} ({cell.name}) drives {pin} from more than its state"
        output_inverts = 1 if function.inputs[0] == cell.state.get("inverse") else 0
        output_inverts ^= 0 if function.sensitivity({})[function.inputs[0]] == 0 else 1
        follows = {name: sense for name, sense in cell.state["next_state"].sensitivity(
            {k: v for k, v in constants.items() if v is not None}).items()}
        if len(follows) != 1:
            return None, (f"{path} ({cell.name}) follows {', '.join(sorted(follows)) or 'nothing'} "
                          f"in shift mode")
        data, sense = follows.popitem()
        if sense is None:
            return None, f"{path} ({cell.name}) follows {data} with a polarity that changes"
        for key in ("clear", "preset"):
            if key in cell.state:
                level = cell.state[key].evaluate({k: v for k, v in constants.items() if v is not None})
                if level != 0:
                    return None, f"{path} ({cell.name}) has its {key} not held off in shift mode"
        return (pins.get(data), sense ^ output_inverts, "flop", path, index, data), None
    if cell.state or cell.gate:
        return None, f"{path} ({cell.name}) is a latch or clock gate on the data path"
    function = cell.functions.get(pin)
    if function is None:
        return None, f"{path} ({cell.name}) has no function for {pin}"
    follows = function.sensitivity({k: v for k, v in constants.items() if v is not None})
    unconnected = [name for name in follows if name not in pins]
    if unconnected:
        return None, f"{path} ({cell.name}) has {', '.join(unconnected)} open"
    if len(follows) != 1:
        return None, (f"{path} ({cell.name}) follows {', '.join(sorted(follows)) or 'nothing'} "
                      f"in shift mode")
    data, sense = follows.popitem()
    if sense is None:
        return None, f"{path} ({cell.name}) follows {data} with a polarity that changes"
    kind = "inverter" if sense else "buffer"
    if len(function.inputs) > 1:
        kind = "inverting gate" if sense else "gate"
    return (pins[data], sense, kind, path), None


def trace_clock(design, value, index, cache):
    path, cell, pins = design.instances[index]
    clocked = cell.state["clocked_on"]
    follows = clocked.sensitivity({})
    if len(follows) != 1:
        return None, f"{path} ({cell.name}) is clocked on '{clocked.text}'"
    pin, sense = follows.popitem()
    net = pins.get(pin)
    if net is None:
        return None, f"{path} has no clock on {pin}"
    if net in cache:
        root, edge, reason = cache[net]
        return (root, edge ^ sense) if root else None, reason
    start = net
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            cache[start] = (None, 0, f"clock of {path} runs in a loop")
            return None, cache[start][2]
        seen.add(net)
        if net in value:
            cache[start] = (None, 0, f"clock of {path} is held at {value[net]} in shift mode")
            return None, cache[start][2]
        source = design.driver.get(net)
        if source is None:
            cache[start] = (None, 0, f"clock of {path} has no driver")
            return None, cache[start][2]
        if source[0] == "port":
            cache[start] = (source[1], inverted, None)
            return (source[1], inverted ^ sense), None
        gate_index, out_pin = source
        gate_path, gate, gate_pins = design.instances[gate_index]
        if gate is not None and gate.gate.get("kind"):
            enables = [gate.gate.get("clock_gate_enable_pin"), gate.gate.get("clock_gate_test_pin")]
            if not any(name and value.get(gate_pins.get(name)) == 1 for name in enables):
                cache[start] = (None, 0, f"clock gate {gate_path} is not held open in shift mode")
                return None, cache[start][2]
            net = gate_pins.get(gate.gate.get("clock_gate_clock_pin"))
            continue
        found, reason = step_back(design, value, net)
        if found is None or found[0] == "port" or found[2] == "flop":
            cache[start] = (None, 0, reason or f"clock of {path} passes {gate_path}")
            return None, cache[start][2]
        net, step, _, _ = found[:4]
        inverted ^= step


# A spare flop stays out of the chains: one whose name matches a spare pattern and
# whose clock pins are all held in the mode, so that it can never shift.
def is_spare(design, value, index, patterns):
    path, cell, pins = design.instances[index]
    leaf = path.rsplit("/", 1)[-1].lstrip("\\")
    if not any(fnmatch.fnmatchcase(leaf, pattern) for pattern in patterns):
        return False
    clock = cell.state.get("clocked_on")
    names = re.findall(r"[A-Za-z_]\w*", getattr(clock, "text", clock or ""))
    return bool(names) and all(name in pins and pins[name] in value for name in names)


def trace_chains(design, value, chains, clocks, spare_patterns=()):
    cache = {}
    on_chain = {}
    results = []
    for chain in range(chains):
        port = f"scan_out[{chain}]"
        record = {"chain": chain, "source": None, "length": 0, "inverted": 0, "stage_inverted": 0,
                  "inverters": 0, "buffers": 0, "gates": 0, "clocks": [], "first": None, "last": None,
                  "faults": []}
        results.append(record)
        if port not in design.ports or design.ports[port][0] != "output":
            record["faults"].append(f"{port} is not an output of {design.top.name}")
            continue
        net = design.ports[port][1]
        flops = []
        seen = set()
        while True:
            if net in seen:
                record["faults"].append(f"the chain runs in a loop at {design.name(net)}")
                break
            seen.add(net)
            if net in value:
                record["faults"].append(f"net {design.name(net)} is held at {value[net]} in shift mode")
                break
            found, reason = step_back(design, value, net)
            if found is None:
                record["faults"].append(reason)
                break
            if found[0] == "port":
                record["source"] = found[1]
                break
            net, step, kind = found[0], found[1], found[2]
            record["inverted"] ^= step
            if kind == "flop":
                flops.append(found[3])
                record["stage_inverted"] ^= step
                on_chain.setdefault(found[4], []).append(chain)
                clock, reason = trace_clock(design, value, found[4], cache)
                if clock is None:
                    if reason not in record["faults"]:
                        record["faults"].append(reason)
                elif clock not in record["clocks"]:
                    record["clocks"].append(clock)
                if net is None:
                    record["faults"].append(f"{found[3]} has {found[5]} open")
                    break
            elif kind == "inverter":
                record["inverters"] += 1
            elif kind == "buffer":
                record["buffers"] += 1
            else:
                record["gates"] += 1
        flops.reverse()
        record["flops"] = flops
        record["length"] = len(flops)
        homes = {flop.split("/")[0] if "/" in flop else design.top.name for flop in flops}
        record["home"] = homes.pop() if len(homes) == 1 else ("mixed" if homes else "-")
        record["first"] = flops[0] if flops else None
        record["last"] = flops[-1] if flops else None
        expected = f"scan_in[{chain}]"
        if record["source"] is not None and record["source"] != expected:
            record["faults"].append(f"the chain starts at {record['source']}, not at {expected}")
        if not flops and not record["faults"]:
            record["faults"].append("the chain holds no flop")
        if record["source"] is not None and record["inverted"] != record["stage_inverted"]:
            record["faults"].append(
                f"polarity wrong: the path is {polarity(record['inverted'])} with "
                f"{count(record['inverters'], 'inverter')} and {count(record['gates'], 'gate')}, "
                f"its {len(flops)} flops alone give {polarity(record['stage_inverted'])}")
        for root, edge in record["clocks"]:
            if root not in clocks:
                record["faults"].append(f"clocked from {root}, which the bench does not drive")
            if edge:
                record["faults"].append(f"a stage shifts on the falling edge of {root}")
        if len(record["clocks"]) > 1:
            record["faults"].append("the stages shift on more than one clock")
        record["clocks"] = [f"{root}{' falling' if edge else ''}" for root, edge in record["clocks"]]

    flops = [index for index, (_, cell, _) in enumerate(design.instances)
             if cell is not None and cell.state and not cell.latch]
    spares = {index for index in flops
              if index not in on_chain and is_spare(design, value, index, spare_patterns)}
    missing = [design.instances[index][0] for index in flops if index not in on_chain and index not in spares]
    shared = [design.instances[index][0] for index, found in on_chain.items() if len(found) > 1]
    coverage = {"flops": len(flops) - len(spares), "spares": len(spares), "missing": len(missing),
                "shared": len(shared),
                "missing_examples": missing[:5], "shared_examples": shared[:5]}
    return results, coverage


def polarity(inverted):
    return "inverted" if inverted else "true"


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


# ---------------------------------------------------------------------------
# Bench setup
# ---------------------------------------------------------------------------
def write_setup(design, results, holds, clocks, path):
    chains = len(results)
    lengths = [record["length"] for record in results]
    cycles = max(lengths + [0]) + MARGIN
    bus = f"logic [{chains - 1}:0]"
    lines = [
        "// ---------------------------------------------------------------------------",
        "// scan_flush_setup.sv : chains traced by scripts/scan_flush.py (generated)",
        "// ---------------------------------------------------------------------------",
        "",
        "package scan_flush_setup_pkg;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int MARGIN = {MARGIN};",
        "",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(v) for v in lengths) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(r["inverted"]) for r in results) + "};",
        "",
        "endpackage",
        "",
        "module scan_flush_dut (",
        f"  input  {'logic'.ljust(len(bus))} shift_clock,",
        f"  input  {bus} scan_in,",
        f"  output {bus} scan_out",
        ");",
        "",
    ]
    top = design.top
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        width = len(bus_bits(top, port))
        if port in ("scan_in", "scan_out"):
            if width != chains:
                raise CheckError(f"{port} of {top.name} has {width} bits for {chains} chains")
            connections.append((port, port))
        elif port in clocks:
            connections.append((port, "shift_clock"))
        elif port in holds:
            connections.append((port, f"1'b{holds[port]}"))
        elif direction == "input":
            connections.append((port, f"{width}'d0"))
        else:
            connections.append((port, ""))
    for name in list(clocks) + list(holds):
        if name not in top.ports:
            raise CheckError(f"{top.name} has no port {name}")
    width = max(len(port) for port, _ in connections)
    lines.append(f"  {top.name} u_dut (")
    for number, (port, signal) in enumerate(connections):
        end = "," if number < len(connections) - 1 else ""
        lines.append(f"    .{port.ljust(width)} ({signal}){end}")
    lines += ["  );", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


# The kit's models hold one threshold flavour; the others have the same
# function, which the Liberty shows, so the simulation takes that model.
def write_sim_netlists(paths, cells, model_flavour, folder):
    written = []
    pattern = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(\w+)(\s)", re.MULTILINE)
    mapped = set()

    def rename(match):
        kind, flavour = match.group(2), match.group(3)
        if flavour == model_flavour:
            return match.group(0)
        name = f"{kind}_ASAP7_75t_{flavour}"
        twin = f"{kind}_ASAP7_75t_{model_flavour}"
        if name in cells and twin in cells and name not in mapped:
            if cells[name].signature() != cells[twin].signature():
                raise CheckError(f"{name} and {twin} differ in the Liberty")
            mapped.add(name)
        return f"{match.group(1)}{twin}{match.group(4)}"

    for number, path in enumerate(paths):
        with open(path) as handle:
            text = handle.read()
        target = os.path.join(folder, f"netlist_{number}_{os.path.basename(path)}")
        with open(target, "w") as handle:
            handle.write(pattern.sub(rename, text))
        written.append(target)
    return written


def command_trace(arguments):
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    holds = {}
    for item in arguments.hold:
        port, _, level = item.partition("=")
        if level not in ("0", "1"):
            raise CheckError(f"hold '{item}' is not PORT=0 or PORT=1")
        holds[port] = int(level)
    cells = read_liberty(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    design = Design(modules, arguments.top, cells)
    value = design.propagate(holds)
    results, coverage = trace_chains(design, value, arguments.chains, arguments.clock, arguments.spare)

    setup = os.path.join(arguments.out, "scan_flush_setup.sv")
    cycles = write_setup(design, results, holds, arguments.clock, setup)
    netlists = write_sim_netlists(arguments.netlist, cells, arguments.model_flavour, arguments.out)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in arguments.models + netlists + [setup, arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for record in results:
            for position, flop in enumerate(record.pop("flops"), 1):
                handle.write(f"{record['chain']} {position} {flop}\n")

    summary = {"top": arguments.top, "netlists": arguments.netlist, "holds": holds,
               "clocks": arguments.clock, "cycles": cycles, "chains": results,
               "coverage": coverage, "cells": len(design.instances),
               "seconds": round(time.time() - started, 1)}
    with open(os.path.join(arguments.out, "trace.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    faults = sum(1 for record in results if record["faults"])
    print(f"scan_flush: traced {len(results)} chains of {arguments.top} in {summary['seconds']} s, "
          f"{faults} with faults, {cycles} shift clocks to simulate")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
BENCH_LINE = re.compile(r"scan_flush: chain (\d+) length (\d+) invert (\d) first_known (-?\d+) "
                        r"compared (\d+) mismatches (\d+) (PASS|FAIL)")


def read_record(path, chains):
    inputs = []
    outputs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or int(fields[0]) != number or len(fields[1]) != chains \
                    or len(fields[2]) != chains:
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1].lower())
    return inputs, outputs


# What scan_out of one chain showed: the scan input, shift clocks and polarity
# whose pattern the last samples match.
def observe(inputs, outputs, chain):
    total = len(outputs)
    seen = "".join(sample[chain] for sample in outputs)
    known = next((k + 1 for k, bit in enumerate(seen) if bit in "01"), -1)
    window = seen[-WINDOW:]
    if any(bit not in "01" for bit in window):
        return {"text": "unknown at the end", "known": known}
    if len(set(window)) == 1:
        return {"text": f"held at {window[0]}", "known": known}
    chains = len(inputs[0])
    for source in range(chains):
        driven = "".join(sample[source] for sample in inputs)
        for inverted in (0, 1):
            pattern = driven if not inverted else driven.translate(str.maketrans("01", "10"))
            position = pattern.find(window)
            while position >= 0:
                delay = total - WINDOW + 1 - position
                if delay >= 1:
                    wrong = sum(1 for k in range(delay, total + 1)
                                if seen[k - 1] != pattern[k - delay])
                    return {"text": f"scan_in[{source}] after {delay}, {polarity(inverted)}",
                            "source": source, "delay": delay, "inverted": inverted,
                            "wrong": wrong, "known": known}
                position = pattern.find(window, position + 1)
    return {"text": "no pattern found", "known": known}


def command_report(arguments):
    with open(os.path.join(arguments.out, "trace.json")) as handle:
        trace = json.load(handle)
    results = trace["chains"]
    chains = len(results)
    failures = []

    status_path = os.path.join(arguments.out, "sim.status")
    sim_exit, sim_ms = None, None
    if os.path.exists(status_path):
        fields = open(status_path).read().split()
        if len(fields) == 2 and all(field.isdigit() for field in fields):
            sim_exit, sim_ms = int(fields[0]), int(fields[1])
    if sim_exit is None:
        failures.append(("simulation", "no exit status of the simulation"))
    elif sim_exit != 0:
        failures.append(("simulation", f"the simulation exited with {sim_exit}"))

    bench = {}
    log_path = os.path.join(arguments.out, "sim.log")
    if os.path.exists(log_path):
        for line in open(log_path, errors="replace"):
            match = BENCH_LINE.search(line)
            if match:
                bench[int(match.group(1))] = match.groups()
    inputs, outputs = [], []
    record_path = os.path.join(arguments.out, "record.txt")
    try:
        inputs, outputs = read_record(record_path, chains)
    except (OSError, CheckError) as error:
        failures.append(("simulation", f"record not read: {error}"))
    if outputs and len(outputs) != trace["cycles"]:
        failures.append(("simulation", f"record holds {len(outputs)} of {trace['cycles']} shift clocks"))

    rows = []
    for record in results:
        chain = record["chain"]
        reasons = list(record["faults"])
        seen = observe(inputs, outputs, chain) if outputs else {"text": "not simulated", "known": -1}
        sim = "FAIL"
        line = bench.get(chain)
        if line is None:
            reasons.append("no result line from the bench")
        elif record["length"] == 0:
            reasons.append("the bench had no traced length to check")
        else:
            _, length, invert, known, compared, mismatches, verdict = line
            agrees = (seen.get("source") == chain and seen.get("delay") == record["length"]
                      and seen.get("inverted") == record["inverted"] and seen.get("wrong") == 0
                      and seen.get("known") == record["length"])
            if int(length) != record["length"] or int(invert) != record["inverted"]:
                reasons.append("the bench checked other figures than the trace")
            elif verdict == "PASS" and agrees:
                sim = "PASS"
            elif verdict == "PASS":
                reasons.append(f"the bench passed but the record shows {seen['text']}")
            else:
                reasons.append(f"simulation: first known after {known} clocks, {mismatches} of "
                               f"{compared} bits wrong, scan_out shows {seen['text']}")
        result = "PASS" if sim == "PASS" and not reasons else "FAIL"
        rows.append((chain, record, seen, "FAIL" if record["faults"] else "PASS", sim, result))
        for reason in reasons:
            failures.append((f"chain {chain}", reason))

    coverage = trace["coverage"]
    if coverage["missing"]:
        failures.append(("flops", f"{coverage['missing']} of {coverage['flops']} flops are on no chain, "
                                  f"such as {', '.join(coverage['missing_examples'])}"))
    if coverage["shared"]:
        failures.append(("flops", f"{coverage['shared']} flops are on two chains, "
                                  f"such as {', '.join(coverage['shared_examples'])}"))

    held = ", ".join(f"{port} = {level}" for port, level in trace["holds"].items()) or "nothing"
    lines = [
        f"scan flush of {trace['top']}",
        f"netlists: {' '.join(trace['netlists'])}",
        f"shift mode: {held} held, {' and '.join(trace['clocks'])} at a period of 10 ns",
        f"cells: {trace['cells']}, scan flops: {coverage['flops']}, on no chain: {coverage['missing']}, "
        f"on two chains: {coverage['shared']}, spare flops with a held clock: {coverage.get('spares', 0)}",
        f"shift clocks simulated: {trace['cycles']}, trace {trace['seconds']} s, simulation "
        f"{'%.1f s' % (sim_ms / 1000.0) if sim_ms is not None else 'not run'}",
        "",
        f"{'chain':>5}  {'flops in':<11}  {'length':>6}  {'polarity':<8}  {'stages':<8}  {'inv':>3}  {'buf':>4}  "
        f"{'gate':>4}  {'clock':<6}  {'observed':<32}  {'trace':<5}  {'sim':<4}  result",
    ]
    for chain, record, seen, trace_verdict, sim, result in rows:
        lines.append(
            f"{chain:>5}  {record['home']:<11}  {record['length']:>6}  {polarity(record['inverted']):<8}  "
            f"{polarity(record['stage_inverted']):<8}  {record['inverters']:>3}  {record['buffers']:>4}  "
            f"{record['gates']:>4}  {','.join(record['clocks']) or '-':<6}  {seen['text']:<32}  "
            f"{trace_verdict:<5}  {sim:<4}  {result}")
    lines.append("")
    for item, reason in failures:
        lines.append(f"FAIL {item} : {reason}")
    passed = sum(1 for row in rows if row[5] == "PASS")
    verdict = "PASS" if not failures else "FAIL"
    lines.append(f"scan flush: {chains} chains, {passed} passed, {chains - passed} failed: {verdict}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "report.rpt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="scan_flush.py")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--liberty", nargs="+", required=True)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--model-flavour", default="R")
    trace.add_argument("--bench", required=True)
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--clock", nargs="+", required=True)
    trace.add_argument("--hold", nargs="*", default=[])
    trace.add_argument("--spare", action="append", default=[], help="name pattern of spare flops")
    trace.add_argument("--out", required=True)

    report = commands.add_parser("report")
    report.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            for path in arguments.netlist + arguments.liberty + arguments.models + [arguments.bench]:
                if not os.path.isfile(path):
                    raise CheckError(f"no file {path}")
            command_trace(arguments)
            return 0
        return command_report(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"scan_flush: FAIL: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
