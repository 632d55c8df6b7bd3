#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+(.*?)\s*$")
LIB_CELLS = re.compile(r"\[get_lib_cells\s+\{([^}]*)\}\]")
TRIPLE = re.compile(r"\(([-0-9.eE]*):([-0-9.eE]*):([-0-9.eE]*)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\)")
DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s+(\(COND\s+\S+\s+)?\((posedge|negedge)\s+D\)")


# The design's derates, and those of named library cells on cell delays, from the constraints.
def read_derates(path):
    design = {}
    cells = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = DERATE.match(line.split("#")[0])
            if not match:
                continue
            text = match.group(1)
            patterns = []
            objects = LIB_CELLS.search(text)
            if objects:
                patterns = [pattern.split("/")[-1] for pattern in objects.group(1).split()]
                text = text[:objects.start()] + text[objects.end():]
            words = text.split()
            sides = [word[1:] for word in words if word in ("-early", "-late")]
            kinds = [word for word in words if word in ("-cell_delay", "-net_delay")]
            values = [word for word in words if not word.startswith("-")]
            if len(sides) != 1 or len(values) != 1 or len(words) != 2 + len(kinds) \
                    or (patterns and kinds != ["-cell_delay"]) or (not patterns and kinds):
                sys.exit(f"sdf_derate: {path}:{number}: derate not understood")
            if patterns:
                cells.append((patterns, sides[0], float(values[0])))
            else:
                design[sides[0]] = float(values[0])
    if set(design) != {"early", "late"}:
        sys.exit(f"sdf_derate: {path} sets no early and late derate for the design")
    return design, cells


def scale(text, early, late):
    def scaled(match):
        low, typical, high = match.groups()
        low = f"{float(low) * early:.4f}" if low else ""
        high = f"{float(high) * late:.4f}" if high else ""
        return f"({low}:{typical}:{high})"
    return TRIPLE.sub(scaled, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("constraints")
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--async-data", nargs="*", default=[], metavar="PATTERN",
                        help="instances whose D input is sampled from another clock; their D checks are left out")
    args = parser.parse_args()

    design, cells = read_derates(args.constraints)
    counts = {"IOPATH": 0, "INTERCONNECT": 0}
    cell_counts = {}
    celltype = None
    instance = ""
    dropped = 0
    dropped_instances = set()
    with open(args.sdf) as source, open(args.output, "w") as output:
        for line in source:
            match = CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                instance = ""
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1).replace("\\", "")

            # A synchronizer's first stage samples D from another clock, so a check there fires whenever an
            # edge lands near the sampling edge, and the simulator would turn the flop unknown. Its second
            # stage gives the value a cycle to settle, so only the D checks of the first stage are left out.
            if args.async_data and DATA_CHECK.match(line) \
                    and any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.async_data):
                dropped += 1
                dropped_instances.add(instance)
                continue
            kind = "IOPATH" if "(IOPATH " in line else "INTERCONNECT" if "(INTERCONNECT " in line else None
            if kind:
                early, late = design["early"], design["late"]
                if kind == "IOPATH":
                    for patterns, side, value in cells:
                        if any(fnmatch.fnmatchcase(celltype or "", pattern) for pattern in patterns):
                            early, late = (value, late) if side == "early" else (early, value)
                            cell_counts[celltype] = cell_counts.get(celltype, 0) + 1
                line = scale(line, early, late)
                counts[kind] += 1
            output.write(line)

    if not counts["IOPATH"] or not counts["INTERCONNECT"]:
        sys.exit(f"sdf_derate: {args.sdf} holds no IOPATH or INTERCONNECT entries")
    print(f"sdf_derate: {counts['IOPATH']} IOPATH and {counts['INTERCONNECT']} INTERCONNECT entries scaled, "
          f"early {design['early']} and late {design['late']}")
    if args.async_data:
        if not dropped:
            sys.exit(f"sdf_derate: no D check of an instance matching {' '.join(args.async_data)} in {args.sdf}")
        print(f"sdf_derate: {dropped} D checks left out on {len(dropped_instances)} synchronizer first stages")
    for patterns, side, value in cells:
        matched = sum(count for celltype, count in cell_counts.items()
                      if any(fnmatch.fnmatchcase(celltype, pattern) for pattern in patterns))
        if not matched:
            sys.exit(f"sdf_derate: no cell of {' '.join(patterns)} in {args.sdf}")
        print(f"sdf_derate: {side} {value} on the cell delays of {' '.join(patterns)}")


if __name__ == "__main__":
    main()
