import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_db import CellKinds, driver, is_repeater, load_block  # noqa: E402

MAX_REPEATERS = 32   # buffers and inverters on one link

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Verilog netlist or odb")
parser.add_argument("--top", default="dfu")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--limit", type=int, default=400, help="most flops in one chain")
parser.add_argument("--reset", default="rst_n")
parser.add_argument("--out", required=True, help="chain table for the shift bench")
parser.add_argument("--members", help="write each chain's flops here, in shift order")
arguments = parser.parse_args()

kinds = CellKinds(arguments.liberty)
block = load_block(arguments.netlist, arguments.lef, arguments.top)
failures = []


def fail(message):
    failures.append(message)
    print(f"scan chains: FAIL {message}")


def inverts(master):
    name = master.getName()
    if name.startswith("INV"):
        return True
    if name.startswith(("BUF", "HB")):
        return False
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# LINK FOLLOWING
# Every scan input and every QN reaches exactly one SI pin or scan output, through
# any buffers and inverters that placement added on the way.
def successors(net, inverted=False, depth=0):
    found = []
    if net is None:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(("port", bterm.getName(), inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst, inverted))
        elif is_repeater(master) and inverts(master) is not None and depth < MAX_REPEATERS:
            found.extend(successors(output_net(inst), inverted ^ inverts(master), depth + 1))
    return found


def qn_net(inst):
    iterm = inst.findITerm("QN")
    return iterm.getNet() if iterm else None


# RESET SYNCHRONIZER
# Its first stage is the flop whose D comes from the reset port through repeaters alone.
def from_port(net, port, depth=0):
    while net is not None and depth < MAX_REPEATERS:
        origin = driver(net)
        if origin is None:
            return False
        if not hasattr(origin, "getInst"):
            return origin.getName() == port
        if not is_repeater(origin.getInst().getMaster()):
            return False
        inputs = [iterm for iterm in origin.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
        depth += 1
    return False


# Spare flops have their inputs and clock tied and join no chain.
registers = [inst for inst in block.getInsts() if inst.getMaster().getName() in kinds.flop_bits]
flops = [inst for inst in registers if not inst.getName().startswith("spare_")]
print(f"scan chains: {len(registers) - len(flops)} spare flops left out")
first_stage = [inst for inst in flops
               if inst.findITerm("D") is not None and from_port(inst.findITerm("D").getNet(), arguments.reset)]
if len(first_stage) != 1:
    fail(f"{len(first_stage)} flops take D from {arguments.reset}, expected the synchronizer's first stage alone")
else:
    print(f"scan chains: reset synchronizer first stage {first_stage[0].getName()}")

# CHAINS
chained = set()
table = []
for index in range(arguments.chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = f"scan_out[{index}]"
    if scan_in is None or block.findBTerm(scan_out) is None:
        fail(f"chain {index} has no port scan_in[{index}] or {scan_out}")
        continue

    members = []
    inversions = 0
    net = scan_in.getNet()
    ending = None
    while ending is None:
        found = successors(net)
        if len(found) != 1:
            where = members[-1].getName() if members else f"scan_in[{index}]"
            targets = ", ".join(item[1] if item[0] == "port" else item[1].getName() for item in found[:4])
            fail(f"chain {index} after {where} reaches {len(found)} scan pins ({targets or 'none'})")
            break
        kind, target, inverted = found[0]
        inversions += inverted
        if kind == "port":
            ending = target
            break
        if target.getId() in chained:
            fail(f"chain {index} reaches {target.getName()} a second time")
            break
        chained.add(target.getId())
        members.append(target)
        inversions += 1   # SDFH drives QN only
        net = qn_net(target)
        if len(members) > 4 * arguments.limit:
            fail(f"chain {index} runs past {4 * arguments.limit} flops")
            break
    if ending is None:
        continue
    if ending != scan_out:
        fail(f"chain {index} from scan_in[{index}] ends at {ending}")
        continue

    length = len(members)
    polarity = inversions % 2
    print(f"scan chains: chain {index} {length} flops, {'inverted' if polarity else 'true'}, "
          f"{members[0].getName()} to {members[-1].getName()}")
    if length > arguments.limit:
        fail(f"chain {index} has {length} flops, over {arguments.limit}")
    if first_stage and members[-1] == first_stage[0]:
        fail(f"chain {index} ends on the reset synchronizer's first stage {members[-1].getName()}")
    table.append((index, length, polarity, members))

# FULL SCAN
loose = [inst for inst in flops if inst.getId() not in chained]
if loose:
    names = ", ".join(inst.getName() for inst in loose[:5])
    fail(f"{len(loose)} of {len(flops)} flops are on no chain ({names})")

# A failed trace leaves no table behind, so no bench can run on it.
if len(table) != arguments.chains or failures:
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    print(f"scan chains: FAIL, {len(failures)} faults in {arguments.netlist}")
    sys.exit(1)

with open(arguments.out, "w") as handle:
    for index, length, polarity, _ in table:
        handle.write(f"{index} {length} {polarity}\n")
if arguments.members:
    with open(arguments.members, "w") as handle:
        for index, _, _, members in table:
            for inst in members:
                handle.write(f"{index} {inst.getName()}\n")

longest = max(length for _, length, _, _ in table)
print(f"scan chains: PASS, {len(table)} chains hold all {len(flops)} flops, longest {longest} "
      f"(limit {arguments.limit})")
