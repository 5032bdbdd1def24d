#!/usr/bin/env python3
# Functional patch between two syntheses

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import threading
from collections import defaultdict

import numpy

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def progress(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    # Read a Liberty function into a tree of ("var", name), ("const", bit), ("not", x) and (operator, [terms])
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function '{text}'")
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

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
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        value = parse_atom()
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return value
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if index[0] != len(tokens):
        raise ValueError(f"trailing tokens in function '{text}'")
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(term) for term in tree[1]) + ")"


def smt_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], names)})"
    return f"({kind} " + " ".join(smt_text(term, names) for term in tree[1]) + ")"


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.asynchronous = []
        self.clock_pins = []
        self.clock_gate = False

    @property
    def register(self):
        return self.next_state is not None


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cell(name, text):
    cell = Cell(name)
    stack = []
    pin = None
    direction = {}
    functions = {}
    for line in text.split("\n"):
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "pin" and len(stack) == 2:
                pin = argument
            if kind in ("ff", "latch") and len(stack) == 2:
                cell.state = [part.strip() for part in argument.split(",")]
                pin = None
            if line.count("}") and line.rfind("}") > line.find("{"):
                stack.pop()
            continue
        closing = line.count("}")
        attribute = ATTRIBUTE.match(line)
        if attribute and len(stack) == 2:
            key, value = attribute.group(1), attribute.group(2).strip()
            if stack[-1] == "pin" and pin is not None:
                if key == "direction":
                    direction[pin] = value
                elif key in ("function", "state_function"):
                    functions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.append(pin)
            elif stack[-1] == "ff":
                if key == "next_state":
                    cell.next_state = parse_function(value)
                elif key in ("clear", "preset"):
                    cell.asynchronous.append(value)
                elif key == "clocked_on":
                    cell.clock_pins.extend(re.findall(r"[A-Za-z_]\w*", value))
        if attribute and len(stack) == 1 and attribute.group(1) == "clock_gating_integrated_cell":
            cell.clock_gate = True
        for _ in range(closing):
            if stack:
                stack.pop()
    for pin_name, kind in direction.items():
        if kind == "input":
            cell.inputs.append(pin_name)
        elif kind == "output":
            cell.outputs[pin_name] = parse_function(functions[pin_name]) if pin_name in functions else None
    cell.asynchronous_pins = sorted(set().union(set(), *(variables(parse_function(value)) for value in cell.asynchronous)))
    cell.data_pins = [pin for pin in cell.inputs if pin not in cell.clock_pins and pin not in cell.asynchronous_pins]
    return cell


