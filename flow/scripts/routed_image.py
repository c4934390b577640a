import os

import klayout.db as db
import klayout.lay as lay

# upper routing layers over the cell outlines
# M4 to M7 carry the long wires and the clock; the layers below them fill the picture, and
# the power mesh on M8 and M9 would cover it.
shown = {40: 0xD9A400, 50: 0x2F7FD0, 60: 0xC8406A, 70: 0x20A060}

view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.max_hier()
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    visible = properties.source_layer in shown and properties.source_datatype == 0
    properties.visible = visible
    if visible:
        properties.fill_color = shown[properties.source_layer]
        properties.frame_color = shown[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 500, 250)
