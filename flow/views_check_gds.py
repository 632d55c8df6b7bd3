import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--netlist", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
parser.add_argument("--abstract", nargs="*", default=[], help="cells that have no layout")
args = parser.parse_args()


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    fail(f"top cells {tops}, expected {args.design}")
top = layout.cell(args.design)
print(f"views: {args.gds} read, top cell {args.design}, {layout.cells()} cells, dbu {layout.dbu} um")

# CELLS
with open(args.netlist) as netlist:
    masters = set(re.findall(r"^\s+([A-Za-z]\w*_ASAP7_\w+|fake\w+)\s+\S", netlist.read(), re.M))
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + 1
missing = sorted(masters - set(placed))
if missing:
    fail(f"cells of the netlist not placed in the GDS: {', '.join(missing)}")
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty != sorted(args.abstract):
    fail(f"cells without layout: {', '.join(empty) or 'none'}, expected {', '.join(args.abstract)}")
print(f"views: {sum(placed.values())} instances of {len(placed)} cells, every cell of the netlist present")
print(f"views: without layout, as abstracts: {', '.join(f'{name} ({placed[name]})' for name in empty)}")

# LAYERS
names = {}
for entry in tree.parse(args.layers).getroot().iter("properties"):
    source = entry.findtext("source", "")
    match = re.match(r"(\d+)/(\d+)", source)
    if match:
        names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"^\d+\s*/\s*\d+\s+", "", entry.findtext("name", ""))
used = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = top.begin_shapes_rec(index)
    if shapes.at_end():
        continue
    used.append((info.layer, info.datatype))
used.sort()
print("views: layers " + ", ".join(f"{layer}/{datatype} {names.get((layer, datatype), '?')}" for layer, datatype in used))
drawn = {names.get(key, "") for key in used}
absent = [f"M{level} drawing" for level in range(1, 10) if f"M{level} drawing" not in drawn]
if absent:
    fail(f"no shapes on {', '.join(absent)}")
box = top.dbbox()
print(f"views: extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
print("views: GDS passed")
