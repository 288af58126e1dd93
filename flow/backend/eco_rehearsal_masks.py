import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("result")
parser.add_argument("--properties", required=True)
parser.add_argument("--held", nargs="+", required=True)
arguments = parser.parse_args()

# LAYER NAMES
# The kit's layer properties name each GDS layer. A mask is a layer number with all its purposes, and text
# carries no geometry.
names = {}
with open(arguments.properties) as properties:
    for name, number in re.findall(r"<name>\d+\s*/\s*\d+\s+(\S+)[^<]*</name>\s*<source>(\d+)/\d+@", properties.read()):
        names.setdefault(int(number), name)
unknown = [name for name in arguments.held if name not in names.values()]
if unknown:
    sys.exit(f"eco rehearsal: FAIL held layers not in the layer properties: {', '.join(unknown)}")


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco rehearsal: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def regions(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        shapes.setdefault(info.layer, kdb.Region()).insert(region)
    return shapes


# COMPARISON
start_layout, start_top = load(arguments.start)
result_layout, result_top = load(arguments.result)
if start_layout.dbu != result_layout.dbu:
    sys.exit("eco rehearsal: FAIL the two layouts differ in database unit")
start = regions(start_layout, start_top)
result = regions(result_layout, result_top)

changed = []
for number in sorted(set(start) | set(result)):
    before = start.get(number, kdb.Region())
    after = result.get(number, kdb.Region())
    difference = before ^ after
    if difference.is_empty():
        continue
    name = names.get(number, f"layer {number}")
    area = difference.area() * start_layout.dbu ** 2
    changed.append(name)
    print(f"eco rehearsal: {name} changed, {difference.count()} polygons, {area:.3f} um2 of difference")

held = [name for name in arguments.held if name in changed]
print(f"eco rehearsal: masks changed: {', '.join(changed) if changed else 'none'}")
if held:
    print(f"eco rehearsal: FAIL held masks changed: {', '.join(held)}")
    sys.exit(1)
print(f"eco rehearsal: held masks unchanged: {', '.join(arguments.held)}")
