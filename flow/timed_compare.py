#!/usr/bin/env python3

import argparse
import re
import sys

from scan_probes import check_chain, read_chains

HEADER = re.compile(r"# capture_timed: (\d+) loads, launch and capture (\d+) ps apart$")


# Broken input exits with 2, so that a difference (1) is never taken for a failed comparison.
def fail(message):
    print(f"timed_compare: {message}", file=sys.stderr)
    sys.exit(2)


def read_unloads(path, chains):
    try:
        source = open(path)
    except OSError as error:
        fail(str(error))
    with source:
        header = HEADER.match(source.readline().rstrip("\n"))
        if not header:
            fail(f"{path}: no header of the timed capture bench")
        unloads = {}
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != 4 or fields[0] != "unload" or not re.fullmatch(r"[01xXzZ]+", fields[3]):
                fail(f"{path}:{number}: not understood")
            unloads[(int(fields[1]), int(fields[2]))] = fields[3].lower()
    loads = int(header.group(1))
    if set(unloads) != {(load, chain) for load in range(loads) for chain in range(chains)}:
        fail(f"{path}: unloads are incomplete")
    return loads, int(header.group(2)), unloads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_file")
    parser.add_argument("reference", help="unloads of the run without delays")
    parser.add_argument("timed", help="unloads of the timed run")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--show", type=int, default=10, help="differences to list")
    args = parser.parse_args()

    order = read_chains(args.chain_file, args.chains)
    flops = [check_chain(chain, entries) for chain, entries in enumerate(order)]
    loads, _, reference = read_unloads(args.reference, args.chains)
    timed_loads, period, timed = read_unloads(args.timed, args.chains)
    if timed_loads != loads:
        fail(f"{args.timed} holds {timed_loads} loads, {args.reference} {loads}")

    # Bit p of a chain stands at character len - 1 - p.
    compared = unknown = 0
    differences = []
    for (load, chain), expected in sorted(reference.items()):
        seen = timed[(load, chain)]
        if len(seen) != len(expected):
            fail(f"load {load} chain {chain}: unloads of {len(seen)} and {len(expected)} bits")
        for position, (name, _) in enumerate(flops[chain]):
            want, got = expected[-1 - position], seen[-1 - position]
            if want not in "01":
                unknown += 1
                continue
            compared += 1
            if got != want:
                differences.append((load, name, want, got))

    for load, name, want, got in differences[:args.show]:
        print(f"timed_compare: load {load} {name} unloads {got}, without delays {want}")
    registers = len({name for _, name, _, _ in differences})
    summary = (f"{compared} register bits compared in {loads} loads at {period} ps, {unknown} unknown "
               f"without delays")
    if differences:
        print(f"timed_compare: FAIL, {len(differences)} register bits of {registers} registers differ; {summary}")
        sys.exit(1)
    if compared == 0:
        fail("no bit compared")
    print(f"timed_compare: PASS, {summary}")


if __name__ == "__main__":
    main()
