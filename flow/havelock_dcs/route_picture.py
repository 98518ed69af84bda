import os
import pya

# LAYERS
# The routed top as streamed, partitions included: M3 to M7 in colour, the
# M8 and M9 mesh as light outlines over them.
styles = [
    (30, 0x9ecae1, 0),
    (40, 0xfdae6b, 0),
    (50, 0x74c476, 0),
    (60, 0xe377c2, 0),
    (70, 0x3182bd, 0),
    (80, 0xbdbdbd, 1),
    (90, 0x969696, 1),
]
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], False)
view.clear_layers()
for layer, colour, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# PICTURE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "520")),
                int(os.environ.get("PICTURE_HEIGHT", "596")))
