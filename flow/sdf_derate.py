#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+(.*?)\s*$")
LIB_CELLS = re.compile(r"\[get_lib_cells\s+\{([^}]*)\}\]")
TRIPLE = re.compile(r"\(([-0-9.eE]*):([-0-9.eE]*):([-0-9.eE]*)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')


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
    args = parser.parse_args()

    design, cells = read_derates(args.constraints)
    counts = {"IOPATH": 0, "INTERCONNECT": 0}
    cell_counts = {}
    celltype = None
    with open(args.sdf) as source, open(args.output, "w") as output:
        for line in source:
            match = CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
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
    for patterns, side, value in cells:
        matched = sum(count for celltype, count in cell_counts.items()
                      if any(fnmatch.fnmatchcase(celltype, pattern) for pattern in patterns))
        if not matched:
            sys.exit(f"sdf_derate: no cell of {' '.join(patterns)} in {args.sdf}")
        print(f"sdf_derate: {side} {value} on the cell delays of {' '.join(patterns)}")


if __name__ == "__main__":
    main()
