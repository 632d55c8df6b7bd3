#!/usr/bin/env python3

import argparse
import re
import sys

from scan_probes import check_chain, read_chains

CLOCKS = ("clk", "ring_clk")
GATE_CELL = re.compile(r"ICG\w+_ASAP7_75t_(L|R|SL)$")
FLOP_CELL = re.compile(r"SDFH\w+_ASAP7_75t_(L|R|SL)$")
MACRO_CELL = re.compile(r"fakeram_\w+|fakeregfile_\w+$")
CLOCK_BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_(L|R|SL)$")
CLOCK_INVERTER = re.compile(r"(INV|CKINV)\w+_ASAP7_75t_(L|R|SL)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def reference(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def read_netlist(path):
    cells = {}
    with open(path) as source:
        text = source.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
        cells[unescape(name)] = (master, pins)
    headers = re.findall(r"^\s*(?!module\b)[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    if len(headers) != len(cells):
        sys.exit(f"capture_probes: {len(headers)} instances in {path}, {len(cells)} read")
    return cells


class ClockNetwork:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in ("Y", "GCLK"):
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # Walk up from a clock pin to the nearest gate or port, through buffers and inverters.
    def source(self, net):
        inversions = 0
        while net in self.driver:
            master, pins = self.cells[self.driver[net]]
            if GATE_CELL.match(master):
                return self.driver[net], inversions
            if CLOCK_INVERTER.match(master):
                inversions += 1
            elif not CLOCK_BUFFER.match(master):
                sys.exit(f"capture_probes: clock net {net} is driven by {master}")
            net = pins["A"]
        return net, inversions

    # Clock pins reached from a gate's output through buffers and inverters.
    def sinks(self, net):
        found = []
        for name, pin in self.loads.get(net, []):
            master, pins = self.cells[name]
            if CLOCK_BUFFER.match(master) or CLOCK_INVERTER.match(master):
                found += self.sinks(pins["Y"])
            else:
                found.append((name, master, pin))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("include")
    parser.add_argument("gate_map")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--instance", default="dut")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    network = ClockNetwork(cells)
    order = read_chains(args.chain_file, args.chains)
    flops = [check_chain(chain, entries) for chain, entries in enumerate(order)]

    # GATES
    gates = sorted(name for name, (master, _) in cells.items() if GATE_CELL.match(master))
    index = {name: number for number, name in enumerate(gates)}
    parent, clock, kind = {}, {}, {}
    for name in gates:
        source, inversions = network.source(cells[name][1]["CLK"])
        if inversions % 2:
            sys.exit(f"capture_probes: {name} sees an inverted clock")
        parent[name] = source if source in index else None
        clock[name] = source
    for name in gates:
        root = name
        while parent[root] is not None:
            root = parent[root]
        clock[name] = clock[root]
        if clock[name] not in CLOCKS:
            sys.exit(f"capture_probes: {name} is clocked from {clock[name]}")
        masters = {master for _, master, _ in network.sinks(cells[name][1]["GCLK"])}
        if masters and all(MACRO_CELL.match(master) for master in masters):
            kind[name] = "memory"
        elif any(FLOP_CELL.match(master) or GATE_CELL.match(master) for master in masters):
            kind[name] = "register"
        else:
            sys.exit(f"capture_probes: {name} drives {sorted(masters)}")

    # FLOPS
    flop_gate = {}
    for chain, members in enumerate(flops):
        for position, (name, chain_clock) in enumerate(members):
            if name not in cells or not FLOP_CELL.match(cells[name][0]):
                sys.exit(f"capture_probes: scan flop {name} not in {args.netlist}")
            source, inversions = network.source(cells[name][1]["CLK"])
            if inversions % 2:
                sys.exit(f"capture_probes: {name} sees an inverted clock")
            root = clock[source] if source in index else source
            if root != chain_clock:
                sys.exit(f"capture_probes: {name} is on {root}, the chain file says {chain_clock}")
            flop_gate[name] = source if source in index else None

    lengths = [len(members) for members in flops]
    longest = max(lengths)
    lines = [
        f"// Generated by flow/capture_probes.py from {args.chain_file} and {args.netlist}.",
        f"localparam int CHAINS = {args.chains};",
        f"localparam int LONGEST = {longest};",
        "localparam int FLOPS [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        f"localparam int GATES = {len(gates)};",
        "",
        "// Data input of each scan flop, position 0 next to scan_in",
        "wire [LONGEST-1:0] chain_d [CHAINS];",
    ]
    for chain, members in enumerate(flops):
        for position, (name, _) in enumerate(members):
            lines.append(f"assign chain_d[{chain}][{position}] = {args.instance}.{reference(name)}.D;")
        if len(members) < longest:
            lines.append(f"assign chain_d[{chain}][LONGEST-1:{len(members)}] = '0;")
    lines += ["", "// Enables of each clock gate, in the order of the gate map",
              "wire [GATES-1:0] gate_enable;", "wire [GATES-1:0] gate_test;"]
    for number, name in enumerate(gates):
        lines.append(f"assign gate_enable[{number}] = {args.instance}.{reference(name)}.ENA;")
        lines.append(f"assign gate_test[{number}] = {args.instance}.{reference(name)}.SE;")
    with open(args.include, "w") as include:
        include.write("\n".join(lines) + "\n")

    with open(args.gate_map, "w") as gate_map:
        gate_map.write(f"# Generated by flow/capture_probes.py from {args.chain_file} and {args.netlist}.\n")
        gate_map.write("# gate index instance clock kind parent\n")
        for number, name in enumerate(gates):
            above = index[parent[name]] if parent[name] else "-"
            gate_map.write(f"gate {number} {name} {clock[name]} {kind[name]} {above}\n")
        gate_map.write("# flop chain position instance clock gate\n")
        for chain, members in enumerate(flops):
            for position, (name, chain_clock) in enumerate(members):
                gate = index[flop_gate[name]] if flop_gate[name] else "-"
                gate_map.write(f"flop {chain} {position} {name} {chain_clock} {gate}\n")

    for clock_name in CLOCKS:
        for gate_kind in ("register", "memory"):
            count = sum(1 for name in gates if clock[name] == clock_name and kind[name] == gate_kind)
            print(f"capture_probes: {count} {gate_kind} gates on {clock_name}")
    print(f"capture_probes: {sum(lengths)} scan flops, "
          f"{sum(1 for gate in flop_gate.values() if gate)} of them behind a gate")


if __name__ == "__main__":
    main()
