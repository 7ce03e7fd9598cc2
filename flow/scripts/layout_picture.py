"""Draws the placed block from the instance boxes that dump_layout.tcl writes: one colour per unit, macros outlined."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

colours = {
    "ingress": 0x1f77b4, "alloc": 0xff7f0e, "req_xbar": 0x2ca02c, "bank": 0x9467bd,
    "selector": 0xd62728, "walker": 0x8c564b, "cpl_xbar": 0xe377c2, "axi": 0x7f7f7f,
    "counters": 0xbcbd22, "top": 0x17becf,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pws")
layers = {}
for index, unit in enumerate(list(colours) + ["macro", "die"]):
    layers[unit] = layout.layer(index + 1, 0)

with open(boxes_path) as boxes:
    for line in boxes:
        unit, kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers["die"]).insert(box)
        elif kind == "macro":
            top.shapes(layers["macro"]).insert(box)
        else:
            top.shapes(layers.get(unit, layers["top"])).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for unit, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer + 1}/0"
    if unit == "macro":
        props.fill_color = 0xdddddd
        props.frame_color = 0x000000
        props.dither_pattern = 0
    elif unit == "die":
        props.fill_color = 0xffffff
        props.frame_color = 0x000000
        props.dither_pattern = 1
    else:
        props.fill_color = colours[unit]
        props.frame_color = colours[unit]
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 600, 500)