def read_liberty(paths, wanted):
    cells = {}
    start = re.compile(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        text = open(path).read()
        found = list(start.finditer(text))
        for number, match in enumerate(found):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = found[number + 1].start() if number + 1 < len(found) else len(text)
            cells[name] = read_cell(name, text[match.start():end])
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot read Verilog at '{text[position:position + 60]}'")
            return tokens
        token = match.group(1)
        if token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
        position = match.end()
        if position >= length:
            return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read(self, path):
        tokens = tokenize(open(path).read())
        position = 0

        def expect(token):
            nonlocal position
            if tokens[position] != token:
                raise ValueError(f"{path}: expected {token}, found {tokens[position]}")
            position += 1

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                parts = []
                while tokens[position] != "}":
                    parts.extend(expression())
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return parts
            position += 1
            match = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_xXzZ]+)", token)
            if match:
                width = int(match.group(1))
                value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
                return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{token}[{index}]" for index in range(high, low + step, step)]
                position += 3
                return [f"{token}[{high}]"]
            return self.bits(token)

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if width:
                        self.widths[name] = width
                    if token == "input":
                        self.inputs.extend(self.bits(name))
                    elif token == "output":
                        self.outputs.extend(self.bits(name))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                master = token
                name = tokens[position + 1]
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = expression() if tokens[position] != ")" else []
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.instances[name] = (master, connections)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# Design graph of one netlist
# Start points: input ports, register and clock gate outputs, black box outputs and constants.
# Endpoints: output ports, black box inputs, a register's next state and asynchronous pins, a clock
# gate's enables. Each endpoint is a function tree over the nets at its cell's pins.

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.pins = {}
        self.driver = {}
        self.starts = {}
        self.endpoints = {}
        self.gates = {}
        self.registers = {}
        self.blackboxes = {}
        self.build()
        self.ordered = self.order()

    def pin_bits(self, pins):
        found = []
        for pin, nets in pins.items():
            if len(nets) == 1:
                found.append((pin, pin, self.netlist.resolve(nets[0])))
            else:
                for bit, net in enumerate(reversed(nets)):
                    found.append((pin, f"{pin}[{bit}]", self.netlist.resolve(net)))
        return found

    def build(self):
        netlist = self.netlist
        for name in netlist.inputs:
            self.starts[name] = ("port", name)
            self.driver[name] = ("port", name)
        for name, (master, pins) in netlist.instances.items():
            self.pins[name] = self.pin_bits(pins)
            cell = self.cells.get(master)
            if cell is None:
                self.blackboxes[name] = master
                continue
            if cell.register or cell.clock_gate:
                self.registers[name] = cell
            else:
                self.gates[name] = cell
            for pin, bit, net in self.pins[name]:
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
        if self.blackboxes:
            progress(f"{netlist.path}: black boxes {', '.join(sorted(set(self.blackboxes.values())))}")

        # Take a black box pin as its net's driver where nothing else drives the net
        for name in self.blackboxes:
            for pin, bit, net in self.pins[name]:
                if net not in self.driver and not net.startswith("1'b"):
                    self.driver[net] = (name, bit)
                    self.starts[net] = ("block", name, bit)
                else:
                    self.endpoints[("block", name, bit)] = (("var", "P"), {"P": net})

        for name in netlist.outputs:
            self.endpoints[("port", name)] = (("var", "P"), {"P": netlist.resolve(name)})
        for name, cell in self.registers.items():
            nets = {pin: net for pin, bit, net in self.pins[name]}
            for pin in cell.outputs:
                if pin in nets:
                    self.starts[nets[pin]] = ("register", name, pin)
            if cell.register:
                self.endpoints[(("register", name, "next_state"))] = (
                    cell.next_state, {pin: nets[pin] for pin in variables(cell.next_state)})
            for pin in cell.asynchronous_pins if cell.register else [p for p in cell.inputs if p not in cell.clock_pins]:
                if pin in nets:
                    self.endpoints[("register", name, pin)] = (("var", "P"), {"P": nets[pin]})

        # Constants: tie cells and literal bits
        for name, cell in self.gates.items():
            if not cell.inputs:
                for pin, bit, net in self.pins[name]:
                    if pin in cell.outputs:
                        self.starts[net] = ("constant", cell.outputs[pin][1])
        for name in netlist.instances:
            for pin, bit, net in self.pins[name]:
                if net.startswith("1'b"):
                    self.starts[net] = ("constant", int(net[3]))

    def gate_inputs(self, name):
        cell = self.gates[name]
        return [(pin, net) for pin, bit, net in self.pins[name] if pin in cell.inputs]

    def gate_outputs(self, name):
        cell = self.gates[name]
        return [(pin, net) for pin, bit, net in self.pins[name] if pin in cell.outputs]

    def order(self):
        # Order the gates so that each follows the gates that drive it
        pending = {}
        users = defaultdict(list)
        for name in self.gates:
            count = 0
            for pin, net in self.gate_inputs(name):
                source = self.driver.get(net)
                if source is None and net not in self.starts:
                    raise RuntimeError(f"{self.netlist.path}: {name}/{pin} reads undriven net {net}")
                if net not in self.starts and source[0] in self.gates:
                    count += 1
                    users[source[0]].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(ordered) != len(self.gates):
            raise RuntimeError(f"{self.netlist.path}: combinational loop through {len(self.gates) - len(ordered)} gates")
        return ordered

    def start_keys(self):
        return [key for start in self.starts.values() for key in self.start_tree(start)[1].values()]

    def start_tree(self, start):
        # Function of a start net over the start variables
        kind = start[0]
        if kind == "constant":
            return ("const", start[1]), {}
        if kind == "register":
            cell = self.registers[start[1]]
            tree = cell.outputs[start[2]]
            if cell.clock_gate:
                return ("var", "C"), {"C": ("clock", start[1])}
            names = {cell.state[0]: ("state", start[1])}
            if len(cell.state) > 1:
                tree = substitute(tree, cell.state[1], ("not", ("var", cell.state[0])))
            return tree, names
        return ("var", "P"), {"P": start}

    # Simulation

    def simulate(self, stimulus):
        values = {}
        for net, start in self.starts.items():
            tree, names = self.start_tree(start)
            values[net] = evaluate(tree, {var: stimulus(key) for var, key in names.items()})
        for name in self.ordered:
            cell = self.gates[name]
            inputs = {pin: values[net] for pin, net in self.gate_inputs(name)}
            for pin, net in self.gate_outputs(name):
                if net not in self.starts:
                    values[net] = evaluate(cell.outputs[pin], inputs, (cell.name, pin))
        found = {}
        for key, (tree, nets) in self.endpoints.items():
            found[key] = evaluate(tree, {var: values[net] for var, net in nets.items()})
        return found

    # Structure, as numbers shared by both designs

    def structure(self, table):
        def number(item):
            return table.setdefault(item, len(table))

        ids = {}
        for net, start in self.starts.items():
            tree, names = self.start_tree(start)
            ids[net] = number(("start", repr(tree), tuple(sorted(names.items()))))
        for name in self.ordered:
            cell = self.gates[name]
            inputs = tuple(sorted((pin, ids[net]) for pin, net in self.gate_inputs(name)))
            for pin, net in self.gate_outputs(name):
                if net not in self.starts:
                    ids[net] = number(("gate", repr(cell.outputs[pin]), inputs))
        return {key: number(("end", repr(tree), tuple(sorted((var, ids[net]) for var, net in nets.items()))))
                for key, (tree, nets) in self.endpoints.items()}

    def cone(self, nets):
        # Gates in the fan-in of the nets down to the start points, tie cells included, and the start nets reached
        gates = set()
        starts = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if net in self.starts:
                if self.starts[net][0] == "constant" and source and source[0] in self.gates:
                    gates.add(source[0])
                else:
                    starts.add(net)
                continue
            gates.add(source[0])
            stack.extend(net for pin, net in self.gate_inputs(source[0]))
        return gates, starts

    # Satisfiability text of a cone, with every symbol prefixed

    def smt_definitions(self, gates, starts, prefix, declared):
        lines = []
        for net in sorted(starts):
            tree, names = self.start_tree(self.starts[net])
            symbols = {}
            for var, key in names.items():
                symbol = "|s " + " ".join(str(part) for part in key) + "|"
                if symbol not in declared:
                    declared.add(symbol)
                    lines.append(f"(declare-const {symbol} Bool)")
                symbols[var] = symbol
            lines.append(f"(define-fun |{prefix} {net}| () Bool {smt_text(tree, symbols)})")
        for name in self.ordered:
            if name not in gates:
                continue
            cell = self.gates[name]
            symbols = {pin: f"|{prefix} {net}|" for pin, net in self.gate_inputs(name)}
            for pin, net in self.gate_outputs(name):
                if net in self.starts and self.starts[net][0] != "constant":
                    continue
                tree = cell.outputs[pin] if net not in self.starts else ("const", self.starts[net][1])
                lines.append(f"(define-fun |{prefix} {net}| () Bool {smt_text(tree, symbols)})")
        return lines

    def endpoint_smt(self, key, prefix):
        tree, nets = self.endpoints[key]
        return smt_text(tree, {var: f"|{prefix} {net}|" for var, net in nets.items()})


