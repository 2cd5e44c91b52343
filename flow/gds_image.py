#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_image.py
# PNG of the routed layout from the final GDS
# ------------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, 0)
view.max_hier()

# Signal layers of the kit's stream map. M1 and M2 carry the rails and would
# hide the rest, and M8 and M9 are the supply mesh.
metals = {30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
colors = {"M3": 0xe03030, "M4": 0x30a040, "M5": 0xd09020, "M6": 0x8040c0, "M7": 0x20a0a0}

view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = metals.get(info.layer)
    if name is None or info.datatype != 0:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 2
    view.insert_layer(view.end_layers(), node)

# Die outline
outline = lay.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
outline.fill_color = 0xffffff
view.insert_layer(view.begin_layers(), outline)

view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"{png_path}: {width} x {height}")
