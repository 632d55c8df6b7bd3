#!/usr/bin/env python3
"""Finds the logic that a resynthesized netlist adds to a routed one and writes it as database edits."""

import argparse
import collections
import glob
import os
import gzip
import random
import re
import sys

# CELL LIBRARY
# Combinational functions come from the slow corner's Liberty of one threshold, which the other
# thresholds share. Cells with state are cut points of the simulation.
RUNS = 16
SEQUENTIAL = re.compile(r'^(DFF|SDF|DLL|DHL|ICG|fakeram|fakeregfile)')
SKIPPED = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def base_name(master):
    return re.sub(r'_ASAP7_75t_(L|R|SL)$', '', master)


def read_liberty(folder):
    cells = {}
    paths = sorted(glob.glob(folder + '/asap7sc7p5t_*_RVT_SS_nldm_*.lib*')) + sorted(glob.glob(folder + '/fake*.lib'))
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = base_name(match.group(1))
            depth = 0
            end = match.end() - 1
            for index in range(match.end() - 1, len(text)):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                    if depth == 0:
                        end = index
                        break
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split('pin (')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            cells.setdefault(name, pins)
    return cells


def compile_function(text, inputs):
    tokens = re.findall(r'[A-Za-z_]\w*|[!()*+^&|\']|\S', text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def operand():
        token = take()
        if token == '!':
            return '(m ^ %s)' % operand()
        if token == '(':
            inner = alternatives()
            if take() != ')':
                raise ValueError(text)
            value = '(%s)' % inner
        elif token in inputs:
            value = 'v["%s"]' % token
        elif token in ('0', '1'):
            value = 'm' if token == '1' else '0'
        else:
            raise ValueError('%s in %s' % (token, text))
        while peek() == "'":
            take()
            value = '(m ^ %s)' % value
        return value

    def terms():
        value = operand()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            value = '(%s & %s)' % (value, operand())
        return value

    def exclusive():
        value = terms()
        while peek() == '^':
            take()
            value = '(%s ^ %s)' % (value, terms())
        return value

    def alternatives():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = '(%s | %s)' % (value, exclusive())
        return value

    expression = alternatives()
    return eval('lambda v, m: (%s) & m' % expression)


# NETLIST
class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}          # name -> (master, {pin: net})
        text = open(path).read()
        text = re.sub(r'//.*', '', text)
        body = text[text.index(');') + 2:text.rindex('endmodule')]
        for kind, width, names in re.findall(r'\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body):
            for name in names.split(','):
                name = self.net(name)
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        for master, name, pins in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', body, re.M | re.S):
            if master in ('input', 'output', 'wire', 'assign'):
                continue
            connections = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', pins):
                net = net.strip()
                if not net:
                    continue
                if net.startswith('{'):
                    parts = [self.net(part) for part in net.strip('{}').split(',')]
                    for bit, part in enumerate(reversed(parts)):
                        connections['%s[%d]' % (pin, bit)] = part
                else:
                    connections[pin] = self.net(net)
            self.cells[self.net(name)] = (master, connections)

    @staticmethod
    def net(text):
        text = text.strip()
        return text[1:].strip() if text.startswith('\\') else text


def register_key(name):
    return name.split('$')[0]


# SIMULATION
# Every register, memory output and input port takes the same random word in both netlists, keyed by
# name, and the combinational cells are evaluated in order. A register's value is its state, so a QN
# pin carries the complement.
class Simulation:
    def __init__(self, netlist, library, width, seed):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.width = width
        self.runs = RUNS
        self.run_width = width // RUNS
        self.zero = set()
        self.seed = seed
        self.functions = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if SKIPPED.match(master):
                continue
            cell = library.get(base_name(master))
            if cell is None:
                raise SystemExit('eco_patch: no Liberty cell for %s (%s)' % (master, name))
            for pin, net in pins.items():
                direction = cell.get(pin.split('[')[0], ('input', None))[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    # The first run of values is fair. In half of the later runs every source leans to 0 or 1 by a share
    # drawn for it, and in the other half all sources lean the same way, to near all zeros or all ones,
    # so that conditions which need many sources to agree, such as a push into one queue entry or an
    # address of 0, are met in some runs and tell apart nets that fair values would leave equal.
    def word(self, key):
        draw = random.Random('%d:%s' % (self.seed, key))
        value = 0
        for run in range(self.runs):
            bits = draw.getrandbits(self.run_width)
            if run:
                shared = random.Random('%d:run:%d' % (self.seed, run))
                depth = shared.choice((1, 2, 3, 6))
                together = run % 2 == 0
                lean_zero = shared.random() < 0.5
                for _ in range(depth):
                    if (lean_zero if together else draw.random() < 0.5):
                        bits &= draw.getrandbits(self.run_width)
                    else:
                        bits |= draw.getrandbits(self.run_width)
            value |= bits << (run * self.run_width)
        return value

    def source_value(self, name, master, pin):
        base = base_name(master)
        if base.startswith(('DFF', 'SDF')):
            state = 0 if register_key(name) in self.zero else self.word('register:' + register_key(name))
            return state ^ self.mask if pin.startswith('QN') else state
        if base.startswith('TIEHI'):
            return self.mask
        if base.startswith('TIELO'):
            return 0
        return self.word('pin:%s:%s' % (name, pin))

    def function(self, master, pin):
        key = (base_name(master), pin)
        if key not in self.functions:
            pins = self.library[key[0]]
            inputs = [p for p, (d, f) in pins.items() if d == 'input']
            self.functions[key] = compile_function(pins[pin][1], inputs)
        return self.functions[key]

    def run(self, overrides=None):
        values = {'1\'b0': 0, '1\'b1': self.mask}
        for port in self.netlist.inputs:
            values[port] = 0 if port in ('scan_en',) else self.word('port:' + port)
        order = []
        pending = {}
        for name, (master, pins) in self.netlist.cells.items():
            if SKIPPED.match(master):
                continue
            base = base_name(master)
            if SEQUENTIAL.match(base) or base.startswith(('TIEHI', 'TIELO')):
                for pin, net in pins.items():
                    if self.driver.get(net) == (name, pin):
                        values[net] = self.source_value(name, master, pin)
            else:
                order.append(name)
        self.values = values
        self.evaluate(order, overrides or {})
        return values

    def evaluate(self, names, overrides):
        values = self.values
        waiting = collections.deque(names)
        stalled = 0
        while waiting:
            name = waiting.popleft()
            master, pins = self.netlist.cells[name]
            inputs = {}
            ready = True
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    continue
                key = (name, pin)
                if key in overrides:
                    inputs[pin] = overrides[key]
                elif net in values:
                    inputs[pin] = values[net]
                elif net not in self.driver:
                    inputs[pin] = 0
                else:
                    ready = False
                    break
            if not ready:
                waiting.append(name)
                stalled += 1
                if stalled > len(waiting) + 1:
                    raise SystemExit('eco_patch: combinational loop at %s (%s waits for %s from %s)'
                                     % (name, pin, net, self.driver.get(net)))
                continue
            stalled = 0
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    values[net] = self.function(master, pin)(inputs, self.mask)


# ENDPOINTS
# Register next states, memory inputs and output ports, keyed by name. Synthesis groups registers under
# clock gates anew in each run, so a register is compared by its next state: its data where the enables
# of the gates on its clock are all high, and its own value elsewhere.
def clock_gates_of(netlist, simulation, flop):
    gates = []
    net = netlist.cells[flop][1].get('CLK')
    for _ in range(64):
        driver = simulation.driver.get(net)
        if driver is None:
            return gates
        master, pins = netlist.cells[driver[0]]
        base = base_name(master)
        if base.startswith('ICG'):
            gates.append(driver[0])
            net = pins.get('CLK')
        elif base.startswith(('BUF', 'INV', 'CKINV', 'HB')):
            net = pins.get('A')
        else:
            return gates
    return gates


def endpoints(netlist, simulation):
    points = {}
    gates = collections.defaultdict(set)
    for name, (master, pins) in netlist.cells.items():
        base = base_name(master)
        if base.startswith(('DFF', 'SDF')):
            flop_gates = clock_gates_of(netlist, simulation, name)
            points['register:' + register_key(name)] = (name, 'D', tuple(flop_gates))
            for gate in flop_gates:
                gates[gate].add(register_key(name))
        elif base.startswith(('fakeram', 'fakeregfile')):
            for pin in pins:
                if simulation.driver.get(pins[pin]) != (name, pin):
                    points['memory:%s:%s' % (name, pin)] = (name, pin, ())
    return points, gates


def point_values(simulation, values, point, mask):
    """Data, enable and present value of an endpoint."""
    name, pin, gates = point
    pins = simulation.netlist.cells[name][1]
    data = values.get(pins.get(pin), 0)
    enable = mask
    for gate in gates:
        enable &= values.get(simulation.netlist.cells[gate][1].get('ENA'), 0)
    state = simulation.source_value(name, simulation.netlist.cells[name][0], 'Q') if gates else 0
    return data, enable, state


def next_state(simulation, values, point, mask):
    data, enable, state = point_values(simulation, values, point, mask)
    return (data & enable) | (state & ~enable & mask)


def copy_netlist(netlist):
    copy = Netlist.__new__(Netlist)
    copy.inputs = list(netlist.inputs)
    copy.outputs = list(netlist.outputs)
    copy.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    return copy


def main():
    if len(sys.argv) == 5 and sys.argv[1] == '--rename-gates':
        rename_gates(sys.argv[2], sys.argv[3], sys.argv[4])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument('routed')
    parser.add_argument('synthesized')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--bits', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--checks', type=int, default=5)
    parser.add_argument('--rebuild')
    parser.add_argument('--named-synthesis')
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    routed = Netlist(options.routed)
    new = Netlist(options.synthesized)
    old_sim = Simulation(routed, library, options.bits, options.seed)
    new_sim = Simulation(new, library, options.bits, options.seed)
    old_values = old_sim.run()
    new_values = new_sim.run()
    old_points, old_gates = endpoints(routed, old_sim)
    new_points, new_gates = endpoints(new, new_sim)

    mask = (1 << options.bits) - 1

    # Ports and endpoints that the new netlist changes or adds. A changed register keeps its gates, so
    # its new next state must hold wherever they are shut.
    changed = []
    added = []
    targets = {}
    # Registers behind the new ones are compared by their data alone, because their enables can be
    # too rare for random values to reach (a result is pushed in few of them).
    added_cells = {new_points[key][0] for key in new_points if key not in old_points}
    behind = set()
    stack = [net for name in added_cells for pin, net in new.cells[name][1].items()
             if new_sim.driver.get(net) == (name, pin)]
    seen = set()
    new_fanout = set()
    while stack:
        net = stack.pop()
        new_fanout.add(net)
        for load, pin in new_sim.loads.get(net, []):
            if SEQUENTIAL.match(base_name(new.cells[load][0])):
                if pin == 'D':
                    behind.add('register:' + register_key(load))
                continue
            if load in seen:
                continue
            seen.add(load)
            stack.extend(n for p, n in new.cells[load][1].items() if new_sim.driver.get(n) == (load, p))
    for key, point in sorted(new_points.items()):
        goal = next_state(new_sim, new_values, point, mask)
        if key not in old_points:
            added.append(key)
            continue
        if key in behind:
            data, enable, state = point_values(new_sim, new_values, point, mask)
            old_data, old_enable, old_state = point_values(old_sim, old_values, old_points[key], mask)
            if data != old_data:
                if enable != old_enable:
                    raise SystemExit('eco_patch: %s has new data and another enable' % key)
                changed.append(key)
                targets[key] = (data, mask)
            continue
        data, enable, state = point_values(old_sim, old_values, old_points[key], mask)
        if next_state(old_sim, old_values, old_points[key], mask) != goal:
            if (goal ^ state) & ~enable & mask:
                raise SystemExit('eco_patch: %s changes where its clock gates are shut' % key)
            changed.append(key)
            targets[key] = (goal, enable)
    for port in new.outputs:
        if port.startswith('scan_out'):
            continue
        if new_values.get(port, 0) != old_values.get(port, 0):
            changed.append('port:' + port)
            targets['port:' + port] = (new_values.get(port, 0), mask)
    missing = sorted(set(old_points) - set(new_points))
    report = open(options.report, 'w')
    report.write('endpoints changed %d, added %d, removed %d\n' % (len(changed), len(added), len(missing)))
    for key in changed:
        report.write('  changed %s\n' % key)
    for key in added:
        report.write('  added %s\n' % key)
    for key in missing:
        report.write('  removed %s\n' % key)
    if missing:
        raise SystemExit('eco_patch: endpoints of the routed netlist are gone: %s' % ', '.join(missing[:5]))

    # The new netlist again with the new registers at their reset value of 0, where it must act as the
    # routed one. A pin of a routed cell moves onto a new net only where that net, so held, equals the
    # pin's present net: the move then takes the old signal's place and nothing else.
    held_sim = Simulation(new, library, options.bits, options.seed)
    held_sim.zero = {key[9:] for key in added if key.startswith('register:')}
    held_values = held_sim.run()

    # Nets of the routed netlist by value. Of equal nets, the one fewest cells from the registers and
    # ports is taken, so that a new load taps a buffer tree near its root and takes the earliest copy.
    depth = {}

    def logic_depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            driver = old_sim.driver.get(current)
            if not driver or SEQUENTIAL.match(base_name(routed.cells[driver[0]][0])):
                depth[current] = 0
                stack.pop()
                continue
            inputs = [n for p, n in routed.cells[driver[0]][1].items() if old_sim.driver.get(n) != (driver[0], p)]
            waiting = [n for n in inputs if n not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[current] = 1 + max([depth[n] for n in inputs] or [0])
            stack.pop()
        return depth[net]

    # An input port is taken only where no buffer of it exists, since the port's own buffer must be
    # the only cell on its net.
    by_value = {}
    for net, value in old_values.items():
        if net in old_sim.driver:
            if value not in by_value or logic_depth(net) < logic_depth(by_value[value]):
                by_value[value] = net
    for net in routed.inputs:
        by_value.setdefault(old_values.get(net), net)

    edits = Edits(options.prefix)
    patched = copy_netlist(routed)

    def scan_twin(master):
        match = re.match(r'DFFHQNx(\d)_ASAP7_75t_(\w+)$', master)
        return 'SDFHx%s_ASAP7_75t_%s' % match.groups() if match else master

    def module_of(name):
        return name.rsplit('.', 1)[0] + '.' if '.' in name else ''

    # New sequential cells keep their synthesized names and masters; their outputs are new nets.
    realized = {}
    new_cells = set()
    for key in added:
        name, pin, gates = new_points[key]
        new_cells.add(name)
        for gate in gates:
            if new_gates[gate] <= {k[9:] for k in added}:
                new_cells.add(gate)
    # A clock gate's synthesized name can be taken in the routed netlist, where the gates were numbered
    # in another run.
    placed_name = {}
    for name in sorted(new_cells):
        placed_name[name] = name + '_eco' if name in routed.cells else name
    for name in sorted(new_cells):
        master, pins = new.cells[name]
        master = scan_twin(master)
        cell = placed_name[name]
        edits.add_cell(cell, master)
        patched.cells[cell] = (master, {})
        for pin, net in pins.items():
            if new_sim.driver.get(net) == (name, pin):
                realized[net] = edits.new_net(None)
                edits.connect(cell, pin, realized[net])
                patched.cells[cell][1][pin] = realized[net]

    # A net of the new netlist is taken from the routed one by value only where the value can be
    # trusted: the net lies outside the fanout of the new registers, and random values set it often
    # enough both ways. A rare net, such as a push into one queue entry, reads the same as many
    # others, so it is built from its inputs.
    floor = options.bits // 32

    def trusted(net, value):
        return net not in new_fanout and floor <= bin(value).count('1') <= options.bits - floor

    # The logic in front of the new registers and gates is built whole, down to registers, ports and
    # memory outputs: a write to 0x0004 needs a start, a write and an exact address at once, which no
    # run of values sets, so its enable had been taken by value from the reset net alone.
    whole = set()
    stack = [net for name in new_cells for pin, net in new.cells[name][1].items()
             if new_sim.driver.get(net) != (name, pin) and pin not in ('CLK', 'SE', 'SI')]
    while stack:
        net = stack.pop()
        driver = new_sim.driver.get(net)
        if net in whole or not driver or SEQUENTIAL.match(base_name(new.cells[driver[0]][0])):
            continue
        whole.add(net)
        stack.extend(n for p, n in new.cells[driver[0]][1].items() if new_sim.driver.get(n) != (driver[0], p))

    def realize(net):
        if net in realized:
            return realized[net]
        value = new_values.get(net)
        if net in ("1'b0", "1'b1"):
            raise SystemExit('eco_patch: constant %s on a new cell' % net)
        if value in by_value and trusted(net, value) and net not in whole:
            realized[net] = by_value[value]
            return realized[net]
        name, out_pin = new_sim.driver[net]
        master, pins = new.cells[name]
        if SEQUENTIAL.match(base_name(master)):
            raise SystemExit('eco_patch: %s of %s has no counterpart in the routed netlist' % (out_pin, name))
        cell = edits.add_cell(module_of(name) + options.prefix + str(len(edits.cells) + 1), master)
        realized[net] = edits.new_net(None)
        edits.connect(cell, out_pin, realized[net])
        patched.cells[cell] = (master, {out_pin: realized[net]})
        for pin, input_net in sorted(pins.items()):
            if new_sim.driver.get(input_net) == (name, pin):
                continue
            source = realize(input_net)
            edits.connect(cell, pin, source)
            patched.cells[cell][1][pin] = source
        return realized[net]

    def move(cell, pin, net):
        edits.move(cell, pin, net)
        patched.cells[cell][1][pin] = net

    # Registers behind the new ones. Where the routed cell that drives a register's data serves that
    # register alone and has the function of the new netlist's driver, its inputs are kept where they
    # agree and moved onto new nets where they do not, so the routed cell stays. Otherwise the whole new
    # cone is built and the register's data pin moves onto it.
    moves = []
    functions = {}

    def function_of(master, pin):
        pins = library[base_name(master)]
        return (tuple(sorted(p for p, (d, f) in pins.items() if d == 'input')), pins.get(pin, ('', None))[1])

    # One input of the routed cell that drives a register's data alone moves onto a net of the new
    # logic, or onto its complement through a new inverter, where that gives the register its new data
    # in every run of values.
    inverters = {}

    def complement_of(net):
        if net not in inverters:
            source = realize(net)
            cell = edits.add_cell(module_of(new_sim.driver[net][0]) + options.prefix + str(len(edits.cells) + 1),
                                  'INVx1_ASAP7_75t_R')
            inverters[net] = edits.new_net(None)
            edits.connect(cell, 'A', source)
            edits.connect(cell, 'Y', inverters[net])
            patched.cells[cell] = ('INVx1_ASAP7_75t_R', {'A': source, 'Y': inverters[net]})
        return inverters[net]

    def substitute(cell, out_pin, new_data):
        goal = new_values.get(new_data)
        near = []
        frontier = [new_data]
        for _ in range(3):
            following = []
            for net in frontier:
                driver = new_sim.driver.get(net)
                if not driver or SEQUENTIAL.match(base_name(new.cells[driver[0]][0])):
                    continue
                for pin, input_net in new.cells[driver[0]][1].items():
                    if new_sim.driver.get(input_net) != (driver[0], pin) and input_net in new_fanout:
                        near.append(input_net)
                        following.append(input_net)
            frontier = following
        master, pins = routed.cells[cell]
        inputs = {p: old_values.get(n, 0) for p, n in pins.items() if old_sim.driver.get(n) != (cell, p)}
        function = old_sim.function(master, out_pin)
        for pin in sorted(inputs):
            saved = inputs[pin]
            for net in near:
                value = new_values.get(net, 0)
                for inverted in (False, True):
                    if (held_values.get(net, 0) ^ (mask if inverted else 0)) != saved:
                        continue
                    inputs[pin] = value ^ mask if inverted else value
                    if function(inputs, mask) == goal:
                        source = complement_of(net) if inverted else realize(net)
                        move(cell, pin, source)
                        moves.append((cell, pin, net))
                        routed.cells[cell][1][pin] = '__moved__' + source
                        return True
            inputs[pin] = saved
        return False

    load_count = collections.Counter()
    for name, (master, pins) in routed.cells.items():
        for pin, net in pins.items():
            if old_sim.driver.get(net) != (name, pin):
                load_count[net] += 1
    # Registers that an earlier attempt's check found wrong are rebuilt whole.
    forced = set()
    if options.rebuild and os.path.exists(options.rebuild):
        forced = set(line.strip() for line in open(options.rebuild) if line.strip())
    rebuilt = []
    for key in sorted(behind):
        if key not in old_points or key not in new_points:
            continue
        new_name, new_pin, _ = new_points[key]
        old_name, old_pin, _ = old_points[key]
        new_data = new.cells[new_name][1].get(new_pin)
        if new_data not in new_fanout:
            continue
        old_data = routed.cells[old_name][1].get(old_pin)
        new_driver = new_sim.driver.get(new_data)
        old_driver = old_sim.driver.get(old_data)
        kept = False
        if key in forced:
            pass
        elif new_driver and old_driver and load_count[old_data] == 1 and old_data not in routed.outputs:
            new_cell, new_out = new_driver
            old_cell, old_out = old_driver
            new_master = new.cells[new_cell][0]
            old_master = routed.cells[old_cell][0]
            inputs = [(pin, net) for pin, net in sorted(new.cells[new_cell][1].items()) if pin != new_out]
            agree = all(old_values.get(routed.cells[old_cell][1].get(pin)) ==
                        (held_values.get(net) if net in new_fanout else new_values.get(net))
                        for pin, net in inputs)
            if not SEQUENTIAL.match(base_name(old_master)) and new_out == old_out and agree and \
                    function_of(new_master, new_out) == function_of(old_master, old_out):
                kept = True
                for pin, net in inputs:
                    if net not in new_fanout:
                        continue
                    source = realize(net)
                    move(old_cell, pin, source)
                    moves.append((old_cell, pin, net))
                    routed.cells[old_cell][1][pin] = '__moved__' + source
        if not kept and key not in forced and old_driver and load_count[old_data] == 1 and old_data not in routed.outputs \
                and not SEQUENTIAL.match(base_name(routed.cells[old_driver[0]][0])):
            kept = substitute(old_driver[0], old_driver[1], new_data)
        if not kept:
            source = realize(new_data)
            move(old_name, old_pin, source)
            routed.cells[old_name][1][old_pin] = '__moved__' + source
            rebuilt.append(key)
    report.write('registers behind the new ones: %d with their data cell kept, %d rebuilt\n'
                 % (len(moves) and len({m[0] for m in moves}), len(rebuilt)))

    def wrong_points():
        return {key for key in changed if key not in behind}

    # Cone copies for what is still wrong, and for the inputs of the new cells.
    for key in sorted(wrong_points()):
        if key.startswith('port:'):
            driver = old_sim.driver.get(key[5:])
            if not driver or not base_name(routed.cells[driver[0]][0]).startswith('BUF'):
                raise SystemExit('eco_patch: output port %s changed and has no buffer to move' % key)
            net = realize(key[5:])
            move(driver[0], 'A', net)
            routed.cells[driver[0]][1]['A'] = '__moved__' + net
            continue
        name, pin, gates = old_points[key]
        net = realize(new.cells[new_points[key][0]][1][new_points[key][1]])
        move(name, pin, net)
        routed.cells[name][1][pin] = '__moved__' + net

    # Clocks of new cells that come from a new clock gate are joined here; those from the clock port,
    # and every test enable and scan input, are left to the layout script.
    for name in sorted(new_cells):
        master, pins = new.cells[name]
        cell = placed_name[name]
        for pin, net in sorted(pins.items()):
            if new_sim.driver.get(net) == (name, pin) or pin in ('SE', 'SI'):
                continue
            if pin == 'CLK':
                driver = new_sim.driver.get(net)
                if driver and driver[0] in new_cells:
                    edits.connect(cell, pin, realized[net])
                    patched.cells[cell][1][pin] = realized[net]
                else:
                    edits.clock(cell, pin)
                continue
            source = realize(net)
            edits.connect(cell, pin, source)
            patched.cells[cell][1][pin] = source

    # Gates left without a load, counted on the patched netlist, whose new cells load routed nets too.
    loads = collections.Counter()
    for name, (master, pins) in patched.cells.items():
        for pin, net in pins.items():
            if old_sim.driver.get(net) != (name, pin) and not net.startswith('new:'):
                loads[net] += 1
    dead = []
    stack = [net for net in old_sim.driver if loads[net] <= 0]
    while stack:
        net = stack.pop()
        driver = old_sim.driver.get(net)
        if not driver or loads[net] > 0 or net in routed.outputs or driver[0] in dead:
            continue
        master, pins = patched.cells[driver[0]]
        if SEQUENTIAL.match(base_name(master)) or base_name(master).startswith('TIE'):
            continue
        outputs = [n for p, n in pins.items() if old_sim.driver.get(n) == (driver[0], p)]
        if any(loads[o] > 0 or o in routed.outputs for o in outputs):
            continue
        dead.append(driver[0])
        for p, n in pins.items():
            if old_sim.driver.get(n) != (driver[0], p):
                loads[n] -= 1
                if loads[n] <= 0:
                    stack.append(n)
    for cell in dead:
        edits.remove(cell)
        del patched.cells[cell]

    # CHECK
    # The patched netlist is simulated from other random values and must give every endpoint of the new
    # netlist its value there; clocks and scan pins that the layout script joins do not enter the values.
    report.write('pin moves %d, cells added %d (%d new registers and gates), cells removed %d\n'
                 % (len(moves), len(edits.cells), len(new_cells), len(dead)))
    for cell, pin, net in moves:
        report.write('  move %s/%s onto %s\n' % (cell, pin, net))
    for name, master in edits.cells:
        report.write('  add %s %s\n' % (master, name))
    for cell in dead:
        report.write('  remove %s %s\n' % (routed.cells[cell][0], cell))

    if options.named_synthesis:
        write_named(options.synthesized, options.named_synthesis, new_gates, old_gates, placed_name, routed)

    failures = []
    for seed in range(options.seed + 1000, options.seed + 1000 + options.checks):
        failures += check(new, patched, library, options.bits, seed, new_points, behind)
    report_check(report, failures, len(new_points), options.checks)
    report.close()
    if failures:
        if options.rebuild:
            with open(options.rebuild, 'a') as listing:
                for key in sorted(set(failures)):
                    listing.write(key + '\n')
        raise SystemExit('eco_patch: the patched netlist differs from the new one at %d endpoints' % len(failures))
    edits.write(options.tcl)


# The synthesized netlist with its clock gates named as the routed netlist's gates that clock the same
# registers, and new gates as the ECO places them, so that a check that pairs gates by name pairs these.
def write_named(source, target, new_gates, old_gates, placed_name, routed):
    by_registers = {frozenset(registers): gate for gate, registers in old_gates.items()}
    names = {}
    for gate, registers in new_gates.items():
        names[gate] = by_registers.get(frozenset(registers), placed_name.get(gate, gate))
    taken = {}
    for gate, name in names.items():
        if name in taken and taken[name] != gate:
            raise SystemExit('eco_patch: gates %s and %s would both be named %s' % (gate, taken[name], name))
        taken[name] = gate
    text = open(source).read()

    def rename(match):
        name = match.group(2)
        return match.group(1) + '\\' + names[name] + ' ' if name in names else match.group(0)

    text = re.sub(r'^(\s*ICG\w+\s+)\\?(\S+)\s', rename, text, flags=re.M)
    open(target, 'w').write(text)
    with open(target + '.map', 'w') as mapping:
        for gate in sorted(names):
            mapping.write('%s %s\n' % (names[gate], gate))


# A netlist with its clock gates renamed by a map of old and new names, both ways.
def rename_gates(source, target, map_path):
    names = dict(line.split() for line in open(map_path) if line.strip())
    text = open(source).read()

    def rename(match):
        name = match.group(2)
        return match.group(1) + '\\' + names[name] + ' ' if name in names else match.group(0)

    text = re.sub(r'^(\s*ICG\w+\s+)\\?(\S+)\s', rename, text, flags=re.M)
    open(target, 'w').write(text)


def check(new, patched, library, bits, seed, new_points, behind):
    check_new = Simulation(new, library, bits, seed)
    check_old = Simulation(patched, library, bits, seed)
    new_check = check_new.run()
    old_check = check_old.run()
    check_points, _ = endpoints(patched, check_old)
    check_mask = (1 << bits) - 1
    failures = []
    for key, point in new_points.items():
        if key not in check_points:
            failures.append('missing ' + key)
            continue
        if key in behind:
            if point_values(check_new, new_check, point, check_mask)[:2] != point_values(check_old, old_check, check_points[key], check_mask)[:2]:
                failures.append(key)
        elif next_state(check_new, new_check, point, check_mask) != next_state(check_old, old_check, check_points[key], check_mask):
            failures.append(key)
    for port in new.outputs:
        if not port.startswith('scan_out') and new_check.get(port, 0) != old_check.get(port, 0):
            failures.append('port:' + port)
    return failures


def report_check(report, failures, count, runs):
    report.write('check on the patched netlist, %d sets of values: %d of %d endpoints differ\n' % (runs, len(failures), count))
    for key in failures[:20]:
        report.write('  differs %s\n' % key)


# DATABASE EDITS
class Edits:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.connections = []
        self.moves = []
        self.removed = []
        self.clocks = []
        self.count = 0

    def fresh(self, kind):
        self.count += 1
        return '%s%s%d' % (self.prefix, kind, self.count)

    def add_cell(self, name, master):
        self.cells.append((name, master))
        return name

    def new_net(self, name):
        name = self.fresh('net') if name is None else name
        self.nets.append(name)
        return 'new:' + name

    def connect(self, cell, pin, net):
        self.connections.append((cell, pin, net))

    def move(self, cell, pin, net):
        self.moves.append((cell, pin, net))

    def remove(self, cell):
        self.removed.append(cell)

    def clock(self, cell, pin):
        self.clocks.append((cell, pin))

    def write(self, path):
        def net_ref(net):
            if net.startswith('new:'):
                return '[$block findNet {%s}]' % net[4:]
            return '[eco_net {%s}]' % net
        with open(path, 'w') as out:
            out.write('# Generated by flow/eco_patch.py from the routed and the resynthesized netlists.\n')
            for net in self.nets:
                out.write('odb::dbNet_create $block {%s}\n' % net)
            for name, master in self.cells:
                out.write('eco_add_cell {%s} {%s}\n' % (name, master))
            for cell, pin, net in self.connections:
                out.write('eco_connect {%s} {%s} %s\n' % (cell, pin, net_ref(net)))
            for cell, pin, net in self.moves:
                out.write('eco_move {%s} {%s} %s\n' % (cell, pin, net_ref(net)))
            for cell in self.removed:
                out.write('eco_remove {%s}\n' % cell)
            for cell, pin in self.clocks:
                out.write('eco_clock {%s} {%s}\n' % (cell, pin))


if __name__ == '__main__':
    main()
