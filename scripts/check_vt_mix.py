import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_db import load_block  # noqa: E402

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Verilog netlist or odb")
parser.add_argument("--top", default="dfu")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--maximum-pct", type=float, default=25.0)
arguments = parser.parse_args()

block = load_block(arguments.netlist, arguments.lef, arguments.top)

# CELLS BY THRESHOLD VOLTAGE
# Taps, fill and decap cells carry no logic and are left out, as are the macros.
count = collections.Counter()
area = collections.Counter()
unknown = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if master.getType() in PHYSICAL or PHYSICAL_NAME.match(name):
        continue
    found = VT_SUFFIX.search(name)
    if not found:
        unknown[name] += 1
        continue
    vt = VT_NAMES[found.group(1)]
    count[vt] += 1
    area[vt] += master.getWidth() * master.getHeight()

# VERDICT
cells = sum(count.values())
if cells == 0:
    sys.exit(f"vt: FAIL no standard cell found in {arguments.netlist}")
share = 100.0 * count["SLVT"] / cells
area_share = 100.0 * area["SLVT"] / sum(area.values())
print(f"vt: {arguments.netlist}")
print(f"  {'Vt':6} {'cells':>7} {'share':>7} {'area share':>11}")
for vt in ("LVT", "RVT", "SLVT", "SRAM"):
    if count[vt]:
        print(f"  {vt:6} {count[vt]:7d} {100.0 * count[vt] / cells:6.2f}% {100.0 * area[vt] / sum(area.values()):10.2f}%")
failed = False
if unknown:
    print("vt: FAIL cells without a Vt suffix: " + ", ".join(f"{name} ({number})" for name, number in unknown.most_common()))
    failed = True
if share > arguments.maximum_pct:
    print(f"vt: FAIL SLVT in {share:.2f}% of {cells} cells, over {arguments.maximum_pct:.0f}% (area {area_share:.2f}%)")
    failed = True
if failed:
    sys.exit(1)
print(f"vt: PASS SLVT in {share:.2f}% of {cells} cells")
