import gzip
import re

import odb

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
FLOP = re.compile(r"^\s*ff\s*\(")
FLOP_BANK = re.compile(r"^\s*ff_bank\s*\([^,]*,[^,]*,\s*(\d+)\s*\)")
CLOCK = re.compile(r"^\s*clocked_on\s*:\s*\"?!?\s*(\w+)")
LATCH = re.compile(r"^\s*latch\s*\(")
CLOCK_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")


class CellKinds:
    def __init__(self, liberty_paths):
        self.flop_bits = {}
        self.clock_pin = {}
        self.latches = set()
        self.clock_gates = set()
        for path in liberty_paths:
            self.read(path)
        if not self.flop_bits or not self.clock_gates:
            raise SystemExit(f"liberty: no flip-flop or clock gate found in {len(liberty_paths)} files")

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = CELL.match(line)
                if found:
                    cell = found.group(1)
                    continue
                if cell is None:
                    continue
                if FLOP.match(line):
                    self.flop_bits[cell] = 1
                elif FLOP_BANK.match(line):
                    self.flop_bits[cell] = int(FLOP_BANK.match(line).group(1))
                elif CLOCK.match(line) and cell in self.flop_bits:
                    self.clock_pin[cell] = CLOCK.match(line).group(1)
                elif LATCH.match(line):
                    self.latches.add(cell)
                elif CLOCK_GATE.match(line):
                    self.clock_gates.add(cell)


# The block of a linked Verilog netlist lives only as long as its design.
loaded = []


def load_block(path, lefs, top):
    if path.endswith(".odb"):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
    else:
        from openroad import Design, Tech
        tech = Tech()
        for lef in lefs:
            tech.readLef(lef)
        design = Design(tech)
        design.readVerilog(path)
        design.link(top)
        loaded.append((tech, design))
        block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise SystemExit(f"{path}: no instances")
    return block


def is_repeater(master):
    inputs = 0
    outputs = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT":
            inputs += 1
        elif mterm.getIoType() == "OUTPUT":
            outputs += 1
    return inputs == 1 and outputs == 1


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None
