# ==========================================================================
# save_gds_image.py : routed layout picture from the GDS
# ==========================================================================

import pya

# Routing layers M3 to M6. M2 holds the rails and most cell-level wiring,
# and M7 to M9 mostly the supply straps, so either would hide the rest.
shown = {30: 0xFF6060, 40: 0x60D060, 50: 0xFFC040, 60: 0x6080FF}

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()

layout = view.cellview(0).layout()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 0 or info.layer not in shown:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer = info.layer
    properties.source_datatype = 0
    properties.fill_color = shown[info.layer]
    properties.frame_color = shown[info.layer]
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image_file, 2400, 540)
