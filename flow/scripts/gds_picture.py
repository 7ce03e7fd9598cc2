"""Draws the routed block from its GDS, metal layers only, for the README."""
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, image_path = sys.argv[1], sys.argv[2]

# ASAP7 stream numbers of M2 to M7, lower layers first
metals = [(20, "M2", 0x3050ff), (30, "M3", 0x30c030), (40, "M4", 0xff8020),
          (50, "M5", 0xc040c0), (60, "M6", 0x20c0c0), (70, "M7", 0xe02020)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds_path, False)
view.clear_layers()
for number, name, colour in metals:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 900, 750)
