import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_db import load_block, loaded  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Verilog netlist with stitched chains")
parser.add_argument("--top", default="dfu")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--members", required=True, help="chain members from scan_shift_chains.py")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=200, help="flop whose SI skips its predecessor")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

block = load_block(arguments.netlist, arguments.lef, arguments.top)
members = []
with open(arguments.members) as handle:
    for line in handle:
        index, name = line.split(maxsplit=1)
        if int(index) == arguments.chain:
            members.append(name.strip())
if len(members) <= arguments.position or arguments.position < 2:
    sys.exit(f"scan break: chain {arguments.chain} has {len(members)} flops, no position {arguments.position}")

# The flop's SI moves from its predecessor's QN to the one before, so one flop drops out of the chain.
target = block.findInst(members[arguments.position])
source = block.findInst(members[arguments.position - 2])
if target is None or source is None:
    sys.exit("scan break: chain members not found in the netlist")
scan_input = target.findITerm("SI")
scan_input.disconnect()
scan_input.connect(source.findITerm("QN").getNet())
print(f"scan break: {target.getName()} SI now takes {source.getName()} QN, "
      f"{members[arguments.position - 1]} is left out of chain {arguments.chain}")

loaded[0][1].evalTclString(f"write_verilog {arguments.out}")
if not os.path.exists(arguments.out):
    sys.exit(f"scan break: {arguments.out} was not written")
