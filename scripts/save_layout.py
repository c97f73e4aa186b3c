# ==========================================================================
# save_layout.py : placed layout picture through a KLayout view
# ==========================================================================

import pya

# Units in strip order, banks and pins drawn over them
colors = {
    "die": 0x808080,
    "register_file": 0xE04040,
    "lane0": 0x4080E0,
    "lane1": 0x40C0C0,
    "centre": 0x60C040,
    "lane2": 0x4080E0,
    "lane3": 0x40C0C0,
    "photon_output": 0xC040C0,
    "bank": 0xE0A020,
    "pin": 0xFFFFFF,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bowhead_pcr")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colors, 1)}

with open(boxes_file) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
for kind, layer_index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_layer = list(colors).index(kind) + 1
    properties.source_datatype = 0
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image_file, 2400, 540)
