#!/usr/bin/env python3
"""Draws the boxes written by layout_boxes.tcl into a PNG with KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# drawing order and colours
styles = {
    "die": (1, "#000000", "#ffffff"),
    "blockage": (2, "#808080", "#d0d0d0"),
    "cell": (3, "#4060c0", "#8fa8e8"),
    "flop": (4, "#c04040", "#e89090"),
    "spare": (5, "#208020", "#60d060"),
    "macro": (6, "#806000", "#e0c060"),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}

with open(boxes_path) as handle:
    for line in handle:
        kind, *coords = line.split()
        x0, y0, x1, y1 = (float(value) for value in coords)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for kind, (number, frame, fill) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 0 if kind in ("cell", "flop", "spare", "macro") else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
height_px = max(200, int(width_px * bbox.height() / max(bbox.width(), 1e-6)))
view.save_image(image_path, width_px, height_px)
