import argparse
import re
import sys

import odb

UTILIZATION_PCT = (51.5, 52.5)   # at the outline, every flop at its scan size
ASPECT = (1.38, 1.42)
MACRO_KEEPOUT_UM = 1.0
PIN_SIDE_DENSITY = 50
SCAN_CHAINS = 16
SCAN_CHAIN_LENGTH = 400
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
ROUTING = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SUPPLY_PIN_LAYER = "M9"
REPEATER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(DFF|SDF)")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args()

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


db, block = load(arguments.odb)
synth_db, synth_block = load(arguments.synth)
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def area(master):
    return um(master.getWidth()) * um(master.getHeight())


# SETTINGS
settings = {}
with open(arguments.config) as config:
    for line in config:
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
for name, value in ROUTING.items():
    check(settings.get(name) == value, f"settings: {name} is {settings.get(name)}, not {value}")

# UTILIZATION
core = block.getCoreArea()
core_width = um(core.xMax() - core.xMin())
core_height = um(core.yMax() - core.yMin())
scan_area = area(db.findMaster(SCAN_FLOP))
outline_area = 0.0
for inst in synth_block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not FLOP.match(master.getName()):
        outline_area += area(master)
    else:
        outline_area += scan_area
utilization = 100 * outline_area / (core_width * core_height)
check(UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
      f"utilization: {utilization:.2f}% at the outline, outside {UTILIZATION_PCT}")
check(ASPECT[0] <= core_width / core_height <= ASPECT[1],
      f"outline: width to height {core_width / core_height:.3f}, outside {ASPECT}")
placed_area = sum(area(inst.getMaster()) for inst in block.getInsts())
print(f"outline {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.2f}% at the outline, "
      f"{100 * placed_area / (core_width * core_height):.2f}% placed with taps and buffers")

# MACROS
# Issue queue macros in the west corners with pins facing east, completion macros in the east
# corners with pins facing west.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 4, f"macros: found {len(macros)}, not 4")
die = block.getDieArea()
middle_x = (die.xMin() + die.xMax()) / 2
corners = set()
for macro in macros:
    box = macro.getBBox()
    west = box.xMin() < middle_x
    north = box.yMin() > (die.yMin() + die.yMax()) / 2
    corners.add(("north" if north else "south") + ("west" if west else "east"))
    check(box.xMin() == core.xMin() if west else box.xMax() == core.xMax(),
          f"macros: {macro.getName()} is off the core's {'west' if west else 'east'} edge")
    check(box.yMax() <= core.yMax() and box.yMin() >= core.yMin()
          and (core.yMax() - box.yMax() < dbu if north else box.yMin() == core.yMin()),
          f"macros: {macro.getName()} is not in its corner")
    pins_x = []
    for iterm in macro.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins():
            pin_box = iterm.getBBox()
            pins_x.append((pin_box.xMin() + pin_box.xMax()) / 2)
    facing = "east" if min(pins_x) > (box.xMin() + box.xMax()) / 2 else "west"
    check(facing == ("east" if west else "west"),
          f"macros: {macro.getName()} in orientation {macro.getOrient()} has its pins facing {facing}")
check(len(corners) == 4, f"macros: corners taken {sorted(corners)}")

# KEEP-OUTS
# No row comes within the keep-out of a macro, so no legal cell can either.
keepout = round(MACRO_KEEPOUT_UM * dbu) - 1
for row in block.getRows():
    box = row.getBBox()
    for macro in macros:
        edge = macro.getBBox()
        if (box.xMin() < edge.xMax() + keepout and edge.xMin() - keepout < box.xMax()
                and box.yMin() < edge.yMax() + keepout and edge.yMin() - keepout < box.yMax()):
            check(False, f"keep-out: row {row.getName()} comes within {MACRO_KEEPOUT_UM} um of {macro.getName()}")
for macro in macros:
    edge = macro.getBBox()
    west = edge.xMin() < middle_x
    pin_edge = edge.xMax() if west else edge.xMin()
    covered = [blockage for blockage in block.getBlockages()
               if blockage.getMaxDensity() <= PIN_SIDE_DENSITY
               and blockage.getBBox().yMin() <= edge.yMin() and blockage.getBBox().yMax() >= edge.yMax()
               and (blockage.getBBox().xMin() >= pin_edge if west else blockage.getBBox().xMax() <= pin_edge)
               and abs((blockage.getBBox().xMin() if west else blockage.getBBox().xMax()) - pin_edge)
               <= round(2 * MACRO_KEEPOUT_UM * dbu)]
    check(covered, f"keep-out: no partial blockage in front of the pins of {macro.getName()}")

