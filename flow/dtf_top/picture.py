import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
colours = {"die": 0xffffff, "tile": 0xb8c8e0, "sram": 0xe0c090, "cell": 0x207040, "flop": 0xc03030, "clock": 0x2040ff,
           "new": 0xff9900}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dtf_top")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}
extent = None
for line in open(boxes):
    kind, *corners = line.split("\t")
    box = db.DBox(*map(float, corners))
    top.shapes(layers[kind]).insert(box)
    if kind == "die":
        extent = box
# An optional window in microns, x0,y0,x1,y1
if len(sys.argv) > 4:
    extent = db.DBox(*map(float, sys.argv[4].split(",")))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = 0x404040 if kind in ("die", "tile", "sram") else colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(extent.enlarged(2.0, 2.0))
view.save_image(picture, width, int(width * (extent.height() + 4) / (extent.width() + 4)) + 1)