def substitute(tree, name, replacement):
    if tree[0] == "var":
        return replacement if tree[1] == name else tree
    if tree[0] == "const":
        return tree
    if tree[0] == "not":
        return ("not", substitute(tree[1], name, replacement))
    return (tree[0], [substitute(term, name, replacement) for term in tree[1]])


COMPILED = {}


def evaluate(tree, values, key=None):
    key = key or repr(tree)
    if key not in COMPILED:
        COMPILED[key] = compile(python_text(tree), str(key), "eval")
    return eval(COMPILED[key], {}, {"v": values, "M": MASK})


# Start values by word
# Plain random values almost never meet an equality of several bits (an opcode and an address, say),
# so each vector also gives every word of start points (the bits of one bus, register or port)
# zero, all ones, a small count, a single one or their complements.
MODE_WEIGHTS = [0.4, 0.1, 0.1, 0.15, 0.1, 0.1, 0.05]


def word_of(key):
    if key[0] in ("state", "clock"):
        text = key[1].split("$")[0]
    elif key[0] == "port":
        text = key[1]
    else:
        text = f"{key[1]}/{key[2]}"
    match = re.match(r"(.*)\[(\d+)\]$", text)
    return (match.group(1), int(match.group(2))) if match else (text, 0)


class Stimulus:
    def __init__(self, seed, keys):
        self.seed = seed
        self.widths = defaultdict(lambda: 1)
        for key in keys:
            word, bit = word_of(key)
            self.widths[word] = max(self.widths[word], bit + 1)
        self.cache = {}

    def word_values(self, word, width):
        digest = hashlib.sha256(repr((self.seed, word)).encode()).digest()
        generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
        modes = generator.choice(len(MODE_WEIGHTS), WIDTH, p=MODE_WEIGHTS)
        small = generator.integers(0, 16, WIDTH)
        position = generator.integers(0, width, WIDTH)
        values = []
        for bit in range(width):
            random_bits = generator.integers(0, 2, WIDTH).astype(bool)
            small_bit = ((small >> bit) & 1).astype(bool) if bit < 4 else numpy.zeros(WIDTH, dtype=bool)
            one_hot = position == bit
            choices = [random_bits, numpy.zeros(WIDTH, dtype=bool), numpy.ones(WIDTH, dtype=bool),
                       small_bit, ~small_bit, one_hot, ~one_hot]
            lanes = numpy.choose(modes, choices)
            values.append(int.from_bytes(numpy.packbits(lanes, bitorder="little").tobytes(), "little"))
        return values

    def __call__(self, key):
        word, bit = word_of(key)
        if word not in self.cache:
            self.cache[word] = self.word_values(word, self.widths[word])
        return self.cache[word][bit]


