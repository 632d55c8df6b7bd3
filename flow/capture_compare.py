#!/usr/bin/env python3

import argparse
import re
import sys


# Broken input exits with 2, so that a difference (1) is never taken for a failed comparison.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)

HEADER = re.compile(r"# Written by tb/kmc_capture_tb\.sv: (\d+) loads, (clk|ring_clk) pulse in (capture|operation)$")


class GateMap:
    def __init__(self, path):
        self.gates = []     # (instance, clock, kind, parent index or None)
        self.flops = []     # (chain, position, instance, clock, gate index or None)
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "gate" and len(fields) == 6 and int(fields[1]) == len(self.gates):
                    self.gates.append((fields[2], fields[3], fields[4], None if fields[5] == "-" else int(fields[5])))
                elif fields[0] == "flop" and len(fields) == 6:
                    self.flops.append((int(fields[1]), int(fields[2]), fields[3], fields[4],
                                       None if fields[5] == "-" else int(fields[5])))
                else:
                    fail(f"{path}:{number}: not understood")
        self.chains = 1 + max(flop[0] for flop in self.flops)

    # Gates between a flop and its clock port, nearest first.
    def path(self, gate):
        path = []
        while gate is not None:
            path.append(gate)
            gate = self.gates[gate][3]
        return path


def read_patterns(path, chains):
    loads = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                fail(f"{path}:{number}: not understood")
            loads[(int(fields[0]), int(fields[1]))] = int(fields[2], 16)
    count = len(loads) // chains
    if set(loads) != {(load, chain) for load in range(count) for chain in range(chains)}:
        fail(f"{path}: loads are incomplete")
    return count, loads


class Dump:
    def __init__(self, path, chains):
        self.path = path
        self.unload, self.enable, self.test, self.next = {}, {}, {}, {}
        try:
            source = open(path)
        except OSError as error:
            fail(f"capture_compare: {error}")
        with source:
            header = HEADER.match(source.readline().rstrip("\n"))
            if not header:
                fail(f"{path}: no header of the capture bench")
            self.loads, self.pulse, self.phase = int(header.group(1)), header.group(2), header.group(3)
            for number, line in enumerate(source, 2):
                fields = line.split()
                if fields and fields[0] in ("unload", "next") and len(fields) == 4:
                    getattr(self, fields[0])[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
                elif fields and fields[0] in ("enable", "test") and len(fields) == 3:
                    getattr(self, fields[0])[int(fields[1])] = int(fields[2], 16)
                else:
                    fail(f"{path}:{number}: not understood")
        self.unloaded = len(self.unload) // chains
        if set(self.unload) != {(load, chain) for load in range(self.unloaded) for chain in range(chains)}:
            fail(f"{path}: unloads are incomplete")

    def bit(self, table, load, chain, position):
        return (table[(load, chain)] >> position) & 1


# Each flop takes its data input when its clock pulses and every gate on the way is open, else it holds.
def predict(dump, gate_map, loads):
    if dump.unloaded != dump.loads or any(load not in dump.enable or load not in dump.test
                                          for load in range(dump.loads)):
        fail(f"{dump.path}: the run has no full trace")
    wrong, changed = [], 0
    for load in range(dump.loads):
        enable, test = dump.enable[load], dump.test[load]
        for chain, position, name, clock, gate in gate_map.flops:
            open_path = all(((enable | test) >> number) & 1 for number in gate_map.path(gate))
            before = (loads[(load, chain)] >> position) & 1
            after = dump.bit(dump.next, load, chain, position) if clock == dump.pulse and open_path else before
            unloaded = dump.bit(dump.unload, load, chain, position)
            changed += unloaded != before
            if unloaded != after:
                wrong.append((load, name, unloaded, after))
    return wrong, changed


def differences(first, second, gate_map):
    names = {(chain, position): name for chain, position, name, _, _ in gate_map.flops}
    found = []
    for load in range(min(first.unloaded, second.unloaded)):
        for chain in range(gate_map.chains):
            a, b = first.unload[(load, chain)], second.unload[(load, chain)]
            changed, position = a ^ b, 0
            while changed:
                if changed & 1:
                    found.append((load, names[(chain, position)], (a >> position) & 1, (b >> position) & 1))
                changed >>= 1
                position += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gate_map")
    parser.add_argument("patterns")
    parser.add_argument("dumps", nargs="+", help="one run to check against its trace, or two to compare")
    parser.add_argument("--show", type=int, default=10, help="differences to list")
    args = parser.parse_args()

    gate_map = GateMap(args.gate_map)
    count, loads = read_patterns(args.patterns, gate_map.chains)
    dumps = [Dump(path, gate_map.chains) for path in args.dumps]
    for dump in dumps:
        if dump.loads != count:
            fail(f"{dump.path}: {dump.loads} loads, the patterns hold {count}")

    # CHECK AGAINST THE TRACE
    if len(dumps) == 1:
        wrong, changed = predict(dumps[0], gate_map, loads)
        for load, name, unloaded, expected in wrong[:args.show]:
            print(f"capture_compare: load {load} {name} unloaded {unloaded}, expected {expected}")
        print(f"capture_compare: {dumps[0].path}: {count} loads, {changed} register bits changed by the "
              f"{dumps[0].pulse} pulse in {dumps[0].phase}, {len(wrong)} unlike the trace")
        sys.exit(1 if wrong or changed == 0 else 0)

    # COMPARE TWO RUNS
    # A run that stopped at its first difference from a reference holds fewer unloads than the loads.
    if len(dumps) != 2:
        fail("capture_compare: give one dump or two")
    first, second = dumps
    found = differences(first, second, gate_map)
    if not found and (first.unloaded != count or second.unloaded != count):
        fail("capture_compare: a run stopped early without a difference")
    for load, name, a, b in found[:args.show]:
        print(f"capture_compare: load {load} {name} unloads {a} and {b}")
    differing_loads = len({load for load, _, _, _ in found})
    registers = len({name for _, name, _, _ in found})
    if found:
        print(f"capture_compare: FAIL, {len(found)} register bits of {registers} registers differ in "
              f"{differing_loads} of {count} loads ({first.pulse} pulse)")
        sys.exit(1)
    print(f"capture_compare: PASS, all {len(gate_map.flops)} registers agree in {count} loads ({first.pulse} pulse)")


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError) as error:
        fail(f"capture_compare: {error!r} in the input")
