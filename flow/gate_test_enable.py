#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="net that every gate's test enable takes")
    parser.add_argument("--cell", default="ICGx", help="prefix of the gate cells")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if not re.search(r"^\s*input\s+%s\s*;" % re.escape(args.net), text, re.M):
        sys.exit("gate_test_enable: %s is no input of %s" % (args.net, args.netlist))

    # An instance runs from its cell name to the semicolon that closes its connections.
    instance = re.compile(r"^ *(" + re.escape(args.cell) + r"\S*) +\S+ +\(.*?\);", re.M | re.S)
    pin = re.compile(r"\.SE\([^()]*\)")
    gates = 0

    def connect(match):
        nonlocal gates
        body, count = pin.subn(".SE(%s)" % args.net, match.group(0))
        if count != 1:
            sys.exit("gate_test_enable: %s has %d SE connections" % (match.group(1), count))
        gates += 1
        return body

    text = instance.sub(connect, text)
    if gates == 0:
        sys.exit("gate_test_enable: no %s instance in %s" % (args.cell, args.netlist))
    open(args.output, "w").write(text)
    print("gate_test_enable: %d gates take their test enable from %s" % (gates, args.net))


if __name__ == "__main__":
    main()
