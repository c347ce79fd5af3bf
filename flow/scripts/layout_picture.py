# =============================================================================
# layout_picture.py : PNG of instance outlines by kind, run by klayout -zz
# =============================================================================

import pya

colors = {
    "partition": 0xd8d8d8,
    "sram":      0x4060c0,
    "logic":     0x60a060,
    "buffer":    0xe0a030,
    "flop":      0xc04040,
    "clock":     0x8030a0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
die_layer = layout.layer(100, 0)

with open(rects) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        layer = die_layer if kind == "die" else layers[kind]
        top.shapes(layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"

# Die outline, then the partitions below the cells that sit on them
view.clear_layers()
outline = pya.LayerPropertiesNode()
outline.source = "100/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
for kind, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind) + 1}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
