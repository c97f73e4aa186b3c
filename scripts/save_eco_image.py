# ==========================================================================
# save_eco_image.py : ECO cells and rerouted wires in one picture
# ==========================================================================

import pya

colors = {
    "cell": 0x505050,
    "M2": 0x6080FF,
    "M3": 0xFF6060,
    "M4": 0x60D060,
    "M5": 0xFFC040,
    "M6": 0xC060FF,
    "M7": 0x60E0E0,
    "new": 0xFFFFFF,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colors, 1)}
window = None
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.Box(*(int(value) for value in corners))
        if kind == "view":
            window = box
        elif kind in layers:
            top.shapes(layers[kind]).insert(box)
if window is None:
    raise SystemExit("save_eco_image: no view box in " + boxes_file)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
for kind, layer_index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer = list(colors).index(kind) + 1
    properties.source_datatype = 0
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = {"cell": 1}.get(kind, 0)
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(window.left * 0.001, window.bottom * 0.001, window.right * 0.001, window.top * 0.001))
view.save_image(image_file, 800, 2000)
