#!/usr/bin/env python3
"""Draw the boxes that flow/report.tcl lists as a small PNG: python image.py BOXES PNG."""

import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (0x000000, 0x000000, 1),
    "rvt": (0x4a7fc1, 0x4a7fc1, 0),
    "lvt": (0xd9822b, 0xd9822b, 0),
    "macro": (0x555555, 0xb8b8b8, 0),
    "band": (0x2e9d57, 0x2e9d57, 5),
    "pin": (0xc02020, 0xc02020, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, 1)}
with open(sys.argv[1]) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        box = db.Box(x0, y0, x1, y1)
        top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 200) if kind == "die" else box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source_layer = list(STYLE).index(kind) + 1
    props.source_datatype = 0
    frame, fill, dither = STYLE[kind]
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    props.name = kind
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 800, 560)
