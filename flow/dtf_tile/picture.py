# PNG of a routed tile from the boxes that picture.tcl writes:
# python3 picture.py BOXES OUT.png WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Kinds are drawn in this order, wires above cells. M2 to M4 cover the cells entirely at this scale, so only the
# long wires on M5 and M6 are drawn.
styles = {
    "die": (0xffffff, 0x404040, 0),
    "cell": (0xc8d8c8, 0xc8d8c8, 0),
    "flop": (0xe0a0a0, 0xe0a0a0, 0),
    "clock": (0x2040c0, 0x2040c0, 0),
    "M5": (0x20a0c0, 0x20a0c0, 1),
    "M6": (0xc03060, 0xc03060, 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dtf_tile")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
extent = None
for line in open(boxes):
    kind, *corners = line.split("\t")
    if kind not in layers:
        continue
    box = db.DBox(*map(float, corners))
    top.shapes(layers[kind]).insert(box)
    if kind == "die":
        extent = box

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, (kind, (fill, frame, wire)) in enumerate(styles.items(), 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    # Wires are drawn as outlines, so the cells stay visible beneath them.
    properties.dither_pattern = 1 if wire else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(extent.enlarged(1.0, 1.0))
view.save_image(picture, width, width)
