"""Spare cells of a placed or routed database: count by kind and by region, and the reach from every cell.

openroad -python -exit -no_splash scripts/spare_report.py DATABASE REACH_UM FLOP_REACH_UM
"""
import collections
import re
import sys

import numpy
import odb

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(?P<region>[a-z_]+?)_(?P<group>\d+)_(?P<kind>[a-z0-9]+)$")
GATES = ["inv1", "inv2", "buf2", "buf4", "nand2", "nor2", "and2", "or2", "xor2", "xnor2", "aoi22", "oai22",
         "tiehi", "tielo"]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main(path, reach, flop_reach):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    groups = collections.defaultdict(dict)
    by_kind = collections.Counter()
    by_region = collections.Counter()
    cells = []
    unplaced = []
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        match = SPARE.match(name)
        if match:
            if not inst.isPlaced():
                unplaced.append(name)
            key = (match["region"], match["group"])
            groups[key][match["kind"]] = centre(inst)
            by_kind[f'{match["kind"]} ({master.getName()})'] += 1
            by_region[match["region"]] += 1
        elif master.getType() == "CORE" and not PHYSICAL.match(master.getName()):
            cells.append(centre(inst))

    failures = []
    if not groups:
        failures.append("no spare cells in the database")
    incomplete = [f"spare_{region}_{group}" for (region, group), kinds in groups.items()
                  if any(kind not in kinds for kind in GATES + ["tie"])]
    if incomplete:
        failures.append(f"{len(incomplete)} groups lack a kind: {' '.join(incomplete[:5])}")
    if unplaced:
        failures.append(f"{len(unplaced)} spare cells not placed: {' '.join(unplaced[:5])}")
    if failures:
        for failure in failures:
            print(f"spares: FAIL {failure}")
        return 1

    spare_total = sum(by_region.values())
    print(f"spares: {spare_total} cells in {len(groups)} groups, {100.0 * spare_total / (spare_total + len(cells)):.2f}% "
          f"of {spare_total + len(cells)} placed cells ({len(cells)} function cells)")
    for region, count in sorted(by_region.items()):
        group_count = sum(1 for key in groups if key[0] == region)
        flop_count = sum(1 for key, kinds in groups.items() if key[0] == region and "flop" in kinds)
        print(f"spares: region {region}, {group_count} groups, {flop_count} with a flop, {count} cells")
    for kind, count in sorted(by_kind.items()):
        print(f"spares: kind {kind}, {count}")

    # A group reaches a cell when every one of its gates lies within the distance.
    points = numpy.array(cells) / dbu
    reach_to_group = numpy.full(len(points), numpy.inf)
    for kinds in groups.values():
        spread = numpy.zeros(len(points))
        for kind in GATES:
            x, y = kinds[kind]
            spread = numpy.maximum(spread, numpy.hypot(points[:, 0] - x / dbu, points[:, 1] - y / dbu))
        reach_to_group = numpy.minimum(reach_to_group, spread)
    flops = numpy.array([kinds["flop"] for kinds in groups.values() if "flop" in kinds]) / dbu
    reach_to_flop = numpy.full(len(points), numpy.inf)
    for x, y in flops:
        reach_to_flop = numpy.minimum(reach_to_flop, numpy.hypot(points[:, 0] - x, points[:, 1] - y))

    worst_group = float(reach_to_group.max())
    worst_flop = float(reach_to_flop.max())
    worst_at = points[int(reach_to_group.argmax())]
    print(f"spares: largest distance from a cell to a group with every gate kind {worst_group:.2f} um "
          f"(cell at {worst_at[0]:.1f}, {worst_at[1]:.1f}), rule {reach} um; "
          f"{int((reach_to_group > reach).sum())} cells beyond")
    print(f"spares: largest distance from a cell to a spare flop {worst_flop:.2f} um, rule {flop_reach} um; "
          f"{int((reach_to_flop > flop_reach).sum())} cells beyond")
    passed = worst_group <= reach and worst_flop <= flop_reach
    print(f"spares: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


sys.exit(main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3])))
