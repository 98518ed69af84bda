import os
import pya

# SHAPES
# Each line of the box file is a kind and a box in database units.
styles = {
    "M8": (0xe0e0e0, 1),
    "M9": (0xc8c8c8, 1),
    "cell": (0x208040, 0),
    "partition": (0x3060d0, 1),
    "outline": (0x000000, 1),
    "pin": (0xe02020, 0),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0, kind)
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in corners]))

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (colour, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (layout.get_info(layers[kind]).layer)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 600, 690)
