#!/usr/bin/env python3

import argparse
import csv
import gzip
import itertools
import random
import re
import shutil
import subprocess
import sys

from capture_compare import Dump, GateMap, read_patterns
from stuck_enables import analyse, read_faults

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
BENCH_TIE = re.compile(r"\.(\w+)\s*\(\s*(\d+)'([bdh])([0-9a-fA-F_]+)\s*\)")
GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(direction|function|next_state|clear|preset|clear_preset_var1|data_in|enable)\s*:\s*"?([^";]*)"?\s*;')
MACRO_CELL = re.compile(r"fakeram_\w+|fakeregfile_\w+$")

# Ports the bench drives in capture: the pulse comes after the enables and data inputs settle, so both
# clocks are low, SE is low and scan_mode high. The scan inputs still hold the last shifted bits.
CAPTURE_PORTS = {"clk": 0, "ring_clk": 0, "scan_en": 0, "scan_mode": 1}
FREE_PORTS = ("scan_in",)

# Sources that no scan load sets, in the order in which they are freed to find why a fault is unreachable.
KINDS = {"memory": "memory read data", "register": "non-scan registers", "held": "inputs held in capture"}


def fail(message):
    sys.exit(f"capture_directed: {message}")


class Pending(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# LIBERTY
# Functions of the kit's cells: each output pin's function, and the ff or latch group behind it.
class Cell:
    def __init__(self):
        self.direction = {}
        self.function = {}
        self.state = None       # (kind, variables, attributes) of an ff or latch group


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack, cell, owner = [], None, None
        with opener(path, "rt") as source:
            for line in source:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = Cell() if name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and len(stack) == 2:
                        if kind in ("pin", "bus"):
                            owner = name
                        elif kind in ("ff", "latch"):
                            owner = None
                            cell.state = (kind, [part.strip() for part in name.split(",")], {})
                    stack.append(kind)
                elif cell is not None and len(stack) == 3:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if stack[-1] in ("pin", "bus") and key == "direction":
                            cell.direction[owner] = value.strip()
                        elif stack[-1] in ("pin", "bus") and key == "function":
                            cell.function[owner] = value.strip()
                        elif stack[-1] in ("ff", "latch"):
                            cell.state[2][key] = value.strip()
                opened = line.count("{") - (1 if group else 0)
                closed = line.count("}")
                stack.extend(["other"] * max(opened, 0))
                for _ in range(closed):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


# Liberty boolean expression to a nested tuple: ("pin", name), ("const", b), ("not", e), ("and"|"or"|"xor", a, b).
def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function {text!r} not understood")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"function {text!r}: no closing bracket")
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"function {text!r} not understood at {token!r}")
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
        while peek() in ("*", "&") or (peek() and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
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
    if peek() is not None:
        raise ValueError(f"function {text!r}: trailing {peek()!r}")
    return tree


# LOGIC
# A shared graph of the cones. Node 0 is false and 1 is true; constants fold as the graph is built.
class Logic:
    def __init__(self):
        self.nodes = [("const", 0), ("const", 1)]
        self.index = {self.nodes[0]: 0, self.nodes[1]: 1}
        self.leaves = {}        # node -> (kind, name, held value)

    def make(self, node):
        if node not in self.index:
            self.index[node] = len(self.nodes)
            self.nodes.append(node)
        return self.index[node]

    def leaf(self, kind, name, value=None):
        number = self.make(("leaf", kind, name))
        self.leaves[number] = (kind, name, value)
        return number

    def negate(self, a):
        if a < 2:
            return 1 - a
        if self.nodes[a][0] == "not":
            return self.nodes[a][1]
        return self.make(("not", a))

    def conjoin(self, *terms):
        kept = []
        for term in terms:
            if term == 0:
                return 0
            if term != 1 and term not in kept:
                kept.append(term)
        if not kept:
            return 1
        return kept[0] if len(kept) == 1 else self.make(("and",) + tuple(sorted(kept)))

    def disjoin(self, *terms):
        return self.negate(self.conjoin(*(self.negate(term) for term in terms)))

    def differ(self, a, b):
        if a < 2 and b < 2:
            return a ^ b
        if a < 2:
            return b if a == 0 else self.negate(b)
        if b < 2:
            return a if b == 0 else self.negate(a)
        return self.make(("xor",) + tuple(sorted((a, b))))

    def select(self, condition, then, otherwise):
        return self.disjoin(self.conjoin(condition, then), self.conjoin(self.negate(condition), otherwise))

    def expression(self, tree, values):
        kind = tree[0]
        if kind == "const":
            return tree[1]
        if kind == "pin":
            if tree[1] not in values:
                raise ValueError(f"pin {tree[1]} is not connected")
            return values[tree[1]]()
        if kind == "not":
            return self.negate(self.expression(tree[1], values))
        first, second = self.expression(tree[1], values), self.expression(tree[2], values)
        if kind == "and":
            return self.conjoin(first, second)
        if kind == "or":
            return self.disjoin(first, second)
        return self.differ(first, second)

    def cone(self, roots):
        seen, stack = set(), list(roots)
        while stack:
            number = stack.pop()
            if number in seen or number < 2:
                continue
            seen.add(number)
            node = self.nodes[number]
            if node[0] != "leaf":
                stack.extend(node[1:])
        return sorted(seen)


# NETLIST
class Design:
    def __init__(self, netlist, liberty_paths, bench, chain_flops):
        with open(netlist) as source:
            text = source.read()
        self.cells, self.driver = {}, {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    pins[pin] = [unescape(part) for part in net[1:-1].split(",")]
                else:
                    pins[pin] = unescape(net)
            self.cells[unescape(name)] = (master, pins)
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.library = read_liberty(liberty_paths, {master for master, _ in self.cells.values()})
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                direction = self.library[master].direction.get(pin)
                if direction is None:
                    fail(f"{name}: pin {pin} of {master} has no direction")
                if direction != "output":
                    continue
                for bit, net in enumerate(nets if isinstance(nets, list) else [nets]):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin, bit)

        # Inputs tied in the bench, then the capture controls
        with open(bench) as source:
            ties = BENCH_TIE.findall(source.read())
        self.held = {}
        for port, width, base, value in ties:
            number = int(value.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
            for bit in range(int(width)):
                name = port if int(width) == 1 else f"{port}[{bit}]"
                self.held[name] = (number >> bit) & 1
        for name, direction in self.ports.items():
            base = name.split("[")[0]
            if direction != "input" or base in FREE_PORTS:
                continue
            if base in CAPTURE_PORTS:
                self.held[name] = CAPTURE_PORTS[base]
            elif name not in self.held:
                fail(f"input {name} is neither tied in {bench} nor a capture control")
        self.chain_flops = chain_flops      # instance -> (chain, position)
        self.logic = Logic()
        self.nets = {}

    def net(self, name):
        if name in self.nets:
            return self.nets[name]
        stack = [name]
        # Iterative walk, because the cones are deeper than Python's recursion allows.
        while stack:
            net = stack[-1]
            if net in self.nets:
                stack.pop()
                continue
            try:
                self.nets[net] = self.source(net)
                stack.pop()
            except Pending as missing:
                needed = missing.args[0]
                if needed in stack:
                    fail(f"combinational loop through {needed}")
                stack.append(needed)
        return self.nets[name]

    # The node of one net, or Pending naming a net whose node is needed first.
    def source(self, net):
        logic = self.logic
        if net not in self.driver:
            if self.ports.get(net) != "input":
                fail(f"net {net} has no driver")
            base = net.split("[")[0]
            if base in CAPTURE_PORTS:
                return CAPTURE_PORTS[base]
            if base in FREE_PORTS:
                return logic.leaf("free", net)
            return logic.leaf("held", net, self.held[net])
        instance, pin, bit = self.driver[net]
        master, pins = self.cells[instance]
        cell = self.library[master]
        if MACRO_CELL.match(master):
            return logic.leaf("memory", f"{instance} {pin}[{len(pins[pin]) - 1 - bit}]")
        values = {}
        for other, other_net in pins.items():
            if isinstance(other_net, str) and cell.direction.get(other) == "input":
                values[other] = self.known(other_net)
        if pin not in cell.function:
            fail(f"{instance}: {master} pin {pin} has no function")
        tree = parse_expression(cell.function[pin])
        if cell.state is not None:
            state = self.state(instance, master, cell, values)
            for variable, node in state.items():
                values[variable] = lambda node=node: node
        for output, function in cell.function.items():
            if output != pin and output not in values and cell.direction.get(output) == "output":
                values[output] = lambda function=function: logic.expression(parse_expression(function), values)
        return logic.expression(tree, values)

    def known(self, net):
        def lookup():
            if net not in self.nets:
                raise Pending(net)
            return self.nets[net]
        return lookup

    # State variables of a flop or latch just before the capture edge.
    def state(self, instance, master, cell, values):
        logic = self.logic
        kind, variables, attributes = cell.state
        if instance in self.chain_flops:
            # The load sets what D carries into the flop, so the state takes the next_state function of
            # that value with SE low, which must not depend on SI.
            if kind != "ff":
                fail(f"scan flop {instance} is a {master}")
            loaded = logic.leaf("scan", instance)
            next_state = parse_expression(attributes["next_state"])
            first, other = (logic.expression(next_state, {"D": lambda: loaded, "SE": lambda: 0, "SI": lambda: bit})
                            for bit in (0, 1))
            if first != other:
                fail(f"{master}: the next state depends on SI with SE low")
            return {variables[0]: first, variables[1]: logic.negate(first)}
        unknown = logic.leaf("register", instance)
        if kind == "ff":
            clear = logic.expression(parse_expression(attributes["clear"]), values) if "clear" in attributes else 0
            preset = logic.expression(parse_expression(attributes["preset"]), values) if "preset" in attributes else 0
            both = {"L": 0, "H": 1}.get(attributes.get("clear_preset_var1", "L"), 0)
            first = logic.select(logic.conjoin(clear, preset), both,
                                 logic.select(clear, 0, logic.select(preset, 1, unknown)))
        else:
            enable = logic.expression(parse_expression(attributes["enable"]), values)
            first = logic.select(enable, logic.expression(parse_expression(attributes["data_in"]), values), unknown)
        return {variables[0]: first, variables[1]: logic.negate(first)}


# Values of some nodes in one load, None where a source that no load sets decides.
def evaluate(logic, roots, scan_bit):
    values = {0: 0, 1: 1}
    for number in logic.cone(roots):
        node = logic.nodes[number]
        if node[0] == "leaf":
            kind, name, value = logic.leaves[number]
            values[number] = scan_bit(name) if kind == "scan" else value if kind == "held" else None
        elif node[0] == "not":
            values[number] = None if values[node[1]] is None else 1 - values[node[1]]
        elif node[0] == "and":
            arguments = [values[arg] for arg in node[1:]]
            values[number] = 0 if 0 in arguments else None if None in arguments else 1
        else:
            first, second = values[node[1]], values[node[2]]
            values[number] = None if first is None or second is None else first ^ second
    return [values[root] for root in roots]


# SOLVER
# One query to Z3. The scan bits and the sources in freed are chosen, every memory output, non-scan
# register and scan input may take any value, and the other inputs keep the values the bench holds.
def solve(logic, root, freed, seconds):
    if root == 0:
        return None
    nodes = logic.cone([root]) if root > 1 else []
    leaves = [number for number in nodes if number in logic.leaves]
    names = {number: f"n{number}" for number in nodes}
    chosen, bound, lines = [], [], ["(set-option :produce-models true)"]
    for number in leaves:
        kind, _, value = logic.leaves[number]
        if kind == "scan" or number in freed:
            chosen.append(number)
            lines.append(f"(declare-const {names[number]} Bool)")
        elif kind == "held":
            lines.append(f"(define-fun {names[number]} () Bool {'true' if value else 'false'})")
        else:
            bound.append(number)

    # Inner nodes, one let a level so that every binding uses names of lower levels only
    level = {}
    for number in nodes:
        node = logic.nodes[number]
        level[number] = 0 if number in logic.leaves else 1 + max(level[arg] for arg in node[1:])

    def term(number):
        if number < 2:
            return "true" if number else "false"
        return names[number]

    body = term(root)
    for depth in sorted({value for value in level.values() if value > 0}, reverse=True):
        bindings = []
        for number in nodes:
            if level[number] != depth:
                continue
            node = logic.nodes[number]
            arguments = " ".join(term(arg) for arg in node[1:])
            bindings.append(f"({names[number]} ({'distinct' if node[0] == 'xor' else node[0]} {arguments}))")
        body = f"(let ({' '.join(bindings)}) {body})"
    if bound:
        body = f"(forall ({' '.join(f'({names[number]} Bool)' for number in bound)}) {body})"
    lines.append(f"(assert {body})")
    lines.append("(check-sat)")
    if chosen:
        lines.append(f"(get-value ({' '.join(names[number] for number in chosen)}))")
    result = subprocess.run(["z3", "-in", f"-T:{seconds}"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answer = result.stdout.split("\n", 1)
    if answer[0].strip() == "unsat":
        return None
    if answer[0].strip() != "sat":
        fail(f"Z3 answered {answer[0].strip() or result.stderr.strip()!r}")
    values = dict(re.findall(r"\((n\d+) (true|false)\)", answer[1] if len(answer) > 1 else ""))
    model = {}
    for number in chosen:
        if names[number] not in values:
            fail(f"Z3 gave no value for {names[number]}")
        model[number] = values[names[number]] == "true"
    return model


# FAULTS
def fault_query(design, gate_map, gate, value):
    logic = design.logic
    pins = {}
    for number in set(gate_map.path(gate)) | {number for number in range(len(gate_map.gates))
                                                if gate in gate_map.path(number)}:
        _, cell_pins = design.cells[gate_map.gates[number][0]]
        pins[number] = (design.net(cell_pins["ENA"]), design.net(cell_pins["SE"]))

    # Every gate above must be open, and this one's enable must differ from the stuck value with SE low
    enable, test = pins[gate]
    excited = logic.conjoin(logic.differ(enable, value), logic.negate(test),
                            *(logic.disjoin(*pins[number]) for number in gate_map.path(gate)[1:]))

    # Some register behind it, whose gates below are open, must have D unlike the value it holds
    changes = []
    for chain, position, name, _, nearest in gate_map.flops:
        path = gate_map.path(nearest)
        if gate not in path:
            continue
        below = path[:path.index(gate)]
        loaded = logic.leaf("scan", name)
        data = design.net(design.cells[name][1]["D"])
        changes.append(logic.conjoin(logic.differ(data, loaded), *(logic.disjoin(*pins[number]) for number in below)))
    return excited, logic.conjoin(excited, logic.disjoin(*changes))


# A fault that no load reaches: the fewest kinds of source that, set freely, would reach it, and within
# them the sources that cannot be left as they are.
def reason(logic, excited, query, value, seconds):
    support = [number for number in logic.cone([query]) if number in logic.leaves]
    for size in range(1, len(KINDS) + 1):
        for kinds in itertools.combinations(KINDS, size):
            freed = {number for number in support if logic.leaves[number][0] in kinds}
            if not freed or solve(logic, query, freed, seconds) is None:
                continue
            for number in sorted(freed, key=lambda number: logic.leaves[number][1]):
                if solve(logic, query, freed - {number}, seconds) is not None:
                    freed.discard(number)
            parts = []
            for kind in kinds:
                names = sorted(logic.leaves[number][1] for number in freed if logic.leaves[number][0] == kind)
                if names:
                    shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
                    parts.append(f"{KINDS[kind]} ({shown})")
            return "depends on " + " and ".join(parts)
    every = {number for number in support if logic.leaves[number][0] in KINDS}
    if solve(logic, excited, every, seconds) is None:
        return f"ENA cannot be {1 - value} with SE low in capture"
    return f"with ENA {1 - value} every register behind the gate already has D equal to its value"


def loads_command(args):
    if shutil.which("z3") is None:
        fail("z3 is not on the PATH")
    gate_map = GateMap(args.gate_map)
    faults = read_faults(args.faults)
    index = {gate[0]: number for number, gate in enumerate(gate_map.gates)}
    behind = {number: [] for number in range(len(gate_map.gates))}
    positions = {}
    for chain, position, name, _, gate in gate_map.flops:
        positions[name] = (chain, position)
        path = gate_map.path(gate)
        for number in path:
            behind[number].append((chain, position, path))

    # Faults that the random loads miss, from the fault-free trace of those loads
    sets = {}
    for pulse, patterns, free in (("clk", args.clk_patterns, args.clk_free),
                                  ("ring_clk", args.ring_patterns, args.ring_free)):
        count, loads = read_patterns(patterns, gate_map.chains)
        dump = Dump(free, gate_map.chains)
        if dump.pulse != pulse or dump.phase != "capture" or dump.loads != count or dump.unloaded != count:
            fail(f"{free} is not a full fault-free {pulse} capture of {patterns}")
        sets[pulse] = (count, loads, dump)
    missed = []
    for number, (name, value, clock) in enumerate(faults, 1):
        count, loads, dump = sets[clock]
        first, _, _ = analyse(behind, dump, loads, index[name], value)
        if first is None:
            missed.append((number, name, value, clock))
    print(f"capture_directed: {len(missed)} of {len(faults)} faults missed by the random loads")

    design = Design(args.netlist, args.liberty, args.bench, positions)

    # The model's gate enables and flop inputs must agree with the trace of the random loads
    gates = [number for number, gate in enumerate(gate_map.gates) if gate[2] == "register"]
    roots = [design.net(design.cells[gate_map.gates[number][0]][1]["ENA"]) for number in gates]
    roots += [design.net(design.cells[flop[2]][1]["D"]) for flop in gate_map.flops]
    for clock, (count, loads, dump) in sets.items():
        known = wrong = 0
        for load in range(count):
            def scan_bit(name):
                chain, position = positions[name]
                return (loads[(load, chain)] >> position) & 1
            traced = [(dump.enable[load] >> number) & 1 for number in gates]
            traced += [dump.bit(dump.next, load, chain, position) for chain, position, _, _, _ in gate_map.flops]
            labels = [f"{gate_map.gates[number][0]} ENA" for number in gates]
            labels += [f"{flop[2]} D" for flop in gate_map.flops]
            for label, value, expected in zip(labels, evaluate(design.logic, roots, scan_bit), traced):
                if value is None:
                    continue
                known += 1
                if value != expected:
                    wrong += 1
                    if wrong <= 5:
                        print(f"capture_directed: {clock} load {load} {label}: {value} in the model, {expected} traced")
        if wrong or known == 0:
            fail(f"{clock}: {wrong} of {known} gate enables and flop inputs disagree with the trace of the random loads")
        print(f"capture_directed: {clock}: {known} gate enables and flop inputs of the random loads agree with the "
              f"trace, {len(roots) * count - known} depend on sources no load sets")

    cubes, unreachable = {"clk": [], "ring_clk": []}, []
    for number, name, value, clock in missed:
        excited, query = fault_query(design, gate_map, index[name], value)
        model = solve(design.logic, query, set(), args.seconds)
        if model is None:
            why = reason(design.logic, excited, query, value, args.seconds)
            unreachable.append((number, name, value, clock, why))
            print(f"capture_directed: fault {number} {name} stuck at {value}: unreachable, {why}")
            continue
        cube = {positions[design.logic.leaves[leaf][1]]: int(bit) for leaf, bit in model.items()}
        cubes[clock].append((number, name, value, cube))
        print(f"capture_directed: fault {number} {name} stuck at {value}: {len(cube)} scan bits set")

    # Compaction: a cube joins the first directed load whose set bits it does not contradict
    draw = random.Random(args.seed)
    table = []
    for clock, patterns, output in (("clk", args.clk_patterns, args.clk_output),
                                    ("ring_clk", args.ring_patterns, args.ring_output)):
        count, loads, _ = sets[clock]
        directed = []
        for number, name, value, cube in cubes[clock]:
            for load, bits in enumerate(directed):
                if all(bits.get(key, bit) == bit for key, bit in cube.items()):
                    bits.update(cube)
                    break
            else:
                load = len(directed)
                directed.append(dict(cube))
            table.append((number, name, value, clock, count + load, len(cube)))
        lengths = [sum(1 for flop in gate_map.flops if flop[0] == chain) for chain in range(gate_map.chains)]
        digits = (max(lengths) + 3) // 4
        with open(patterns) as source:
            random_lines = [line for line in source if line.strip() and not line.startswith("#")]
        with open(output, "w") as patterns_file:
            patterns_file.write(f"# Generated by flow/capture_directed.py from {patterns} and {args.netlist}: "
                                f"{count} random loads, then {len(directed)} directed loads, seed {args.seed}.\n")
            patterns_file.write("# load chain flop values, bit p for position p\n")
            patterns_file.writelines(random_lines)
            for load, bits in enumerate(directed):
                for chain, length in enumerate(lengths):
                    word = draw.getrandbits(length)
                    for (bit_chain, position), bit in bits.items():
                        if bit_chain == chain:
                            word = (word & ~(1 << position)) | (bit << position)
                    patterns_file.write(f"{count + load} {chain} {word:0{digits}x}\n")
        print(f"capture_directed: {clock}: {count} random loads, {len(directed)} directed loads "
              f"for {len(cubes[clock])} faults")

    with open(args.table, "w", newline="") as table_file:
        table_file.write(f"# Generated by flow/capture_directed.py from {args.faults} and {args.netlist}.\n")
        writer = csv.writer(table_file)
        writer.writerow(["fault", "gate", "stuck_at", "clock", "load", "scan_bits", "reason"])
        for number, name, value, clock, load, bits in table:
            writer.writerow([number, name, value, clock, load, bits, ""])
        for number, name, value, clock, why in unreachable:
            writer.writerow([number, name, value, clock, "", "", why])
    with open(args.unreachable, "w") as listing:
        listing.write(f"# Generated by flow/capture_directed.py from {args.faults} and {args.netlist}.\n")
        listing.write("# Stuck clock gate enables that no scan load can detect in one capture pulse.\n")
        listing.write("# fault gate stuck_at clock reason\n")
        for number, name, value, clock, why in unreachable:
            listing.write(f"{number} {name} {value} {clock} {why}\n")
    print(f"capture_directed: {len(table)} faults targeted, {len(unreachable)} unreachable")


# The report of a run must detect every targeted fault, no later than its load, and none of the faults
# found unreachable. Faults are matched by gate and stuck value, because a trial numbers them anew.
def check_command(args):
    with open(args.table) as source:
        targets = list(csv.DictReader(line for line in source if not line.startswith("#")))
    with open(args.report) as source:
        report = {(row["gate"], row["stuck_at"]): row
                  for row in csv.DictReader(line for line in source if not line.startswith("#"))}
    if not targets:
        fail(f"{args.table} lists no fault")
    wrong = []
    for row in targets:
        result = report.get((row["gate"], row["stuck_at"]))
        if result is None:
            fail(f"{row['gate']} stuck at {row['stuck_at']} is not in {args.report}")
        fault = f"fault {row['fault']} {row['gate']} stuck at {row['stuck_at']}"
        if row["load"]:
            if result["detected"] != "yes" or int(result["first_load"]) > int(row["load"]):
                wrong.append(f"{fault}: aimed at load {row['load']}, detected {result['detected']} {result['first_load']}")
        elif result["detected"] == "yes":
            wrong.append(f"{fault}: listed unreachable, detected in load {result['first_load']}")
    for line in wrong:
        print(f"capture_directed: ERROR {line}")
    aimed = sum(1 for row in targets if row["load"])
    if wrong:
        fail(f"{len(wrong)} of {len(targets)} faults disagree with {args.report}")
    print(f"capture_directed: PASS, {aimed} directed faults detected, {len(targets) - aimed} unreachable ones missed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    loads = commands.add_parser("loads", help="append directed loads for the faults the random loads miss")
    loads.add_argument("netlist")
    loads.add_argument("gate_map")
    loads.add_argument("faults")
    loads.add_argument("--liberty", nargs="+", required=True)
    loads.add_argument("--bench", required=True, help="capture testbench, for the inputs it ties")
    loads.add_argument("--clk-patterns", required=True)
    loads.add_argument("--ring-patterns", required=True)
    loads.add_argument("--clk-free", required=True)
    loads.add_argument("--ring-free", required=True)
    loads.add_argument("--clk-output", required=True)
    loads.add_argument("--ring-output", required=True)
    loads.add_argument("--table", required=True)
    loads.add_argument("--unreachable", required=True)
    loads.add_argument("--seed", type=int, default=1)
    loads.add_argument("--seconds", type=int, default=120, help="time limit of one solver query")
    check = commands.add_parser("check", help="compare the targeted faults with the report of the run")
    check.add_argument("table")
    check.add_argument("report")
    args = parser.parse_args()
    if args.command == "loads":
        loads_command(args)
    else:
        check_command(args)


if __name__ == "__main__":
    main()
