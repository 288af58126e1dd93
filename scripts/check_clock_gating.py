import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_db import CellKinds, driver, is_repeater, load_block  # noqa: E402

MAX_DEPTH = 64   # repeaters between a flop and its clock source

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Verilog netlist or odb")
parser.add_argument("--top", default="dfu")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--minimum-pct", type=float, default=90.0)
parser.add_argument("--pass-through", default="u_load_stage", help="reported apart, still counted")
arguments = parser.parse_args()

kinds = CellKinds(arguments.liberty)
block = load_block(arguments.netlist, arguments.lef, arguments.top)


# Flops of the top level itself have no unit in their name.
def unit(name):
    found = re.match(r"^\\?([A-Za-z_]\w*)[/.]", name)
    return found.group(1) if found else "top"


# CLOCK SOURCE OF EACH FLOP
# The clock net is followed back through buffers and inverters, such as those
# of the clock tree, to the first cell that is neither.
source_of_net = {}


def clock_source(net):
    seen = []
    kind = None
    for _ in range(MAX_DEPTH):
        if net is None:
            kind = "unconnected"
            break
        if net.getId() in source_of_net:
            kind = source_of_net[net.getId()]
            break
        seen.append(net.getId())
        origin = driver(net)
        if origin is None:
            kind = "undriven"
            break
        if not hasattr(origin, "getInst"):
            kind = "port"
            break
        master = origin.getInst().getMaster()
        if master.getName() in kinds.clock_gates:
            kind = "gate"
            break
        if not is_repeater(master):
            kind = f"logic ({master.getName()})"
            break
        inputs = [iterm for iterm in origin.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        net = inputs[0].getNet() if inputs else None
    if kind is None:
        kind = "too deep"
    for net_id in seen:
        source_of_net[net_id] = kind
    return kind


total = 0
gated = 0
apart_total = 0
apart_gated = 0
ungated = collections.Counter()
sources = collections.Counter()
spares = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    bits = kinds.flop_bits.get(master, 0)
    if bits == 0:
        continue
    if inst.getName().startswith("spare_"):
        spares += bits
        continue
    pin = inst.findITerm(kinds.clock_pin.get(master, "CLK"))
    kind = clock_source(pin.getNet() if pin else None)
    is_gated = kind == "gate"
    total += bits
    gated += bits if is_gated else 0
    if unit(inst.getName()) == arguments.pass_through:
        apart_total += bits
        apart_gated += bits if is_gated else 0
    if not is_gated:
        ungated[unit(inst.getName())] += bits
        sources[kind] += bits

# VERDICT
if total == 0:
    sys.exit(f"gating: FAIL no flip-flop found in {arguments.netlist}")
share = 100.0 * gated / total
print(f"gating: {arguments.netlist}")
print(f"  {gated} of {total} flops behind a clock gate, {share:.2f}% ({spares} spare flops with a tied clock left out)")
if apart_total:
    rest = 100.0 * (gated - apart_gated) / (total - apart_total)
    print(f"  without {arguments.pass_through}: {gated - apart_gated} of {total - apart_total}, {rest:.2f}%")
print("  ungated flops by unit: " + ", ".join(f"{name} {count}" for name, count in ungated.most_common(12)))
print("  ungated flops by clock source: " + ", ".join(f"{name} {count}" for name, count in sources.most_common()))
if share < arguments.minimum_pct:
    print(f"gating: FAIL {share:.2f}% under {arguments.minimum_pct:.0f}%")
    sys.exit(1)
print("gating: PASS")
