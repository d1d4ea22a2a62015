#!/usr/bin/env python3
"""Functional patch of a metal-only ECO: the logic that a changed netlist adds to a routed
base, mapped onto the base's spare cells, as connect actions for the layout stage."""

import argparse
import gzip
import hashlib
import itertools
import math
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

SPARE_TYPES = ["INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "XOR2x1", "XNOR2x1",
               "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1", "AO22x1", "SDFHx1"]
SPARE_SUFFIX = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\d+)$")
SEGMENT = 1024
# one-probabilities of the pattern segments: uniform words find most differences, and the
# skewed ones make wide equalities and rare enables true often enough to be seen
SEGMENT_BIAS = [(1, 1), (1, 1), (1, 2), (-1, 2), (1, 4), (-1, 4), (1, 6), (-1, 6)]
TRUSTED_ONES = 8


class Failure(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.ff = None
        self.icg = {}
        self.gating = False
        self.statetable = False
        self.compiled = None

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    def pin_direction(self, pin):
        return self.direction.get(pin.split("[")[0])


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')


def parse_cell_block(name, text):
    cell = Cell(name)
    stack = [("cell", name)]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "ff":
                names = [part.strip() for part in match.group(2).split(",")]
                cell.ff = {"vars": names}
            elif match.group(1) == "statetable":
                cell.statetable = True
            continue
        if match.group(3):
            stack.pop()
            if not stack:
                break
            continue
        key, value = match.group(4), match.group(5).strip().strip('"')
        kind, group = stack[-1]
        if kind in ("pin", "bus"):
            if key == "direction":
                cell.direction[group] = value
            elif key in ("function", "state_function"):
                cell.functions[group] = value
            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                cell.icg[key[len("clock_gate_"):-len("_pin")]] = group
        elif kind == "ff" and key in ("next_state", "clocked_on"):
            cell.ff[key] = value
        elif kind == "cell" and key == "clock_gating_integrated_cell":
            cell.gating = True
    return cell


def read_liberty(paths, wanted):
    cells = {}
    start = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    brace = re.compile(r"[{}]")
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in start.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            for mark in brace.finditer(text, match.end() - 1):
                depth += 1 if mark.group() == "{" else -1
                if depth == 0:
                    break
            cells[name] = parse_cell_block(name, text[match.end():mark.end()])
    return cells


# boolean expressions of Liberty, as nested tuples

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Failure(f"unparsed function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise Failure(f"unparsed function {text}")
    return tree


def python_expression(node):
    kind = node[0]
    if kind == "var":
        return "v_" + node[1]
    if kind == "const":
        return "M" if node[1] else "(M ^ M)"
    if kind == "not":
        return f"(~{python_expression(node[1])} & M)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(node[1])} {operator} {python_expression(node[2])})"


def verilog_expression(node, pins):
    kind = node[0]
    if kind == "var":
        return pins[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_expression(node[1], pins)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1], pins)} {operator} {verilog_expression(node[2], pins)})"


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def compile_cell(cell):
    """Output functions of a combinational or register cell over input pins and state."""
    if cell.compiled is not None:
        return cell.compiled
    outputs = []
    for pin in cell.outputs:
        if pin in cell.functions and not cell.gating:
            tree = parse_function(cell.functions[pin])
            names = sorted(variables(tree))
            code = f"lambda M, {', '.join('v_' + n for n in names)}: {python_expression(tree)}" if names \
                else f"lambda M: {python_expression(tree)}"
            outputs.append((pin, names, eval(code)))
    cell.compiled = outputs
    return outputs


def kind_of(cell):
    if cell.gating:
        return "icg"
    if cell.ff:
        return "ff"
    if cell.statetable:
        raise Failure(f"{cell.name}: a latch or state table other than a clock gate is not handled")
    if cell.outputs and all(pin in cell.functions for pin in cell.outputs):
        return "comb"
    return "macro"


def single_input_function(cell):
    if "single" not in cell.__dict__:
        cell.single = None
        if kind_of(cell) == "comb" and len(cell.outputs) == 1 and len(cell.inputs) == 1:
            cell.single = parse_function(cell.functions[cell.outputs[0]])
    return cell.single


def identity_input(cell):
    """The input that a buffer passes on, else None."""
    tree = single_input_function(cell)
    return tree[1] if tree is not None and tree[0] == "var" else None


def inverter_input(cell):
    tree = single_input_function(cell)
    return tree[1][1] if tree is not None and tree[0] == "not" and tree[1][0] == "var" else None


def next_state_function(cell):
    """Next state of a register cell as a function of its pins, and whether it stores the complement of D."""
    if "next" not in cell.__dict__:
        tree = parse_function(cell.ff["next_state"])
        names = sorted(variables(tree))
        function = eval(f"lambda M, {', '.join('v_' + n for n in names)}: {python_expression(tree)}")
        pins = {n: 1 if n == "D" else 0 for n in names}
        cell.next = (names, function, function(1, *pins.values()) == 0)
    return cell.next