# Exact check of the endpoints that simulation could not tell apart
# Every endpoint whose structure differs goes to the solver, because simulation alone can miss a change
# behind a rare condition: release 1.2's counters clear only on a frame's state, opcode and address
# together, which no random vector met. Each job gets every n-th endpoint, which evens out their times.

def solver_script(base, new, keys, timeout_s):
    declared = set()
    base_gates, base_starts = base.cone([net for key in keys for net in base.endpoints[key][1].values()])
    new_gates, new_starts = new.cone([net for key in keys for net in new.endpoints[key][1].values()])
    lines = [f"(set-option :timeout {int(timeout_s * 1000)})"]
    lines += base.smt_definitions(base_gates, base_starts, "b", declared)
    lines += new.smt_definitions(new_gates, new_starts, "n", declared)
    for key in keys:
        lines.append(f"(push 1)\n(assert (xor {base.endpoint_smt(key, 'b')} {new.endpoint_smt(key, 'n')}))\n(check-sat)\n(pop 1)")
    return "\n".join(lines) + "\n"


def prove(base, new, keys, timeout_s, jobs):
    if not keys:
        return {}
    shares = [keys[index::jobs] for index in range(min(jobs, len(keys)))]
    results = [None] * len(shares)

    def run(index, script):
        results[index] = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True)

    threads = [threading.Thread(target=run, args=(index, solver_script(base, new, share, timeout_s)))
               for index, share in enumerate(shares)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    answers = {}
    for share, result in zip(shares, results):
        output, errors = result.stdout, result.stderr
        words = output.split()
        if len(words) != len(share) or any(word not in ("sat", "unsat", "unknown") for word in words):
            raise RuntimeError(f"the solver answered {output[:200]!r} {errors[:200]!r}")
        answers.update(zip(share, words))
    return answers


def endpoint_name(key):
    return f"{key[1]}/{key[2]}" if len(key) > 2 else key[1]


def label(key):
    name = key[1].split("$")[0] if key[0] == "register" else endpoint_name(key)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # Read both netlists and the functions of their cells
    progress(f"reading {arguments.base}")
    base_netlist = Netlist(arguments.base)
    progress(f"reading {arguments.new}")
    new_netlist = Netlist(arguments.new)
    masters = {master for netlist in (base_netlist, new_netlist) for master, pins in netlist.instances.values()}
    paths = sorted(path for pattern in arguments.lib for path in glob.glob(pattern))
    progress(f"reading {len(masters)} masters from {len(paths)} Liberty files")
    cells = read_liberty(paths, masters)
    base = Design(base_netlist, cells)
    new = Design(new_netlist, cells)
    for title, design in (("base", base), ("new", new)):
        progress(f"{title}: {len(design.gates)} gates, {len(design.registers)} registers and clock gates, "
                 f"{len(design.blackboxes)} black boxes, {len(design.starts)} start nets, {len(design.endpoints)} endpoints")

    # Pair the start points and endpoints by name
    base_starts = {start for start in base.starts.values() if start[0] != "constant"}
    new_starts = {start for start in new.starts.values() if start[0] != "constant"}
    if base_starts != new_starts:
        raise RuntimeError(f"start points differ between the netlists, first {sorted(base_starts ^ new_starts)[:5]}")
    if set(base.registers) != set(new.registers):
        raise RuntimeError("register names differ between the netlists, so the patch would need a new register")
    if set(base.endpoints) != set(new.endpoints):
        raise RuntimeError(f"endpoints differ between the netlists, first {sorted(set(base.endpoints) ^ set(new.endpoints))[:5]}")

    # Simulate both netlists on the same start values
    changed = set()
    for round_number in range(arguments.rounds):
        stimulus = Stimulus(round_number, base.start_keys() + new.start_keys())
        base_values = base.simulate(stimulus)
        new_values = new.simulate(stimulus)
        found = {key for key in base_values if base_values[key] != new_values[key]}
        progress(f"round {round_number + 1}: {WIDTH} vectors, {len(found)} endpoints differ")
        changed |= found

    progress(f"{len(changed)} endpoints differ in simulation")

    # Prove the endpoints whose structure differs but whose simulation agrees
    table = {}
    base_structure = base.structure(table)
    new_structure = new.structure(table)
    candidates = sorted(key for key in base.endpoints if key not in changed and base_structure[key] != new_structure[key])
    progress(f"{len(candidates)} more endpoints differ in structure, checked by the solver")
    answers = prove(base, new, candidates, arguments.timeout, arguments.jobs)
    for answer in ("sat", "unsat", "unknown"):
        progress(f"solver: {sum(1 for value in answers.values() if value == answer)} {answer}")
    undecided = sorted(key for key, answer in answers.items() if answer == "unknown")
    for key in undecided:
        progress(f"undecided, patched as changed: {endpoint_name(key)}")
    changed |= {key for key, answer in answers.items() if answer != "unsat"}
    if not changed:
        raise RuntimeError("no endpoint differs, so there is nothing to patch")

    # Print the changed endpoints by word
    groups = defaultdict(list)
    for key in sorted(changed):
        groups[label(key)].append(key)
    for name, keys in sorted(groups.items()):
        progress(f"changed {name}: {len(keys)} bits")
    for key in sorted(changed):
        if key[0] != "register":
            raise RuntimeError(f"{endpoint_name(key)} changes, which a register patch does not cover")

    # Collect the cones of the changed endpoints in each netlist
    targets = []
    for key in sorted(changed):
        tree, nets = new.endpoints[key]
        targets.extend((key[1], pin, net) for pin, net in sorted(nets.items()))
    new_gates, new_starts_reached = new.cone([net for register, pin, net in targets])
    base_gates, base_starts_reached = base.cone([net for key in changed for net in base.endpoints[key][1].values()])
    progress(f"patch: {len(new_gates)} cells in the new netlist's cones, from {len(new_starts_reached)} start nets")
    progress(f"old cones: {len(base_gates)} cells in the base netlist's cones, from {len(base_starts_reached)} start nets")

    # Name the patch's nets and cells
    net_names = {}
    for net in sorted(new_starts_reached):
        net_names[net] = f"eco_net_{len(net_names) + 1}"
    gate_names = {}
    for name in sorted(new_gates):
        gate_names[name] = f"eco_cell_{len(gate_names) + 1}"
        for pin, net in new.gate_outputs(name):
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names) + 1}"

    # Write the patch
    lines = [
        "# Functional patch",
        f"# base {arguments.base}",
        f"# new {arguments.new}",
    ]
    for net in sorted(new_starts_reached, key=lambda net: int(net_names[net].split("_")[-1])):
        start = new.starts[net]
        if start[0] == "register":
            lines.append(f"start {net_names[net]} register {{{start[1]}}} {start[2]}")
        elif start[0] == "port":
            lines.append(f"start {net_names[net]} port {{{start[1]}}}")
        elif start[0] == "block":
            lines.append(f"start {net_names[net]} block {{{start[1]}}} {{{start[2]}}}")
        else:
            raise RuntimeError(f"a literal constant {net} feeds the patch")
    for name in sorted(new_gates, key=lambda name: int(gate_names[name].split("_")[-1])):
        pins = [f"{pin} {net_names[net]}" for pin, net in new.gate_inputs(name) + new.gate_outputs(name) if net in net_names]
        lines.append(f"cell {gate_names[name]} {new.gates[name].name} {{{' '.join(pins)}}} {{{name}}}")
    for register, pin, net in targets:
        lines.append(f"drive {{{register}}} {pin} {net_names[net]}")
    lines.append(f"count changed {len(changed)}")
    lines.append(f"count patch {len(new_gates)}")
    lines.append(f"count old {len(base_gates)}")
    with open(arguments.out + ".new", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    progress(f"wrote {arguments.out}: {len(changed)} changed endpoints, {len(new_gates)} patch cells, "
             f"{len(base_gates)} cells in the old cones")


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, ValueError) as error:
        print(f"eco_patch: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
