import re
import sys

import klayout.db
import klayout.lay
import odb

UNITS = {                       # top-level instance, colour
    "u_issue": 0x2e7d32,
    "u_fpr": 0x66bb6a,
    "u_dp_a": 0xc62828,
    "u_dp_b": 0x1565c0,
    "u_checker": 0x6a1b9a,
    "u_completion": 0xef6c00,
    "u_load_stage": 0xf9a825,
}
OTHER = 0x9e9e9e                # flow buffers, reset synchronizer, top-level glue
MACRO = 0x424242
OUTLINE = 0x000000
PIN = 0x00838f

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()

layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dfu")
layers = {}


def shape(name, box):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    top.shapes(layers[name]).insert(
        klayout.db.DBox(box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale))


die = block.getDieArea()
edge = block.getDbUnitsPerMicron() // 4
for x1, y1, x2, y2 in ((die.xMin(), die.yMin(), die.xMax(), die.yMin() + edge),
                       (die.xMin(), die.yMax() - edge, die.xMax(), die.yMax()),
                       (die.xMin(), die.yMin(), die.xMin() + edge, die.yMax()),
                       (die.xMax() - edge, die.yMin(), die.xMax(), die.yMax())):
    shape("outline", odb.Rect(x1, y1, x2, y2))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        shape("macro", inst.getBBox())
    elif not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        unit = re.split(r"[./]", inst.getName(), maxsplit=1)[0]
        shape(unit if unit in UNITS else "other", inst.getBBox())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            shape("pin", box)

view = klayout.lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
colours = dict(UNITS, other=OTHER, macro=MACRO, outline=OUTLINE, pin=PIN)
for name, index in layers.items():
    properties = klayout.lay.LayerPropertiesNode()
    properties.source_layer = layout.get_info(index).layer
    properties.source_datatype = 0
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
print(f"placed_image: {sys.argv[2]}")
