import pathlib
import re
import sys

import odb

PIN_LENGTH_UM = 0.24
SLOT_UM = 0.384                 # pin to pin, alternating between two layers
SUPPLY_CLEARANCE_UM = 0.06
MACRO_CLEARANCE_UM = 2.0        # issue and completion pins keep off the macro rows
LOAD_SPAN = 0.9                 # share of the width that the load-data pins spread over
TRACKS = {                      # offset and pitch, as the platform makes them
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
WIDTHS = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
VERTICAL = {"M5", "M7"}


def fail(message):
    print(f"pins: {message}", file=sys.stderr)
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
out = pathlib.Path(sys.argv[2])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


die = block.getDieArea()
die_width = um(die.xMax())
die_height = um(die.yMax())
core = block.getCoreArea()


def port_bit(name):
    found = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, 0)


def bus_bits(prefix):
    bits = sorted(port_bit(bterm.getName()) for bterm in block.getBTerms()
                  if port_bit(bterm.getName())[0] == prefix)
    return [f"{bus}[{bit}]" for bus, bit in bits]


# SUPPLY SHAPES
# A pin never lands on a track that a supply shape of its own layer takes near the edge of the
# core, so that every pin is reached on its layer.
EDGE_REACH_UM = 2.0
blocked = {layer: [] for layer in TRACKS}
core_box = [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())]
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in blocked:
                continue
            layer = box.getTechLayer().getName()
            x1, y1, x2, y2 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
            if layer in VERTICAL:
                if y1 < core_box[1] + EDGE_REACH_UM or y2 > core_box[3] - EDGE_REACH_UM:
                    blocked[layer].append((x1, x2))
            elif x1 < core_box[0] + EDGE_REACH_UM or x2 > core_box[2] - EDGE_REACH_UM:
                blocked[layer].append((y1, y2))


def free_track(layer, position):
    offset, pitch = TRACKS[layer]
    track = offset + max(0, round((position - offset) / pitch + 0.4999)) * pitch
    half = WIDTHS[layer] / 2 + SUPPLY_CLEARANCE_UM
    while any(low - half < track < high + half for low, high in blocked[layer]):
        track += pitch
    return track


def assign(names, layers, low, high):
    slot = SLOT_UM
    while slot > 0.1:
        cursor = (low + high) / 2 - slot * (len(names) - 1) / 2
        placed = []
        for name, layer in zip(names, layers):
            track = free_track(layer, max(cursor, low))
            placed.append((name, layer, track))
            cursor = track + slot
        if placed[0][2] >= low and placed[-1][2] <= high:
            return placed
        slot *= 0.95
    fail(f"{len(names)} pins do not fit between {low:.2f} and {high:.2f} um")


# MACRO CHANNELS
# Issue pins go on the west edge between the issue queue macros, completion and error pins on the
# east edge between the completion macros.
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
west = [box for box in macros if um(box.xMin()) < die_width / 2]
east = [box for box in macros if um(box.xMin()) >= die_width / 2]
if len(west) != 2 or len(east) != 2:
    fail("expected two macros on each side")


def channel(boxes):
    south, north = sorted(boxes, key=lambda box: box.yMin())
    return um(south.yMax()) + MACRO_CLEARANCE_UM, um(north.yMin()) - MACRO_CLEARANCE_UM


pins = []


def side(names, edge, boxes):
    layers = ["M4" if index % 2 == 0 else "M6" for index in range(len(names))]
    x = PIN_LENGTH_UM / 2 if edge == "west" else die_width - PIN_LENGTH_UM / 2
    for name, layer, y in assign(names, layers, *channel(boxes)):
        pins.append((edge, name, layer, x, y))


side(bus_bits("iss_data")[:64] + ["iss_valid", "iss_ready"] + bus_bits("iss_data")[64:], "west", west)
side(bus_bits("cpl_data")[:64]
     + ["cpl_valid", "cpl_ready", "ras_hard_error", "ras_retry", "ras_ecc_corrected"]
     + bus_bits("cpl_data")[64:], "east", east)

# LOAD-DATA BUS
# Each load-data bit leaves the south edge at the x where it enters the north edge, on the same
# layer. The clock, reset and scan pins take a gap in the middle of the bus on the south edge.
scan_in = bus_bits("scan_in")
scan_out = bus_bits("scan_out")
centre = []
for index in range(len(scan_in)):
    if index == len(scan_in) // 2:
        centre += ["rst_n", "clk", "scan_en"]
    centre += [scan_in[index], scan_out[index]]
load_in = bus_bits("ldb_in_data")
load_out = bus_bits("ldb_out_data")
half = len(load_in) // 2
south = load_out[:half] + ["ldb_out_valid"] + centre + load_out[half:]
north = load_in[:half] + ["ldb_in_valid"] + [None] * len(centre) + load_in[half:]
layers = ["M7" if name == "clk" or index % 2 else "M5" for index, name in enumerate(south)]
margin = (1 - LOAD_SPAN) / 2 * die_width
for (lower, layer, x), upper in zip(assign(south, layers, margin, die_width - margin), north):
    pins.append(("south", lower, layer, x, PIN_LENGTH_UM / 2))
    if upper is not None:
        pins.append(("north", upper, layer, x, die_height - PIN_LENGTH_UM / 2))

signals = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
unplaced = sorted(signals - {pin[1] for pin in pins})
if unplaced:
    fail(f"no edge for ports {unplaced}")

lines = ["# Generated by flow/scripts/pins.py from the floorplan with its power grid.\n"]
for edge in ("west", "east", "north", "south"):
    lines.append(f"\n# {edge.upper()} EDGE\n")
    for side_name, name, layer, x, y in pins:
        if side_name != edge:
            continue
        size = (WIDTHS[layer], PIN_LENGTH_UM) if layer in VERTICAL else (PIN_LENGTH_UM, WIDTHS[layer])
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary\n")
out.mkdir(parents=True, exist_ok=True)
(out / "pins.tcl").write_text("".join(lines))
print(f"pins: {len(pins)} pins placed")