# PINS
west_macros = sorted((m.getBBox() for m in macros if m.getBBox().xMin() < middle_x), key=lambda b: b.yMin())
east_macros = sorted((m.getBBox() for m in macros if m.getBBox().xMin() >= middle_x), key=lambda b: b.yMin())
pins = {}
for bterm in block.getBTerms():
    boxes = [(box, box.getTechLayer().getName()) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not check(boxes, f"pins: {bterm.getName()} is not placed"):
        continue
    box, layer = boxes[0]
    if box.xMin() == die.xMin():
        edge = "west"
    elif box.xMax() == die.xMax():
        edge = "east"
    elif box.yMax() == die.yMax():
        edge = "north"
    elif box.yMin() == die.yMin():
        edge = "south"
    else:
        edge = "inside"
    pins[bterm.getName()] = (edge, layer, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if bterm.getSigType() in ("POWER", "GROUND"):
        check(all(layer == SUPPLY_PIN_LAYER for _, layer in boxes),
              f"pins: supply pin {bterm.getName()} is not on {SUPPLY_PIN_LAYER}")
        continue
    check(edge in EDGE_LAYERS and layer in EDGE_LAYERS[edge],
          f"pins: {bterm.getName()} on {layer} at the {edge} edge")


def expect(pattern, edge, low=None, high=None, along="y"):
    for name, (side, layer, x, y) in pins.items():
        if not re.match(pattern, name):
            continue
        check(side == edge, f"pins: {name} is on the {side} edge, not {edge}")
        position = y if along == "y" else x
        if low is not None:
            check(low <= position <= high, f"pins: {name} lies outside its span on the {edge} edge")


expect(r"^iss_", "west", west_macros[0].yMax(), west_macros[1].yMin())
expect(r"^(cpl_|ras_)", "east", east_macros[0].yMax(), east_macros[1].yMin())
expect(r"^ldb_in_", "north")
expect(r"^ldb_out_", "south")
width = die.xMax() - die.xMin()
expect(r"^(clk|rst_n|scan_)", "south", die.xMin() + 0.4 * width, die.xMin() + 0.6 * width, along="x")
for name, (side, layer, x, y) in pins.items():
    found = re.match(r"^ldb_in_(data\[\d+\]|valid)$", name)
    if found:
        partner = pins.get(f"ldb_out_{found.group(1)}")
        check(partner is not None and partner[1] == layer and partner[2] == x,
              f"pins: {name} and its load-data output are not on one layer at one x")


# SCAN
def loads(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        yield from loads(output.getNet())
            else:
                yield iterm
    for bterm in net.getBTerms():
        yield bterm


def source(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None or not REPEATER.match(driver.getInst().getMaster().getName()):
            return driver.getInst().getName() if driver else None
        net = next((iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal()), None)
    return None


# Spare flops have every input tied and join no chain.
spares = {inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_")}
flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName()) and inst.getName() not in spares]
scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDFH")}
check(len(scan_flops) == len(flops), f"scan: {len(flops) - len(scan_flops)} flops are not scan flops")

reset_net = block.findBTerm("rst_n").getNet()
first_stage = [iterm.getInst().getName() for iterm in loads(reset_net)
               if iterm.__class__.__name__ == "dbITerm" and iterm.getMTerm().getName() == "D"]
check(len(first_stage) == 1, f"scan: rst_n reaches {len(first_stage)} flops, not the synchronizer's one")

chained = set()
for index in range(SCAN_CHAINS):
    start = block.findBTerm(f"scan_in[{index}]")
    if not check(start is not None and start.getNet() is not None, f"scan: scan_in[{index}] is missing"):
        continue
    net = start.getNet()
    chain = []
    end = None
    while net is not None and end is None:
        reached = list(loads(net))
        following = [item for item in reached if item.__class__.__name__ == "dbITerm"
                     and item.getMTerm().getName() == "SI"]
        outputs = [item.getName() for item in reached if item.__class__.__name__ == "dbBTerm"]
        if following:
            if not check(len(following) == 1, f"scan: chain {index} forks after {len(chain)} flops"):
                break
            inst = following[0].getInst()
            if not check(inst.getName() not in chained, f"scan: {inst.getName()} is in two chains"):
                break
            chain.append(inst.getName())
            chained.add(inst.getName())
            net = inst.findITerm("QN").getNet()
        else:
            end = next((name for name in outputs if name.startswith("scan_out")), None)
            net = None
    check(end == f"scan_out[{index}]", f"scan: chain {index} ends at {end}, not scan_out[{index}]")
    check(0 < len(chain) <= SCAN_CHAIN_LENGTH, f"scan: chain {index} holds {len(chain)} flops")
    check(not chain or chain[-1] not in first_stage, f"scan: chain {index} ends on the reset synchronizer")
    print(f"chain {index}: {len(chain)} flops")
check(chained == scan_flops, f"scan: {len(scan_flops - chained)} scan flops are in no chain")

enables = [inst for inst in block.getInsts()
           if inst.getMaster().getName().startswith(("SDFH", "ICG")) and inst.getName() not in spares]
for inst in enables:
    check(source(inst.findITerm("SE").getNet()) == "scan_en",
          f"scan: {inst.getName()}/SE is not driven from scan_en")
print(f"{len(chained)} scan flops in chains, {len(enables)} SE pins on scan_en, {len(spares)} spare cells left out")

# LOCKSTEP COPIES
# Both datapath copies keep every register: flat synthesis would merge the copies' equal registers.
for label, each in (("synthesized", synth_block), ("placed", block)):
    counts = [sum(1 for inst in each.getInsts()
                  if inst.getName().startswith(f"{copy}/") and FLOP.match(inst.getMaster().getName()))
              for copy in ("u_dp_a", "u_dp_b")]
    check(counts[0] == counts[1] and counts[0] > 0,
          f"lockstep: {label} copies hold {counts[0]} and {counts[1]} registers")
    print(f"{label} registers in u_dp_a and u_dp_b: {counts[0]} and {counts[1]}")

for failure in failures:
    print(f"CHECK FAIL {failure}")
if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: floorplan, pins, keep-outs, scan and settings are as planned")