# verilog netlists

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        elif not symbol.isspace():
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(number):
    if "'" not in number:
        return [str(int(number) & 1)]
    size, rest = number.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits.zfill(width)[-width:]
    else:
        value = int(digits, 16 if base == "h" else 10)
        bits = format(value, f"0{width}b")[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    def __init__(self, name, cell, conns):
        self.name = name
        self.cell = cell
        self.conns = conns


class Netlist:
    def __init__(self):
        self.top = None
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.wires = []
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        way, span = self.ports[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_verilog(path):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    with open(path) as file:
        tokens = verilog_tokens(file.read())
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected and token[1] != expected:
            raise Failure(f"{path}: expected '{expected}', found '{token[1]}' (token {position})")
        return token

    def peek():
        return tokens[position][1]

    def span():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def expression():
        token = take()
        if token[1] == "{" and token[0] == "sym":
            bits = expression()
            while peek() == ",":
                take()
                bits += expression()
            take("}")
            return bits
        if token[0] == "num":
            return constant_bits(token[1])
        name = token[1]
        if peek() == "[" and tokens[position][0] == "sym":
            take("[")
            high = int(take()[1])
            if peek() == ":":
                take()
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        word = take()[1]
        if word == "module":
            netlist.top = take()[1]
            if peek() == "(":
                take()
                while peek() != ")":
                    token = take()
                    if token[0] == "id" and token[1] not in ("input", "output", "inout", "wire"):
                        netlist.port_order.append(token[1])
                take(")")
            take(";")
        elif word in ("input", "output", "inout", "wire"):
            if peek() == "wire":
                take()
            width = span() if peek() == "[" else None
            names = [take()[1]]
            while peek() == ",":
                take()
                names.append(take()[1])
            take(";")
            for name in names:
                if width:
                    netlist.vectors[name] = width
                if word == "wire":
                    if name not in netlist.ports:
                        netlist.wires.append(name)
                else:
                    netlist.ports[name] = (word, width)
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of unequal widths")
            netlist.assigns += list(zip(left, right))
        elif word == "endmodule":
            break
        else:
            cell = word
            if peek() == "#":
                raise Failure(f"{path}: parameters on instance of {cell} are not handled")
            name = take()[1]
            take("(")
            conns = {}
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = expression() if peek() != ")" else []
                take(")")
                if len(bits) == 1:
                    conns[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        conns[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if peek() == ",":
                    take()
            take(")")
            take(";")
            if name in netlist.instances:
                raise Failure(f"{path}: instance {name} twice")
            netlist.instances[name] = Instance(name, cell, conns)
    if netlist.top is None:
        raise Failure(f"{path}: no module")
    return netlist


SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def verilog_name(name, vectors=None):
    if SIMPLE_NAME.match(name):
        return name
    bit = re.match(r"([A-Za-z_][\w$]*)\[(\d+)\]$", name)
    if bit and vectors is not None and bit.group(1) in vectors:
        return name
    return "\\" + name + " "


def write_verilog(netlist, path, header):
    vectors = netlist.vectors
    lines = [f"// {header}", f"module {netlist.top} ({', '.join(verilog_name(p) for p in netlist.port_order)});"]
    for name in netlist.port_order:
        way, width = netlist.ports[name]
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {way} {range_text}{verilog_name(name)};")
    for name in netlist.wires:
        width = vectors.get(name)
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  wire {range_text}{verilog_name(name)};")
    for left, right in netlist.assigns:
        lines.append(f"  assign {verilog_name(left, vectors)} = {net_text(right, vectors)};")
    for instance in netlist.instances.values():
        groups = {}
        for pin, net in instance.conns.items():
            bus = re.match(r"(\w+)\[(\d+)\]$", pin)
            if bus:
                groups.setdefault(bus.group(1), {})[int(bus.group(2))] = net
            else:
                groups[pin] = net
        parts = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = [net_text(net[index], vectors) for index in sorted(net, reverse=True)]
                parts.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                parts.append(f".{pin}({net_text(net, vectors)})")
        lines.append(f"  {instance.cell} {verilog_name(instance.name)} ({', '.join(parts)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def net_text(net, vectors):
    if net in ("1'b0", "1'b1"):
        return net
    return verilog_name(net, vectors)


# one netlist with its cells and nets, evaluated on words of patterns or on AIG literals

def register_key(name):
    return name.split("$")[0]


class Design:
    def __init__(self, netlist, library, hold):
        self.netlist = netlist
        self.library = library
        self.hold = hold
        self.driver = {}
        self.loads = defaultdict(list)
        self.cells = {}
        for name, instance in netlist.instances.items():
            cell = library.get(instance.cell)
            if cell is None:
                if instance.conns:
                    raise Failure(f"{netlist.top}: no Liberty model of {instance.cell} ({name})")
                continue
            self.cells[name] = cell
            for pin, net in instance.conns.items():
                way = cell.pin_direction(pin)
                if way is None:
                    raise Failure(f"{name}: {instance.cell} has no pin {pin}")
                if way == "output":
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif way == "input":
                    self.loads[net].append((name, pin))
        self.inputs = set()
        self.outputs = []
        for port in netlist.port_order:
            way = netlist.ports[port][0]
            for bit in netlist.port_bits(port):
                if way == "input":
                    self.inputs.add(bit)
                    self.driver.setdefault(bit, (None, bit))
                else:
                    self.outputs.append(bit)
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
            self.loads[right].append((None, left))
        self.registers = {}
        self.gates = {}
        for name, cell in self.cells.items():
            kind = kind_of(cell)
            if kind == "ff" and not SPARE_NAME.match(name):
                key = register_key(name)
                if key in self.registers:
                    raise Failure(f"two registers named {key}")
                self.registers[key] = name
            elif kind == "icg":
                self.gates[name] = cell
        self.order = self.levelize()
        self.clocks = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise Failure(f"assign loop at {net}")
        return net

    def levelize(self):
        """Combinational cells in evaluation order."""
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, cell in self.cells.items():
            if kind_of(cell) != "comb":
                continue
            instance = self.netlist.instances[name]
            count = 0
            for pin in cell.inputs:
                net = self.resolve(instance.conns.get(pin, "1'b0"))
                source = self.driver.get(net)
                if source and source[0] is not None and kind_of(self.cells[source[0]]) == "comb":
                    users[source[0]].append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
            raise Failure(f"{self.netlist.top}: combinational loop through {', '.join(stuck)}")
        return order

    def clock_path(self, instance_name, pin="CLK", strict=True):
        """Clock gates between a clock pin and its root, nearest first, and the root."""
        if (instance_name, pin) in self.clocks:
            return self.clocks[(instance_name, pin)]
        gates = []
        root = None
        net = self.resolve(self.netlist.instances[instance_name].conns.get(pin, ""))
        for _ in range(10000):
            source = self.driver.get(net)
            if source is None:
                break
            name, out = source
            if name is None:
                root = out
                break
            cell = self.cells[name]
            if cell.gating:
                gates.append(name)
                net = self.resolve(self.netlist.instances[name].conns[cell.icg["clock"]])
                continue
            through = identity_input(cell) or inverter_input(cell)
            if through is None:
                if strict:
                    raise Failure(f"clock of {instance_name} passes {cell.name} ({name})")
                break
            net = self.resolve(self.netlist.instances[name].conns[through])
        if strict:
            self.clocks[(instance_name, pin)] = (gates, root)
        return gates, root

    def evaluate(self, cut, true, false):
        """Every net's value: words of patterns, or literals of an AIG."""
        value = {"1'b0": false, "1'b1": true}
        for bit in self.inputs:
            port = bit.split("[")[0]
            if bit in self.hold or port in self.hold:
                value[bit] = true if self.hold.get(bit, self.hold.get(port)) else false
            else:
                value[bit] = cut("port:" + bit)
        state = {key: cut("reg:" + key) for key in self.registers}
        for name, cell in self.cells.items():
            kind = kind_of(cell)
            instance = self.netlist.instances[name]
            if kind == "ff":
                key = register_key(name)
                stored = state[key] if key in state else cut("spare:" + name)
                first = ~stored & true if next_state_function(cell)[2] else stored
                states = {cell.ff["vars"][0]: first, cell.ff["vars"][1]: ~first & true}
                for pin, names, function in compile_cell(cell):
                    if pin in instance.conns:
                        value[instance.conns[pin]] = function(true, *[states[n] for n in names])
            elif kind == "icg":
                for pin in cell.outputs:
                    if pin in instance.conns:
                        value[instance.conns[pin]] = false
            elif kind == "macro":
                for pin, net in instance.conns.items():
                    if cell.pin_direction(pin) == "output":
                        value[net] = cut(f"macro:{name}/{pin}")
        for name in self.order:
            instance = self.netlist.instances[name]
            for pin, names, function in compile_cell(self.cells[name]):
                if pin in instance.conns:
                    value[instance.conns[pin]] = function(
                        true, *[value.get(self.resolve(instance.conns.get(n, "1'b0")), false) for n in names])
        for left in self.alias:
            value[left] = value.get(self.resolve(left), false)
        return {"value": value, "state": state, "true": true, "false": false}

    def simulate(self, salt):
        width = SEGMENT * len(SEGMENT_BIAS)
        self.mask = (1 << width) - 1
        self.words = self.evaluate(lambda name: random_word(name, salt), self.mask, 0)
        self.value = self.words["value"]
        self.state = self.words["state"]
        return self.value

    def net_value(self, net, space=None):
        space = space or self.words
        return space["value"].get(self.resolve(net), space["false"])

    def next_state(self, name, space=None):
        """Next value of a register in the polarity of D under the hold settings, its enable and its gates."""
        space = space or self.words
        cell = self.cells[name]
        instance = self.netlist.instances[name]
        names, function, inverted = next_state_function(cell)
        true = space["true"]
        result = function(true, *[self.net_value(instance.conns.get(n, "1'b0"), space) for n in names])
        if inverted:
            result = ~result & true
        gates, root = self.clock_path(name)
        enable = true
        for gate in gates:
            enable = enable & self.gate_enable(gate, space)
        return result, enable, gates

    def gate_enable(self, gate, space=None):
        cell = self.cells[gate]
        conns = self.netlist.instances[gate].conns
        enable = self.net_value(conns[cell.icg["enable"]], space)
        if "test" in cell.icg:
            enable = enable | self.net_value(conns[cell.icg["test"]], space)
        return enable


def random_word(name, salt):
    generator = random.Random(f"{salt}:{name}")
    word = 0
    for index, (polarity, depth) in enumerate(SEGMENT_BIAS):
        bits = generator.getrandbits(SEGMENT)
        for _ in range(depth - 1):
            bits &= generator.getrandbits(SEGMENT)
        if polarity < 0:
            bits = ~bits & ((1 << SEGMENT) - 1)
        word |= bits << (index * SEGMENT)
    return word


def trusted(word, mask):
    ones = bin(word).count("1")
    return TRUSTED_ONES <= ones <= mask.bit_length() - TRUSTED_ONES


# and-inverter graphs, and their proof by SAT sweeping

class Aig:
    def __init__(self):
        self.ands = []
        self.inputs = {}
        self.table = {}
        self.kinds = [None]
        self.outputs = []

    def input(self, name):
        if name not in self.inputs:
            self.kinds.append(("input", name))
            self.inputs[name] = len(self.kinds) - 1
        return Literal(self, 2 * self.inputs[name])

    def conjoin(self, first, second):
        if first == 0 or second == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        if second == 1:
            return first
        key = (min(first, second), max(first, second))
        if key not in self.table:
            self.kinds.append(("and", key))
            self.table[key] = 2 * (len(self.kinds) - 1)
        return self.table[key]

    def prove_zero(self, literals, abc, work):
        """Which literals ABC's SAT sweeping proves constant false."""
        if not literals:
            return []
        numbering = {0: 0}
        order = [v for v in range(1, len(self.kinds)) if self.kinds[v][0] == "input"]
        order += [v for v in range(1, len(self.kinds)) if self.kinds[v][0] == "and"]
        for position, variable in enumerate(order, 1):
            numbering[variable] = position

        def renamed(literal):
            return 2 * numbering[literal >> 1] + (literal & 1)

        inputs = sum(1 for v in order if self.kinds[v][0] == "input")
        ands = len(order) - inputs
        lines = [f"aig {len(order)} {inputs} 0 {len(literals)} {ands}\n".encode()]
        lines += [f"{renamed(l)}\n".encode() for l in literals]
        body = bytearray()
        for variable in order[inputs:]:
            first, second = self.kinds[variable][1]
            left, right = renamed(second), renamed(first)
            if left < right:
                left, right = right, left
            lhs = 2 * numbering[variable]
            for delta in (lhs - left, left - right):
                while delta & ~0x7F:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
        os.makedirs(work, exist_ok=True)
        source = os.path.join(work, "miter.aig")
        result = os.path.join(work, "swept.aig")
        with open(source, "wb") as file:
            file.write(b"".join(lines) + bytes(body))
        if os.path.exists(result):
            os.unlink(result)
        command = [abc, "-c", f"&r {source}; &fraig; &w {result}"]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(result):
            raise Failure(f"SAT sweeping failed: {' '.join(command)}\n{run.stdout[-1500:]}{run.stderr[-1500:]}")
        with open(result, "rb") as file:
            header = file.readline().split()
            if header[0] != b"aig" or int(header[4]) != len(literals) or int(header[3]) != 0:
                raise Failure(f"unexpected swept AIG header {header}")
            outputs = [int(file.readline()) for _ in range(len(literals))]
        return [output == 0 for output in outputs]


class Literal:
    __slots__ = ("aig", "id")

    def __init__(self, aig, literal):
        self.aig = aig
        self.id = literal

    def __and__(self, other):
        return Literal(self.aig, self.aig.conjoin(self.id, other.id))

    def __invert__(self):
        return Literal(self.aig, self.id ^ 1)

    def __or__(self, other):
        return ~(~self & ~other)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)


# placement

def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    places = {}
    units = 1000.0
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "pins":
                if line.lstrip().startswith("- "):
                    pin = line.split()[1].replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places["port:" + pin] = (int(match.group(1)) / units, int(match.group(2)) / units)
    if not places:
        raise Failure(f"{path}: no placed components")
    return places


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# the patch

class Patch:
    """New logic as cells of the kit: inputs are base nets (maybe inverted) or spare register outputs."""

    def __init__(self):
        self.nodes = []
        self.targets = []
        self.registers = []

    def node(self, cell, pins):
        self.nodes.append((cell, pins))
        return ("node", len(self.nodes) - 1)


class Derivation:
    def __init__(self, base, new, places, options):
        self.base = base
        self.new = new
        self.places = places
        self.options = options
        self.aig = Aig()
        cut = self.aig.input
        true, false = Literal(self.aig, 1), Literal(self.aig, 0)
        self.base_literals = base.evaluate(cut, true, false)
        self.new_literals = new.evaluate(cut, true, false)

    # compare points: registers by name, clock gate enables, outputs and macro inputs

    def differences(self, base_space, new_space, base=None):
        base, new = base or self.base, self.new
        true = base_space["true"]
        found = {}
        for gate in sorted(set(base.gates) & set(new.gates)):
            base_pin = base.netlist.instances[gate].conns[base.cells[gate].icg["enable"]]
            new_pin = new.netlist.instances[gate].conns[new.cells[gate].icg["enable"]]
            found[("gate", gate)] = base.net_value(base_pin, base_space) ^ new.net_value(new_pin, new_space)
        for key in sorted(set(base.registers) & set(new.registers)):
            base_next, base_enable, base_gates = base.next_state(base.registers[key], base_space)
            new_next, new_enable, new_gates = new.next_state(new.registers[key], new_space)
            if base_gates == new_gates:
                found[("register", key)] = (base_next ^ new_next) & new_enable
            elif not base_gates:
                held = (new_enable & new_next) | (~new_enable & true & base_space["state"][key])
                found[("held", key)] = held ^ base_next
            else:
                raise Failure(f"register {key} moved from clock gate {base_gates} to {new_gates}")
        for bit in new.outputs:
            if bit in self.options.skip_outputs or bit.split("[")[0] in self.options.skip_outputs:
                continue
            if bit not in base.outputs:
                raise Failure(f"output {bit} is not in the base")
            found[("output", bit)] = base.net_value(bit, base_space) ^ new.net_value(bit, new_space)
        for name, cell in sorted(new.cells.items()):
            if kind_of(cell) != "macro":
                continue
            if name not in base.cells:
                raise Failure(f"macro {name} is not in the base")
            for pin, net in sorted(new.netlist.instances[name].conns.items()):
                if cell.pin_direction(pin) != "input" or new.clock_path(name, pin, strict=False)[1] == self.options.clock:
                    continue
                base_net = base.netlist.instances[name].conns.get(pin, "1'b0")
                found[("macro", f"{name}/{pin}")] = base.net_value(base_net, base_space) ^ new.net_value(net, new_space)
        return found

    def compare(self):
        base, new = self.base, self.new
        words = self.differences(base.words, new.words)
        literals = self.differences(self.base_literals, self.new_literals)
        unproved = [point for point, word in words.items() if word == 0]

        # equal nets of the two netlists, from the patterns, for the proof
        self.index = defaultdict(list)
        self.copies = defaultdict(list)
        mask = base.mask
        for net, word in base.value.items():
            if net.startswith("1'b") or net not in base.driver or not trusted(word, mask):
                continue
            source = base.driver[net][0]
            if source is not None and (SPARE_NAME.match(source) or kind_of(base.cells[source]) == "icg"):
                continue
            root = self.through_buffers(base, net)[0]
            self.copies[root].append(net)
            if root == net:
                self.index[word].append(net)
        pairs = []
        for net, word in new.value.items():
            if net.startswith("1'b") or not trusted(word, mask):
                continue
            for inverted, key in ((False, word), (True, ~word & mask)):
                for candidate in self.index.get(key, [])[:self.options.candidates]:
                    pairs.append((net, candidate, inverted))
        miter = [literals[point].id for point in unproved]
        for net, candidate, inverted in pairs:
            difference = self.new_literals["value"][net] ^ self.base_literals["value"][candidate]
            miter.append((~difference if inverted else difference).id)
        started = time.time()
        proved = self.aig.prove_zero(miter, self.options.abc, self.options.work)
        self.proof_note = (f"{sum(proved[:len(unproved)])} of {len(unproved)} compare points equal by simulation proved, "
                           f"{sum(proved[len(unproved):])} of {len(pairs)} equal net pairs proved "
                           f"({len(self.aig.kinds)} AIG nodes, {time.time() - started:.0f} s)")
        changed = [point for point, word in words.items() if word != 0]
        changed += [point for point, ok in zip(unproved, proved) if not ok]
        self.proven = defaultdict(list)
        for (net, candidate, inverted), ok in zip(pairs, proved[len(unproved):]):
            if ok:
                self.proven[net].append((candidate, inverted))
        self.changed_registers = sorted((key, kind == "held") for kind, key in changed if kind in ("register", "held"))
        self.changed_gates = sorted(key for kind, key in changed if kind == "gate")
        self.changed_outputs = sorted(key for kind, key in changed if kind == "output")
        self.changed_macro_pins = sorted(tuple(key.split("/")) for kind, key in changed if kind == "macro")
        self.new_registers = sorted(set(new.registers) - set(base.registers))
        self.dropped_registers = sorted(set(base.registers) - set(new.registers))
        for key in self.new_registers:
            gates, root = new.clock_path(new.registers[key])
            if root != self.options.clock:
                raise Failure(f"new register {key} is clocked from {root}, not {self.options.clock}")

    # rectification: both netlists are descended from each changed point while their cells agree

    def through_buffers(self, design, net):
        net = design.resolve(net)
        while True:
            source = design.driver.get(net)
            if source is None or source[0] is None or SPARE_NAME.match(source[0]):
                return net, source
            through = identity_input(design.cells[source[0]])
            if through is None:
                return net, source
            net = design.resolve(design.netlist.instances[source[0]].conns[through])

    def terminal_loads(self, net):
        """Pins that a base net reaches through its buffers, and whether it reaches a port."""
        base = self.base
        pins, port = [], net in base.outputs
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in base.loads.get(current, []):
                if name is None:
                    port = port or pin in base.outputs
                    stack.append(pin)
                    continue
                cell = base.cells[name]
                if identity_input(cell) == pin and not SPARE_NAME.match(name):
                    out = base.netlist.instances[name].conns.get(cell.outputs[0])
                    if out:
                        port = port or out in base.outputs
                        stack.append(out)
                else:
                    pins.append((name, pin))
        return pins, port

    def sink(self, point):
        """The base pin of a changed point, and the new net that it must carry."""
        base, new = self.base, self.new
        kind, label = point
        if kind in ("register", "held"):
            return (base.registers[label], "D"), new.netlist.instances[new.registers[label]].conns["D"]
        if kind == "gate":
            return (label, base.cells[label].icg["enable"]), \
                new.netlist.instances[label].conns[new.cells[label].icg["enable"]]
        if kind == "output":
            source = base.driver.get(label)
            through = identity_input(base.cells[source[0]]) if source and source[0] else None
            if through is None:
                raise Failure(f"output {label} has no buffer whose input can be reconnected")
            return (source[0], through), label
        name, pin = label.split("/")
        return (name, pin), new.netlist.instances[name].conns[pin]

    def descend(self, pin, new_net):
        base, new = self.base, self.new
        stack = [(pin, new_net)]
        while stack:
            pin, new_net = stack.pop()
            root, source = self.through_buffers(new, new_net)
            self.visited[pin] = root
            base_net = base.netlist.instances[pin[0]].conns.get(pin[1], "1'b0")
            base_root, base_source = self.through_buffers(base, base_net)
            proven = self.proven.get(root, [])
            if (base_root, False) in proven:
                continue
            if proven:
                self.requests[pin] = ("new", root)
                continue
            if base_source and source and base_source[0] and source[0] and base_source[0] not in self.blocked \
                    and kind_of(base.cells[base_source[0]]) == "comb" and kind_of(new.cells[source[0]]) == "comb" \
                    and self.single_output(base_source[0]):
                held = self.descended.get(base_source[0])
                if held is not None and held[0] == root:
                    continue
                pairs = self.pair_inputs(base_source, source) if held is None else None
                if pairs is not None:
                    self.descended[base_source[0]] = (root, base_root)
                    for base_pin, new_net_of_pin in pairs:
                        stack.append(((base_source[0], base_pin), new_net_of_pin))
                    continue
            self.requests[pin] = ("new", root)

    def single_output(self, name):
        """A cell whose inputs may be reconnected: no other output of it has loads."""
        conns = self.base.netlist.instances[name].conns
        return sum(1 for pin in self.base.cells[name].outputs if self.base.loads.get(conns.get(pin))) <= 1

    def pair_inputs(self, base_source, new_source):
        """Base input pins of a cell with the new nets that make it compute the new cell's output, else
        None. Distinct input nets are paired, proved equal ones first, and the rest by trying their
        orders, since the two syntheses may order, repeat and group the inputs differently."""
        base, new = self.base, self.new
        base_entry = [e for e in compile_cell(base.cells[base_source[0]]) if e[0] == base_source[1]][0]
        new_entry = [e for e in compile_cell(new.cells[new_source[0]]) if e[0] == new_source[1]][0]
        base_conns = base.netlist.instances[base_source[0]].conns
        new_conns = new.netlist.instances[new_source[0]].conns
        base_roots = {pin: self.through_buffers(base, base_conns.get(pin, "1'b0"))[0] for pin in base_entry[1]}
        new_roots = {pin: self.through_buffers(new, new_conns.get(pin, "1'b0"))[0] for pin in new_entry[1]}
        base_nets = list(dict.fromkeys(base_roots.values()))
        new_nets = list(dict.fromkeys(new_roots.values()))
        if len(base_nets) != len(new_nets) or len(base_nets) > 8:
            return None
        matched = {}
        for net in base_nets:
            equal = [n for n in new_nets if n not in matched.values() and (net, False) in self.proven.get(n, [])]
            if equal:
                matched[net] = equal[0]
        loose = [n for n in base_nets if n not in matched]
        spare = [n for n in new_nets if n not in matched.values()]
        if len(loose) > 5:
            return None
        rows = 1 << len(base_nets)
        mask = (1 << rows) - 1
        words = []
        for index in range(len(base_nets)):
            words.append(sum(1 << row for row in range(rows) if row >> index & 1))
        variable = {net: words[index] for index, net in enumerate(base_nets)}
        target = base_entry[2](mask, *[variable[base_roots[pin]] for pin in base_entry[1]])
        for order in itertools.permutations(spare):
            pairing = dict(matched, **dict(zip(loose, order)))
            inverse = {n: b for b, n in pairing.items()}
            if new_entry[2](mask, *[variable[inverse[new_roots[pin]]] for pin in new_entry[1]]) == target:
                return [(pin, pairing[base_roots[pin]]) for pin in base_entry[1]]
        return None

    def plan(self, points, fallback):
        """Pins to reconnect, each to a new net's function; descended base cells keep their place."""
        self.requests = {}
        self.visited = {}
        self.descended = {}
        for point in points:
            pin, net = self.sink(point)
            if point[0] == "held" or point in fallback:
                root = self.through_buffers(self.new, net)[0]
                self.visited[pin] = root
                self.requests[pin] = ("held", point[1]) if point[0] == "held" else ("new", root)
                continue
            self.descend(pin, net)

        # a descended cell is kept only if every pin that it feeds wants its new function
        bad = []
        for name, (root, base_root) in self.descended.items():
            pins, port = self.terminal_loads(base_root)
            if port or any(self.visited.get(p) != root for p in pins):
                bad.append(name)
        return bad

    def hoist(self):
        """Reconnect a buffer's input rather than all its loads, where they all want the same."""
        base = self.base
        changed = True
        while changed:
            changed = False
            for pin, target in list(self.requests.items()):
                if pin not in self.requests:
                    continue
                net = base.netlist.instances[pin[0]].conns.get(pin[1])
                source = base.driver.get(net)
                if not source or source[0] is None or SPARE_NAME.match(source[0]) or net in base.outputs:
                    continue
                through = identity_input(base.cells[source[0]])
                if through is None:
                    continue
                loads = base.loads.get(net, [])
                if all(self.requests.get(load) == target for load in loads):
                    for load in loads:
                        del self.requests[load]
                    self.requests[(source[0], through)] = target
                    changed = True

    def affected(self):
        """Base nets whose function the reconnections change."""
        base = self.base
        found = set()
        stack = []
        for name in set(p[0] for p in self.requests) | set(self.descended):
            cell = base.cells[name]
            if kind_of(cell) == "comb":
                stack += [base.netlist.instances[name].conns[o] for o in cell.outputs
                          if o in base.netlist.instances[name].conns]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            for name, pin in base.loads.get(net, []):
                if name is None:
                    stack.append(pin)
                    continue
                cell = base.cells[name]
                if kind_of(cell) == "comb":
                    stack += [base.netlist.instances[name].conns[o] for o in cell.outputs
                              if o in base.netlist.instances[name].conns]
        return found

    # derive the new logic

    def derive(self, fallback=()):
        base, new = self.base, self.new
        points = [("held" if held else "register", key) for key, held in self.changed_registers]
        points += [("gate", gate) for gate in self.changed_gates]
        points += [("output", bit) for bit in self.changed_outputs]
        points += [("macro", f"{name}/{pin}") for name, pin in self.changed_macro_pins]
        points += [point for point in fallback if point not in points]
        self.points = points
        self.blocked = set()
        for _ in range(1000):
            bad = self.plan(points, set(fallback))
            if not bad:
                break
            self.blocked.update(bad)
        else:
            raise Failure("the descent did not settle")
        self.hoist()
        self.excluded = self.affected()

        patch = Patch()
        self.patch = patch
        self.memo = {}
        self.unheld = set()
        self.spare_registers = {}
        for number, key in enumerate(self.new_registers):
            self.spare_registers[key] = number
            patch.registers.append(key)
        for (name, pin), (kind, item) in sorted(self.requests.items()):
            anchor = self.places.get(name)
            if kind == "held":
                new_name = new.registers[item]
                source = self.build(new.netlist.instances[new_name].conns["D"], anchor)
                source = self.hold_mux(new_name, source,
                                       ("base", base.netlist.instances[name].conns["QN"], True), anchor)
            else:
                source = self.build(item, anchor)
            patch.targets.append({"kind": kind, "label": item, "instance": name, "pin": pin, "source": source,
                                  "old": base.netlist.instances[name].conns.get(pin)})
        for key in self.new_registers:
            new_name = new.registers[key]
            source = self.build(new.netlist.instances[new_name].conns["D"], None)
            gates, root = new.clock_path(new_name)
            if gates:
                source = self.hold_mux(new_name, source, ("spare", self.spare_registers[key], True), None)
            patch.targets.append({"kind": "new_register", "label": key, "instance": None, "pin": "D",
                                  "source": source, "old": None})
        return patch

    def verify(self, netlist, library):
        """Compare points of a patched base that SAT sweeping does not prove equal to the new netlist."""
        patched = Design(netlist, library, self.base.hold)
        true, false = Literal(self.aig, 1), Literal(self.aig, 0)
        space = patched.evaluate(self.aig.input, true, false)
        found = self.differences(space, self.new_literals, patched)
        missing = set(self.new.registers) - set(patched.registers)
        if missing:
            raise Failure(f"the patched netlist lacks registers {', '.join(sorted(missing)[:5])}")
        points = sorted(point for point, literal in found.items() if literal.id != 0)
        proved = self.aig.prove_zero([found[point].id for point in points], self.options.abc,
                                     os.path.join(self.options.work, "verify"))
        return [point for point, ok in zip(points, proved) if not ok], len(found)

    def holds_when_shut(self, new_name, gates):
        """Whether the register's next state in the new netlist already equals its value
        whenever one of its clock gates is shut, so that an ungated flop needs no hold mux."""
        new = self.new
        values = self.new_literals["value"]
        key = register_key(new_name)
        cell = new.cells[new_name]
        stored = self.new_literals["state"][key]
        data = values.get(new.resolve(new.netlist.instances[new_name].conns.get("D", "")))
        if data is None:
            return False
        if next_state_function(cell)[2]:
            data, stored = ~data, ~stored
        shut = None
        for gate in gates:
            conns = new.netlist.instances[gate].conns
            enable = values.get(new.resolve(conns[new.cells[gate].icg["enable"]]))
            if enable is None:
                return False
            shut = ~enable if shut is None else shut | ~enable
        if shut is None:
            return True
        differs = shut & (data ^ stored)
        if differs.id == 0:
            return True
        return self.aig.prove_zero([differs.id], self.options.abc, os.path.join(self.options.work, "hold"))[0]

    def hold_mux(self, new_name, data, held, anchor):
        """D = enable ? data : Q, with Q the complement of the spare's QN."""
        new = self.new
        gates, root = new.clock_path(new_name, "CLK")
        if gates and self.holds_when_shut(new_name, gates):
            self.unheld.add(new_name)
            return data
        enable = None
        for gate in gates:
            conns = new.netlist.instances[gate].conns
            term = self.build(conns[new.cells[gate].icg["enable"]], anchor)
            enable = term if enable is None else self.patch.node("AND2x2" + SPARE_SUFFIX, {"A": enable, "B": term})
        if enable is None:
            return data
        return self.patch.node("AO22x1" + SPARE_SUFFIX, {"A1": enable, "A2": data,
                                                           "B1": self.invert(enable), "B2": held})

    def invert(self, source):
        if source[0] in ("base", "spare"):
            return (source[0], source[1], not source[2])
        if source[0] == "const":
            return ("const", 1 - source[1])
        return self.patch.node("INVx1" + SPARE_SUFFIX, {"A": source})

    def choose(self, candidates, anchor):
        if anchor is None or len(candidates) == 1:
            return candidates[0]

        def cost(net):
            source = self.base.driver[net][0]
            place = self.places.get(source) if source else self.places.get("port:" + net)
            return distance(place, anchor) if place else 1e9
        return min(candidates, key=cost)

    def build(self, root, anchor):
        """The new net's function in the base: a base net, a spare register output or new cells."""
        new, base = self.new, self.base
        stack = [root]
        while stack:
            net = new.resolve(stack[-1])
            if net in self.memo:
                stack.pop()
                continue
            usable = [(copy, inverted) for candidate, inverted in self.proven.get(net, [])
                      for copy in self.copies.get(candidate, [candidate]) if copy not in self.excluded]
            if usable:
                same = [c for c in usable if not c[1]] or usable
                chosen = self.choose([c[0] for c in same], anchor)
                self.memo[net] = ("base", chosen, same[0][1])
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                self.memo[net] = ("const", int(net[-1]))
                stack.pop()
                continue
            source = new.driver.get(net)
            if source is None:
                raise Failure(f"new net {net} has no driver")
            name, pin = source
            if name is None:
                if net in self.options.hold_values:
                    self.memo[net] = ("const", self.options.hold_values[net])
                else:
                    self.memo[net] = ("base", net, False)
                stack.pop()
                continue
            cell = new.cells[name]
            kind = kind_of(cell)
            instance = new.netlist.instances[name]
            if kind == "ff":
                key = register_key(name)
                if key in self.spare_registers:
                    inverted = not next_state_function(cell)[2]
                    function = parse_function(cell.functions[pin])
                    if function == ("var", cell.ff["vars"][1]):
                        inverted = not inverted
                    self.memo[net] = ("spare", self.spare_registers[key], inverted)
                else:
                    base_name = base.registers[key]
                    base_cell = base.cells[base_name]
                    out = [p for p in base_cell.outputs if p in base.netlist.instances[base_name].conns]
                    self.memo[net] = ("base", base.netlist.instances[base_name].conns[out[0]],
                                      base.net_value(base.netlist.instances[base_name].conns[out[0]]) != new.value.get(net))
                stack.pop()
                continue
            if kind == "macro":
                self.memo[net] = ("base", base.netlist.instances[name].conns[pin], False)
                stack.pop()
                continue
            if kind != "comb":
                raise Failure(f"new net {net} comes from {cell.name}")
            compiled = [entry for entry in compile_cell(cell) if entry[0] == pin][0]
            pending = [new.resolve(instance.conns.get(n, "1'b0")) for n in compiled[1]]
            missing = [n for n in pending if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            inputs = {n: self.memo[new.resolve(instance.conns.get(n, "1'b0"))] for n in compiled[1]}
            through = identity_input(cell)
            if through:
                self.memo[net] = inputs[through]
                continue
            through = inverter_input(cell)
            if through:
                self.memo[net] = self.invert(inputs[through])
                continue
            self.memo[net] = self.patch.node((cell.name, pin), inputs)
        return self.memo[new.resolve(root)]


def realize(base_netlist, patch, register_names, clock):
    """The base netlist with the patch before mapping, new registers on ungated flops of their own names."""
    netlist = Netlist()
    netlist.top = base_netlist.top
    netlist.port_order = list(base_netlist.port_order)
    netlist.ports = dict(base_netlist.ports)
    netlist.vectors = dict(base_netlist.vectors)
    netlist.wires = list(base_netlist.wires)
    netlist.assigns = list(base_netlist.assigns)
    netlist.instances = {name: Instance(name, i.cell, dict(i.conns)) for name, i in base_netlist.instances.items()}
    inverted = {}

    def net_of(source):
        kind = source[0]
        if kind == "const":
            return f"1'b{source[1]}"
        if kind == "node":
            return f"eco_v_{source[1]}"
        plain = source[1] if kind == "base" else f"eco_q_{source[1]}"
        if not source[2]:
            return plain
        if plain not in inverted:
            inverted[plain] = f"eco_i_{len(inverted)}"
            name = inverted[plain]
            netlist.instances[name + "_cell"] = Instance(name + "_cell", "INVx1" + SPARE_SUFFIX, {"A": plain, "Y": name})
            netlist.wires.append(name)
        return inverted[plain]

    for number, (cell, pins) in enumerate(patch.nodes):
        cell_name, out = cell if isinstance(cell, tuple) else (cell, "Y")
        conns = {pin: net_of(source) for pin, source in pins.items()}
        conns[out] = f"eco_v_{number}"
        netlist.wires.append(f"eco_v_{number}")
        netlist.instances[f"eco_c_{number}"] = Instance(f"eco_c_{number}", cell_name, conns)
    for number, key in enumerate(patch.registers):
        netlist.wires.append(f"eco_q_{number}")
    for number, key in enumerate(patch.registers):
        target = [t for t in patch.targets if t["kind"] == "new_register" and t["label"] == key][0]
        name = register_names[key]
        netlist.instances[name] = Instance(name, "SDFHx1" + SPARE_SUFFIX, {
            "D": net_of(target["source"]), "CLK": clock, "SE": "1'b0", "SI": "1'b0", "QN": f"eco_q_{number}"})
    for target in patch.targets:
        if target["instance"]:
            netlist.instances[target["instance"]].conns[target["pin"]] = net_of(target["source"])
    return netlist


# the patch as a module for mapping onto the spare types

def logic_module(patch, library):
    """Verilog of the new logic, base nets and spare outputs in, targets out: once as cells of the kit
    for the proofs, and once as expressions for mapping."""
    inputs = {}
    wires = []
    cells = []
    expressions = []

    def source_net(source):
        kind = source[0]
        if kind == "const":
            return f"1'b{source[1]}"
        if kind in ("base", "spare"):
            key = (kind, source[1])
            if key not in inputs:
                inputs[key] = f"in_{len(inputs)}"
            name = inputs[key]
            if not source[2]:
                return name
            inverted = name + "_n"
            if inverted not in wires:
                wires.append(inverted)
                cells.append(f"  INVx1{SPARE_SUFFIX} inv_{name} (.A({name}), .Y({inverted}));")
                expressions.append(f"  assign {inverted} = ~{name};")
            return inverted
        return f"node_{source[1]}"

    for number, (cell, pins) in enumerate(patch.nodes):
        cell_name, out = cell if isinstance(cell, tuple) else (cell, "Y")
        nets = {pin: source_net(source) for pin, source in sorted(pins.items())}
        conns = [f".{pin}({net})" for pin, net in nets.items()] + [f".{out}(node_{number})"]
        conns += [f".{other}()" for other in library[cell_name].outputs if other != out]
        wires.append(f"node_{number}")
        cells.append(f"  {cell_name} cell_{number} ({', '.join(conns)});")
        tree = parse_function(library[cell_name].functions[out])
        expressions.append(f"  assign node_{number} = {verilog_expression(tree, nets)};")
    outputs = []
    for number, target in enumerate(patch.targets):
        outputs.append(f"out_{number}")
        line = f"  assign out_{number} = {source_net(target['source'])};"
        cells.append(line)
        expressions.append(line)
    head = [f"module eco_logic ({', '.join(list(inputs.values()) + outputs)});"]
    head += [f"  input {name};" for name in inputs.values()]
    head += [f"  output {name};" for name in outputs]
    head += [f"  wire {name};" for name in wires]
    names = {name: key for key, name in inputs.items()}
    return "\n".join(head + cells + ["endmodule"]) + "\n", "\n".join(head + expressions + ["endmodule"]) + "\n", names


def variable_words(names):
    rows = 1 << len(names)
    return (1 << rows) - 1, {name: sum(1 << row for row in range(rows) if row >> index & 1)
                             for index, name in enumerate(names)}


def spare_equivalent(cell, pin, library):
    """A spare type with the function of a cell output, and its pins in terms of the cell's."""
    entry = [e for e in compile_cell(cell) if e[0] == pin][0]
    inputs = entry[1]
    mask, words = variable_words(inputs)
    target = entry[2](mask, *[words[name] for name in inputs])
    for kind in SPARE_TYPES:
        spare = library.get(kind + SPARE_SUFFIX)
        if spare is None or kind_of(spare) != "comb":
            continue
        names, function = compile_cell(spare)[0][1:]
        if len(names) != len(inputs):
            continue
        for order in itertools.permutations(inputs):
            if function(mask, *[words[name] for name in order]) == target:
                return kind + SPARE_SUFFIX, dict(zip(names, order))
    return None


def map_by_expressions(text, library):
    """Exact mapping of each cell's Liberty function onto two-input spare gates and inverters."""
    module = read_verilog_text(text)
    count = 0

    def fresh():
        nonlocal count
        count += 1
        return f"m_{count}"

    cells = []

    def emit(node, pins):
        kind = node[0]
        if kind == "var":
            return pins[node[1]]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            inner = emit(node[1], pins)
            out = fresh()
            cells.append(("INVx1" + SPARE_SUFFIX, {"A": inner, "Y": out}))
            return out
        gate = {"and": "AND2x2", "or": "OR2x2", "xor": "XOR2x1"}[kind]
        first, second = emit(node[1], pins), emit(node[2], pins)
        out = fresh()
        cells.append((gate + SPARE_SUFFIX, {"A": first, "B": second, "Y": out}))
        return out

    assigns = list(module.assigns)
    for instance in module.instances.values():
        cell = library[instance.cell]
        for pin in cell.outputs:
            if pin not in instance.conns or not instance.conns[pin]:
                continue
            same = spare_equivalent(cell, pin, library)
            if same:
                spare_cell, pins = same
                out = fresh()
                cells.append((spare_cell, dict({p: instance.conns.get(q, "1'b0") for p, q in pins.items()}, Y=out)))
            else:
                out = emit(parse_function(cell.functions[pin]), instance.conns)
            assigns.append((instance.conns[pin], out))
    module.instances = {}
    for number, (cell, conns) in enumerate(cells):
        module.instances[f"map_{number}"] = Instance(f"map_{number}", cell, conns)
        for pin, net in conns.items():
            if net not in module.wires and net not in module.ports and not net.startswith("1'b"):
                module.wires.append(net)
    module.assigns = assigns
    return module


def read_verilog_text(text):
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as file:
        file.write(text)
        path = file.name
    try:
        return read_verilog(path)
    finally:
        os.unlink(path)


def map_logic(options, expressions_path, mapped_path, logic_text, library, types):
    if not options.mapper:
        mapped = map_by_expressions(logic_text, library)
        write_verilog(mapped, mapped_path, "mapped by expressions")
        return mapped, "expressions of the Liberty functions"
    command = options.mapper.split() + [expressions_path, mapped_path]
    environment = dict(os.environ, SPARE_TYPES=" ".join(types))
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not os.path.isfile(mapped_path):
        raise Failure(f"mapping failed ({' '.join(command)}):\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return read_verilog(mapped_path), "synthesis restricted to the spare types"


def check_mapping(logic, mapped, library, options):
    """SAT sweeping of the mapped logic against the patch, output by output."""
    first = Design(logic, library, {})
    second = Design(mapped, library, {})
    if sorted(second.inputs) != sorted(first.inputs) or sorted(second.outputs) != sorted(first.outputs):
        raise Failure("the mapped logic has other ports than the patch")
    aig = Aig()
    true, false = Literal(aig, 1), Literal(aig, 0)
    before = first.evaluate(aig.input, true, false)
    after = second.evaluate(aig.input, true, false)
    outputs = sorted(first.outputs)
    miter = [(first.net_value(o, before) ^ second.net_value(o, after)).id for o in outputs]
    proved = aig.prove_zero(miter, options.abc, os.path.join(options.work, "mapping"))
    wrong = [o for o, ok in zip(outputs, proved) if not ok]
    if wrong:
        raise Failure(f"the mapped logic is not proved equal to the patch at {', '.join(wrong[:5])}")
    return f"proved by SAT sweeping ({len(outputs)} outputs)"


# spares and their assignment

def spare_inventory(base, places):
    """Spare cells by cluster, whether each is free, and the tie-low nets of each cluster."""
    ties = defaultdict(list)
    for name, instance in base.netlist.instances.items():
        if instance.cell.startswith("TIELO"):
            for pin, net in instance.conns.items():
                cluster = re.match(r"spare_(\d+)_(\d+)_", net) or re.match(r"spare_(\d+)_(\d+)_", name)
                if cluster and net not in ties[(int(cluster.group(1)), int(cluster.group(2)))]:
                    ties[(int(cluster.group(1)), int(cluster.group(2)))].append(net)
    tie_nets = {net for nets in ties.values() for net in nets}
    spares = {}
    for name, instance in base.netlist.instances.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cell = base.cells.get(name)
        if cell is None:
            raise Failure(f"spare {name}: no Liberty model of {instance.cell}")
        if cell.ff is not None:
            used = instance.conns.get("D") not in tie_nets
        else:
            used = any(instance.conns.get(pin) not in tie_nets for pin in cell.inputs) or \
                any(base.loads.get(instance.conns.get(pin)) for pin in cell.outputs if instance.conns.get(pin))
        spares[name] = {"cell": instance.cell, "cluster": (int(match.group(1)), int(match.group(2))),
                        "place": places.get(name), "used": used}
    missing = [name for name, spare in spares.items() if spare["place"] is None]
    if missing:
        raise Failure(f"spares without a place in the DEF: {', '.join(missing[:5])}")
    return spares, ties


def assign_spares(cells, nets, fixed_pins, spares, options, critical=()):
    """Nearest free spare of each type to the centroid of the pins that the cell connects;
    the cells of reconnected base pins' cones first, nearest the pin first."""
    free = defaultdict(list)
    for name, spare in spares.items():
        if not spare["used"]:
            free[spare["cell"]].append(name)
    need = defaultdict(int)
    for cell in cells.values():
        need[cell["type"]] += 1
    short = [f"{kind} (need {count}, free {len(free[kind])})" for kind, count in sorted(need.items())
             if len(free[kind]) < count]
    if short:
        raise Failure("spares exhausted: " + ", ".join(short))
    neighbors = defaultdict(set)
    for net, members in nets.items():
        for first in members:
            for second in members:
                if first != second:
                    neighbors[first].add(second)
    known = [p for pins in fixed_pins.values() for p in pins]
    middle = centroid(known)
    if middle is None:
        raise Failure("the patch touches no placed pin")
    position = {name: centroid(fixed_pins.get(name, [])) or middle for name in cells}
    placed = {}

    def relax():
        for _ in range(30):
            for name in cells:
                if name in placed:
                    continue
                points = list(fixed_pins.get(name, [])) + [placed.get(o) or position[o] for o in neighbors[name]]
                if points:
                    position[name] = centroid(points)

    relax()
    order = sorted(cells, key=lambda n: (-len(fixed_pins.get(n, [])), n))
    while len(placed) < len(cells):
        name = max((n for n in order if n not in placed),
                   key=lambda n: (critical.get(n, -1) if critical else 0,
                                  len(fixed_pins.get(n, [])) + sum(1 for o in neighbors[n] if o in placed)))
        kind = cells[name]["type"]
        near = {spares[s]["cluster"] for o in neighbors[name] if o in placed for s in [cells[o]["spare"]]}

        def cost(spare):
            bonus = options.cluster_bonus if spares[spare]["cluster"] in near else 0.0
            return distance(spares[spare]["place"], position[name]) - bonus
        best = min(free[kind], key=cost)
        free[kind].remove(best)
        cells[name]["spare"] = best
        placed[name] = spares[best]["place"]
        relax()
    for name, cell in cells.items():
        points = list(fixed_pins.get(name, [])) + [placed[o] for o in neighbors[name]]
        cell["target"] = centroid(points) or middle
        cell["distance"] = distance(placed[name], cell["target"])
    return free


def place_new_cells(cells, nets, fixed_pins, spares, options):
    """New registers on the nearest free spare flops; the logic as new cells, each at
    the centroid of the pins that it connects."""
    registers = {name: cell for name, cell in cells.items() if "register" in cell}
    logic = {name: cell for name, cell in cells.items() if "register" not in cell}
    neighbors = defaultdict(set)
    for net, members in nets.items():
        for first in members:
            for second in members:
                if first != second:
                    neighbors[first].add(second)
    middle = centroid([p for pins in fixed_pins.values() for p in pins])
    if middle is None:
        raise Failure("the patch touches no placed pin")
    position = {name: centroid(fixed_pins.get(name, [])) or middle for name in cells}
    held = {}

    def relax():
        for _ in range(50):
            for name in cells:
                if name in held:
                    continue
                points = list(fixed_pins.get(name, [])) + [held.get(o) or position[o] for o in neighbors[name]]
                if points:
                    position[name] = centroid(points)

    relax()
    free = [name for name, spare in spares.items() if not spare["used"] and spare["cell"].startswith("SDFH")]
    for name in sorted(registers, key=lambda n: registers[n]["register"]):
        best = min(free, key=lambda spare: distance(spares[spare]["place"], position[name]))
        free.remove(best)
        registers[name]["spare"] = best
        held[name] = spares[best]["place"]
    relax()
    for number, name in enumerate(sorted(logic, key=lambda n: int(re.sub(r"\D", "", n) or 0))):
        logic[name]["spare"] = f"eco_cell_{number}"
        logic[name]["new"] = position[name]
    for name, cell in cells.items():
        place = held.get(name) or position[name]
        points = list(fixed_pins.get(name, [])) + [held.get(o) or position[o] for o in neighbors[name]]
        cell["target"] = centroid(points) or middle
        cell["distance"] = distance(place, cell["target"])


def supply_count(spares, loads, need, radii=(20.0, 40.0)):
    rows = []
    kinds = sorted({spare["cell"] for spare in spares.values()} | set(need))
    for kind in kinds:
        free = [s for s in spares.values() if s["cell"] == kind and not s["used"]]
        counts = []
        for radius in radii:
            counts.append(sum(1 for s in free if any(distance(s["place"], load) <= radius for load in loads)))
        rows.append((kind, need.get(kind, 0), counts[0], counts[1], len(free)))
    return rows


# patch file

def write_patch(path, header, actions, comments):
    with open(path, "w") as file:
        file.write(f"# {header}\n")
        for line in comments:
            file.write(f"# {line}\n" if line else "#\n")
        for action in actions:
            file.write(" ".join(action) + "\n")


def read_patch(path):
    actions = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) == 2:
                actions.append(tuple(words))
            elif words[0] == "connect" and len(words) == 4:
                actions.append(tuple(words))
            elif words[0] == "disconnect" and len(words) == 3:
                actions.append(tuple(words))
            elif words[0] == "cell" and len(words) == 5:
                actions.append(tuple(words))
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    return actions


def apply_patch(netlist, actions, library, rename=None):
    declared = set(netlist.wires) | set(netlist.ports)
    nets = set(declared)
    for instance in netlist.instances.values():
        nets.update(instance.conns.values())
    for action in actions:
        if action[0] == "net":
            if action[1] in nets:
                raise Failure(f"net {action[1]} exists already")
            netlist.wires.append(action[1])
            nets.add(action[1])
            continue
        if action[0] == "cell":
            if action[1] in netlist.instances:
                raise Failure(f"instance {action[1]} exists already")
            if action[2] not in library:
                raise Failure(f"cell {action[1]}: no Liberty model of {action[2]}")
            netlist.instances[action[1]] = Instance(action[1], action[2], {})
            continue
        instance = netlist.instances.get(action[1])
        if instance is None:
            raise Failure(f"no instance {action[1]}")
        cell = library.get(instance.cell)
        if cell is None or cell.pin_direction(action[2]) is None:
            raise Failure(f"{action[1]} ({instance.cell}) has no pin {action[2]}")
        if action[0] == "connect":
            if action[3] not in nets:
                raise Failure(f"connect {action[1]} {action[2]}: no net {action[3]}")
            instance.conns[action[2]] = action[3]
        else:
            instance.conns.pop(action[2], None)
    for old, new in (rename or {}).items():
        instance = netlist.instances.pop(old)
        instance.name = new
        netlist.instances[new] = instance
    return netlist


# commands

def liberty_for(paths, netlists, extra=()):
    wanted = set(extra)
    for netlist in netlists:
        wanted.update(instance.cell for instance in netlist.instances.values())
    return read_liberty(paths, wanted)


def parse_hold(items):
    hold = {}
    for item in items:
        name, _, value = item.partition("=")
        hold[name] = int(value or 0)
    return hold


def command_derive(options):
    started = time.time()
    base_netlist = read_verilog(options.base)
    new_netlist = read_verilog(options.new)
    spare_cells = [kind + SPARE_SUFFIX for kind in SPARE_TYPES] + ["TIELOx1" + SPARE_SUFFIX]
    library = liberty_for(options.liberty, [base_netlist, new_netlist], spare_cells)
    missing = [c for c in spare_cells if c not in library]
    if missing:
        raise Failure(f"no Liberty model of {', '.join(missing)}")
    hold = parse_hold(options.hold)
    options.hold_values = hold
    base = Design(base_netlist, library, hold)
    new = Design(new_netlist, library, hold)
    places = read_def(options.base_def)
    print(f"eco_patch: base {len(base.cells)} cells, {len(base.registers)} registers; "
          f"new {len(new.cells)} cells, {len(new.registers)} registers ({time.time() - started:.1f} s)")

    # patterns propose, SAT sweeping proves
    base.simulate(options.seed)
    new.simulate(options.seed)
    derivation = Derivation(base, new, places, options)
    derivation.compare()
    print(f"eco_patch: {derivation.proof_note}")
    fallback = set()
    for _ in range(4):
        patch = derivation.derive(fallback)
        register_names = {key: new.registers[key] for key in patch.registers}
        failing, total = derivation.verify(realize(base_netlist, patch, register_names, options.clock), library)
        if not failing:
            break
        if any(point[1] in patch.registers for point in failing):
            raise Failure(f"new registers not proved: {', '.join(p[1] for p in failing if p[1] in patch.registers)}")
        print(f"eco_patch: {len(failing)} points not proved after reconnection inside the cones "
              f"({', '.join(f'{k} {l}' for k, l in failing[:3])}); reconnected at the points")
        fallback |= set(failing)
    else:
        raise Failure("the patch is not proved equal to the new netlist")
    print(f"eco_patch: patch before mapping proved equal to the new netlist at all {total} compare points "
          f"({len(patch.nodes)} cells, {len(patch.targets)} reconnections)")

    print(f"eco_patch: {len(derivation.changed_registers)} changed registers, {len(derivation.new_registers)} new, "
          f"{len(derivation.dropped_registers)} dropped; {len(derivation.changed_gates)} changed clock gates; "
          f"{len(derivation.changed_outputs)} changed outputs; {len(derivation.changed_macro_pins)} changed macro pins; "
          f"{len(patch.nodes)} cells before mapping ({time.time() - started:.1f} s)")

    # mapping onto the spare types
    os.makedirs(options.work, exist_ok=True)
    logic_text, logic_expressions, input_names = logic_module(patch, library)
    logic_path = os.path.join(options.work, "eco_logic.v")
    with open(logic_path, "w") as file:
        file.write(logic_text)
    expressions_path = os.path.join(options.work, "eco_logic_expressions.v")
    with open(expressions_path, "w") as file:
        file.write(logic_expressions)
    mapped_path = os.path.join(options.work, "eco_logic_mapped.v")
    spares, ties = spare_inventory(base, places)
    free = defaultdict(int)
    for spare in spares.values():
        if not spare["used"]:
            free[spare["cell"]] += 1
    types = [kind for kind in SPARE_TYPES if kind != "SDFHx1"]
    if options.new_cells:
        types = []
    for _ in range(max(1, len(types))):
        if options.new_cells:
            mapped, how = read_verilog(logic_path), "new cells of the kit, as synthesis chose them"
            break
        mapped, how = map_logic(options, expressions_path, mapped_path, logic_text, library, types)
        need = defaultdict(int)
        for instance in mapped.instances.values():
            need[instance.cell] += 1
        over = [kind for kind in types if need[kind + SPARE_SUFFIX] > free[kind + SPARE_SUFFIX]]
        if not over or not options.mapper or over == ["INVx1"]:
            break
        types = [kind for kind in types if kind not in over or kind == "INVx1"]
        print(f"eco_patch: remapping without {', '.join(k for k in over if k != 'INVx1')}, whose spares run out")
    logic = read_verilog(logic_path)
    for name, instance in list(mapped.instances.items()):
        if instance.cell.startswith(("TIELO", "TIEHI")):
            for pin, net in instance.conns.items():
                mapped.assigns.append((net, "1'b0" if instance.cell.startswith("TIELO") else "1'b1"))
            del mapped.instances[name]
    extra = {instance.cell for instance in mapped.instances.values()} - set(library)
    if extra:
        library.update(read_liberty(options.liberty, extra))
    allowed = set(spare_cells)
    stray = sorted({i.cell for i in mapped.instances.values()} - allowed)
    if stray and not options.new_cells:
        raise Failure(f"the mapped logic uses other cells than the spares: {', '.join(stray)}")
    checked = check_mapping(logic, mapped, library, options)
    print(f"eco_patch: mapped by {how}: {len(mapped.instances)} cells, {checked}")

    # cells and nets of the patch in terms of the base
    mapped_design = Design(mapped, library, {})
    net_of = {}
    fresh = 0
    existing = set(base.driver) | set(base.loads) | set(base_netlist.wires)

    def new_net():
        nonlocal fresh
        while True:
            fresh += 1
            name = f"eco_net_{fresh}"
            if name not in existing and name not in base_netlist.wires:
                return name

    spare_outputs = {}
    for number, key in enumerate(patch.registers):
        spare_outputs[number] = new_net()
    for name in mapped.port_order:
        if name.startswith("in_"):
            kind, item = input_names[name]
            net_of[name] = item if kind == "base" else spare_outputs[item]
    cells = {}
    for name, instance in mapped.instances.items():
        cell = library[instance.cell]
        cells[name] = {"type": instance.cell, "pins": dict(instance.conns), "cell": cell}
    for number, key in enumerate(patch.registers):
        cells[f"register_{number}"] = {"type": "SDFHx1" + SPARE_SUFFIX, "pins": {}, "register": key}

    def final(net):
        net = mapped_design.resolve(net)
        if net in net_of:
            return net_of[net]
        if net.startswith("1'b"):
            return net
        net_of[net] = new_net()
        return net_of[net]

    outputs = {}
    for number, target in enumerate(patch.targets):
        outputs[number] = final(f"out_{number}")
    pin_nets = {}
    for name, cell in cells.items():
        if "register" in cell:
            continue
        pin_nets[name] = {pin: final(net) for pin, net in cell["pins"].items() if net}
    for number, key in enumerate(patch.registers):
        target = [t for t in patch.targets if t["kind"] == "new_register" and t["label"] == key][0]
        pin_nets[f"register_{number}"] = {"D": outputs[patch.targets.index(target)], "QN": spare_outputs[number]}

    # places of the fixed pins, and nets between patch cells
    fixed = defaultdict(list)
    members = defaultdict(set)
    for name, pins in pin_nets.items():
        for pin, net in pins.items():
            members[net].add(name)
    for net, names in members.items():
        source = base.driver.get(net)
        places_of_net = []
        if source:
            places_of_net.append(places.get(source[0]) if source[0] else places.get("port:" + net))
        for number, target in enumerate(patch.targets):
            if outputs[number] == net and target["instance"]:
                places_of_net.append(places.get(target["instance"]))
            elif outputs[number] == net and target["kind"] == "output":
                places_of_net.append(places.get("port:" + target["pin"]))
        for name in names:
            fixed[name] += [p for p in places_of_net if p]
    patch_nets = {net: names for net, names in members.items() if len(names) > 1}
    loads = [places.get(t["instance"]) for t in patch.targets if t["instance"] and places.get(t["instance"])]
    need = defaultdict(int)
    for cell in cells.values():
        need[cell["type"]] += 1
    supply = supply_count(spares, loads, need)
    print("eco_patch: spares near the change's loads (free within 20 um, 40 um, in all):")
    for kind, count, near, far, total in supply:
        print(f"  {kind:24s} need {count:3d}  within 20 um {near:4d}  within 40 um {far:4d}  free {total:5d}")
    # the cones of reconnected base pins, ranked by closeness to the pin: those
    # paths already carry base logic, so their patch cells take the nearest spares
    drivers = {}
    for name, pins in pin_nets.items():
        cell = cells[name]
        for pin, net in pins.items():
            if "register" not in cell and pin in cell["cell"].outputs:
                drivers[net] = name
    critical = {}
    frontier = [outputs[n] for n, t in enumerate(patch.targets) if t["instance"]]
    depth = 1000
    while frontier and depth > 0:
        following = []
        for net in frontier:
            name = drivers.get(net)
            if name is None or name in critical:
                continue
            critical[name] = depth
            following += [n for p, n in pin_nets[name].items() if p not in cells[name]["cell"].outputs]
        frontier = following
        depth -= 1
    if options.new_cells:
        place_new_cells(cells, patch_nets, fixed, spares, options)
    else:
        assign_spares(cells, patch_nets, fixed, spares, options, critical)

    # a used spare flop keeps its scan chain net on QN, which the patch reads
    chain = {}
    for number, key in enumerate(patch.registers):
        spare = cells[f"register_{number}"]["spare"]
        net = base_netlist.instances[spare].conns.get("QN")
        if net:
            chain[spare_outputs[number]] = net
            del pin_nets[f"register_{number}"]["QN"]
    for name, pins in pin_nets.items():
        for pin, net in pins.items():
            pins[pin] = chain.get(net, net)

    # actions
    actions = [("net", net) for net in sorted(set(n for pins in pin_nets.values() for n in pins.values()
                                                   if n not in existing and not n.startswith("1'b")),
                                              key=lambda n: int(n.rsplit("_", 1)[1]))]

    def tie_for(spare):
        if spare not in spares:
            place = cells[next(n for n in cells if cells[n]["spare"] == spare)]["new"]
            spare = min((s for s in spares if spares[s]["cluster"] in ties),
                        key=lambda s: distance(spares[s]["place"], place))
        cluster = spares[spare]["cluster"]
        if not ties.get(cluster):
            raise Failure(f"no tie-low net in cluster {cluster} for a constant input of {spare}")
        return ties[cluster][0]

    for name in sorted(cells, key=lambda n: cells[n]["spare"]):
        if "new" in cells[name]:
            x, y = cells[name]["new"]
            actions.append(("cell", cells[name]["spare"], cells[name]["type"], f"{x:.3f}", f"{y:.3f}"))
    for name in sorted(cells, key=lambda n: cells[n]["spare"]):
        spare = cells[name]["spare"]
        for pin, net in sorted(pin_nets[name].items()):
            if net == "1'b0":
                net = tie_for(spare)
            elif net == "1'b1":
                raise Failure(f"{spare} {pin} needs a constant one, which the spares do not offer")
            actions.append(("connect", spare, pin, net))
    for number, target in enumerate(patch.targets):
        if target["kind"] == "new_register":
            continue
        net = outputs[number]
        if net.startswith("1'b"):
            raise Failure(f"target {target['label']} is constant; tie it by hand")
        if target["instance"]:
            actions.append(("connect", target["instance"], target["pin"], net))
        else:
            raise Failure(f"output {target['label']} has no buffer to reconnect")

    # the patch as the layout stage will apply it, proved against the new netlist
    patched = read_verilog(options.base)
    rename = {cells[f"register_{n}"]["spare"]: new.registers[key] for n, key in enumerate(patch.registers)}
    apply_patch(patched, actions, library, rename)
    failing, total = derivation.verify(patched, library)
    if failing:
        raise Failure(f"the applied patch is not proved at {len(failing)} points, such as "
                      f"{', '.join(f'{k} {l}' for k, l in failing[:5])}")
    proof = f"the applied patch is proved equal to the new netlist at all {total} compare points by SAT sweeping"
    print(f"eco_patch: {proof}")

    # report
    elapsed = time.time() - started
    header = (f"written by scripts/eco_patch.py from {shown(options.base)} ({digest(options.base)}), "
              f"{shown(options.base_def)} ({digest(options.base_def)}) and {shown(options.new)} ({digest(options.new)})")
    comments = ["", "spares used: instance, type, location (um), distance to its pins' centroid (um), function"]
    for name in sorted(cells, key=lambda n: cells[n]["spare"]):
        cell = cells[name]
        place = cell["new"] if "new" in cell else spares[cell["spare"]]["place"]
        role = f"register {cell['register']}" if "register" in cell else ("new cell" if "new" in cell else "logic")
        comments.append(f"  {cell['spare']} {cell['type']} ({place[0]:.3f}, {place[1]:.3f}) {cell['distance']:.1f} {role}")
    comments.append("")
    comments.append(proof)
    comments.append("")
    comments.append("changed registers, mended inside their cones unless a reconnected pin below is theirs "
                    "('held': a hold mux on an ungated base register)")
    for key, held in derivation.changed_registers:
        comments.append(f"  {key}{' held' if held else ''}")
    comments.append("new registers on spare flops")
    for number, key in enumerate(patch.registers):
        spare = cells[f"register_{number}"]["spare"]
        unheld = new.registers[key] in derivation.unheld
        comments.append(f"  {key} on {spare}{' (no hold mux: it holds its value while its clock gate is shut)' if unheld else ''}")
    comments.append("dropped registers (left in place)")
    for key in derivation.dropped_registers:
        comments.append(f"  {key}")
    comments.append("changed clock gate enables")
    for gate in derivation.changed_gates:
        comments.append(f"  {gate}")
    comments.append("changed outputs and macro inputs")
    for bit in derivation.changed_outputs:
        comments.append(f"  {bit}")
    for name, pin in derivation.changed_macro_pins:
        comments.append(f"  {name}/{pin}")
    comments.append("reconnected base pins: instance pin, old net -> new net")
    for number, target in enumerate(patch.targets):
        if target["instance"]:
            comments.append(f"  {target['instance']} {target['pin']} {target['old']} -> {outputs[number]}")
    moved = {(t["instance"], t["pin"]) for t in patch.targets if t["instance"]}
    idle = sorted({base.driver[t["old"]][0] for t in patch.targets if t["instance"] and t["old"] in base.driver
                   and base.driver[t["old"]][0] and t["old"] not in base.outputs
                   and all(load in moved for load in base.loads.get(t["old"], []))})
    comments.append("base cells left in place without load")
    for name in idle:
        comments.append(f"  {name} {base_netlist.instances[name].cell}")
    comments.append("")
    comments.append("spares near the change's loads: type, need, free within 20 um, within 40 um, free in all")
    for kind, count, near, far, total in supply:
        comments.append(f"  {kind} {count} {near} {far} {total}")
    counts = defaultdict(int)
    for cell in cells.values():
        counts[cell["type"]] += 1
    comments.append("")
    added = sum(1 for cell in cells.values() if "new" in cell)
    used = f"{added} new cells and {sum(counts.values()) - added} spare cells" if added else f"{sum(counts.values())} spare cells"
    comments.append(f"size: {used} ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
                    f"{len(patch.registers)} registers, {sum(1 for t in patch.targets if t['instance'])} base pins reconnected, "
                    f"{sum(1 for a in actions if a[0] == 'net')} new nets; mapped by {how}")
    os.makedirs(os.path.dirname(os.path.abspath(options.patch)), exist_ok=True)
    write_patch(options.patch, header, actions, comments)
    if options.names:
        with open(options.names, "w") as file:
            for number, key in enumerate(patch.registers):
                file.write(f"{cells[f'register_{number}']['spare']} {new.registers[key]}\n")
    print(f"eco_patch: {used}, {len(patch.registers)} registers, "
          f"{sum(1 for t in patch.targets if t['instance'])} base pins reconnected; {options.patch} ({elapsed:.0f} s)")


def shown(path):
    """A path as the patch may record it: inside the checkout relative, else its last three parts."""
    full = os.path.abspath(path)
    if full.startswith(os.getcwd() + os.sep):
        return os.path.relpath(full)
    return os.path.join(*full.split(os.sep)[-3:])


def digest(path):
    with open(path, "rb") as file:
        return "sha256 " + hashlib.sha256(file.read()).hexdigest()[:12]


def read_names(path):
    rename = {}
    if path:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) != 2:
                    raise Failure(f"{path}: unparsed line: {line.strip()}")
                rename[words[0]] = words[1]
    return rename


def command_check(options):
    base_netlist = read_verilog(options.base)
    new_netlist = read_verilog(options.new)
    library = liberty_for(options.liberty, [base_netlist, new_netlist])
    hold = parse_hold(options.hold)
    base = Design(base_netlist, library, hold)
    new = Design(new_netlist, library, hold)
    patched = read_verilog(options.base)
    actions = read_patch(options.patch)
    library.update(liberty_for(options.liberty, [patched]))
    apply_patch(patched, actions, library, read_names(options.names))
    derivation = Derivation(base, new, {}, options)
    failing, total = derivation.verify(patched, library)
    if failing:
        raise Failure(f"the patched base is not proved equal to the new netlist at {len(failing)} of {total} "
                      f"compare points, such as {', '.join(f'{k} {l}' for k, l in failing[:5])}")
    print(f"eco_patch: the patched base is proved equal to the new netlist at all {total} compare points")


def command_apply(options):
    netlist = read_verilog(options.base)
    actions = read_patch(options.patch)
    library = liberty_for(options.liberty, [netlist])
    apply_patch(netlist, actions, library, read_names(options.names))
    write_verilog(netlist, options.out, f"{options.base} with {options.patch}, written by scripts/eco_patch.py")
    print(f"eco_patch: applied {len(actions)} actions; {options.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    derive = commands.add_parser("derive", help="derive the patch")
    derive.add_argument("--base", required=True, help="routed netlist of the base")
    derive.add_argument("--base-def", required=True)
    derive.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    derive.add_argument("--liberty", nargs="+", required=True)
    derive.add_argument("--patch", required=True)
    derive.add_argument("--work", required=True, help="folder for the logic before and after mapping")
    derive.add_argument("--mapper", help="command that maps IN.v onto the spare types as OUT.v")
    derive.add_argument("--names", help="file of spare flops and the registers they hold, for the proof")
    derive.add_argument("--hold", nargs="*", default=["scan_en=0"])
    derive.add_argument("--skip-outputs", nargs="*", default=["scan_out"])
    derive.add_argument("--clock", default="clk")
    derive.add_argument("--seed", default="eco")
    derive.add_argument("--cluster-bonus", type=float, default=2.0)
    derive.add_argument("--new-cells", action="store_true",
                        help="the logic as new cells of the kit at its loads, registers on spare flops (a base-layer change)")
    derive.add_argument("--candidates", type=int, default=3, help="base nets tried for each new net")
    derive.add_argument("--abc", default="yosys-abc")
    apply = commands.add_parser("apply", help="write the base netlist with the patch")
    apply.add_argument("--base", required=True)
    apply.add_argument("--patch", required=True)
    apply.add_argument("--liberty", nargs="+", required=True)
    apply.add_argument("--names", help="rename the spare flops to the registers they hold")
    apply.add_argument("--out", required=True)
    check = commands.add_parser("check", help="prove a patch applied to the base equal to the new netlist")
    check.add_argument("--base", required=True)
    check.add_argument("--new", required=True)
    check.add_argument("--patch", required=True)
    check.add_argument("--liberty", nargs="+", required=True)
    check.add_argument("--names", help="spare flops and the registers they hold")
    check.add_argument("--work", required=True)
    check.add_argument("--hold", nargs="*", default=["scan_en=0"])
    check.add_argument("--skip-outputs", nargs="*", default=["scan_out"])
    check.add_argument("--clock", default="clk")
    check.add_argument("--abc", default="yosys-abc")
    options = parser.parse_args()
    options.skip_outputs = set(getattr(options, "skip_outputs", []) or [])
    try:
        {"derive": command_derive, "apply": command_apply, "check": command_check}[options.command](options)
    except Failure as failure:
        print(f"eco_patch: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
