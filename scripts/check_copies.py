import argparse
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_db import CellKinds, load_block  # noqa: E402

# Synthesis drops flops that it proves constant, such as the accumulator's
# carry bits that can never be set (9 of 1,603 bits per copy at MUL_DIGITS 2),
# so the floor sits 1% under the register bits of the RTL.
SYNTHESIS_ALLOWANCE = 0.01
FLOP_NAME = re.compile(r"^(DFF|SDF)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Verilog netlist or odb")
parser.add_argument("--top", default="dfu")
parser.add_argument("--copies", nargs=2, default=["u_dp_a", "u_dp_b"])
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

failures = []

# REGISTER BITS OF EACH COPY IN THE RTL
os.makedirs(arguments.work, exist_ok=True)
rtl_json = os.path.join(arguments.work, "rtl.json")
script = f"read_slang --keep-hierarchy --top {arguments.top} {' '.join(arguments.rtl)}; hierarchy -top {arguments.top}; proc; write_json {rtl_json}"
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(f"copies: yosys failed on the RTL\n{result.stderr[-2000:]}")
with open(rtl_json) as handle:
    modules = json.load(handle)["modules"]


def register_bits(module_name):
    bits = 0
    for cell in modules[module_name]["cells"].values():
        kind = cell["type"]
        if kind in modules:
            bits += register_bits(kind)
        elif kind.startswith("$") and "dff" in kind:
            bits += int(cell["parameters"]["WIDTH"], 2)
    return bits


top_cells = modules[arguments.top]["cells"]
rtl_bits = {}
for copy in arguments.copies:
    if copy not in top_cells:
        sys.exit(f"copies: the RTL top {arguments.top} has no instance {copy}")
    rtl_bits[copy] = register_bits(top_cells[copy]["type"])
floor = math.floor((1 - SYNTHESIS_ALLOWANCE) * min(rtl_bits.values()))

# FLOPS OF EACH COPY IN THE NETLIST
kinds = CellKinds(arguments.liberty)
block = load_block(arguments.netlist, arguments.lef, arguments.top)
flops = {copy: 0 for copy in arguments.copies}
cells = {copy: 0 for copy in arguments.copies}
outside = 0
unknown = set()
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = inst.getName().lstrip("\\")
    bits = kinds.flop_bits.get(master, 0)
    if bits == 0 and FLOP_NAME.match(master):
        unknown.add(master)
    owner = None
    for copy in arguments.copies:
        if name.startswith(copy + "/") or name.startswith(copy + "."):
            owner = copy
    if owner is None:
        outside += bits
        continue
    cells[owner] += 1
    flops[owner] += bits

# VERDICT
print(f"copies: {arguments.netlist}")
print(f"  {'copy':8} {'RTL bits':>9} {'flops':>7} {'cells':>7}")
for copy in arguments.copies:
    print(f"  {copy:8} {rtl_bits[copy]:9d} {flops[copy]:7d} {cells[copy]:7d}")
print(f"  floor {floor} flops per copy, {outside} flops outside the copies")
if unknown:
    failures.append(f"cells that look like flops but have no ff group in the Liberty files: {sorted(unknown)}")
first, second = arguments.copies
if flops[first] != flops[second]:
    failures.append(f"{first} has {flops[first]} flops and {second} has {flops[second]}")
for copy in arguments.copies:
    if flops[copy] < floor:
        failures.append(f"{copy} has {flops[copy]} flops, under the floor of {floor}")
for failure in failures:
    print(f"copies: FAIL {failure}")
if failures:
    sys.exit(1)
print("copies: PASS")
