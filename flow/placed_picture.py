# ============================================================================
# placed_picture.py : PNG of the placed block from its cell boxes
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path = sys.argv[1:3]

COLOURS = {
    "macro": 0x9a9a9a,
    "vector input": 0x1f77b4,
    "sequencer and capture": 0x17becf,
    "correlators": 0x2ca02c,
    "rounders": 0x98df8a,
    "tap energy": 0xbcbd22,
    "window": 0xff7f0e,
    "pair evaluators": 0xd62728,
    "minimum compare": 0xe377c2,
    "solver": 0x9467bd,
    "CORDIC": 0xc5b0d5,
    "result buffer": 0x8c564b,
    "registers and tables": 0xf7b6d2,
    "memory ports": 0x7f7f7f,
    "other": 0xdddddd,
    "density limit": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("berneray_mme")
layers = {name: layout.layer(index, 0, name) for index, name in enumerate(COLOURS)}
outline = layout.layer(100, 0, "die")

with open(boxes_path) as boxes:
    for line in boxes:
        if line.startswith("die "):
            x1, y1, x2, y2 = (float(value) for value in line.split()[1:])
            top.shapes(outline).insert(db.DBox(x1, y1, x2, y2))
            continue
        unit, coordinates = line.rstrip("\n").split("|")
        x1, y1, x2, y2 = (float(value) for value in coordinates.split())
        top.shapes(layers[unit]).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("berneray_mme")

for name, colour in list(COLOURS.items()) + [("die", 0x000000)]:
    layer = layers.get(name, outline)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_info.layer}/0" if (layer_info := layout.get_info(layer)) else ""
    properties.fill_color = colour
    properties.frame_color = colour if name not in ("density limit", "die") else 0x000000
    properties.dither_pattern = 0 if name not in ("density limit", "die", "macro") else 1
    if name == "macro":
        properties.dither_pattern = 2
    properties.width = 1 if name not in ("density limit", "die") else 2
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.max_hier()
view.save_image(picture_path, 480, 760)
