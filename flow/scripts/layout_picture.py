import os

import klayout.db as db
import klayout.lay as lay

# INPUTS
def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
image = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "480"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# UNITS AND COLOURS
# Each cell is drawn as its outline, filled in the colour of its unit.
units = [
    ("macros", None, 0x808080),
    ("queue", "/u_queue/", 0x1f77b4),
    ("ring", "/u_ring/", 0xff7f0e),
    ("engine", "/u_engine/", 0xd62728),
    ("window", "/u_window/", 0x2ca02c),
    ("state and read", "/u_state/|/u_read/", 0x9467bd),
    ("statistics", "/u_stats/", 0x8c564b),
    ("ports", "u_ingress/", 0xe377c2),
    ("registers", "u_regs/", 0x17becf),
    ("other", "", 0xbcbd22),
]
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
outline = picture.layer(100, 0)

def unit_of(name, is_macro):
    if is_macro:
        return "macros"
    for unit, keys, _ in units[1:-1]:
        if any(key in name for key in keys.split("|")):
            return unit
    return "other"

for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")):
        continue
    name = instance.property(1) or ""
    is_macro = cell.name.startswith("fakeregfile")
    canvas.shapes(layers[unit_of(str(name), is_macro)]).insert(instance.bbox())

die = top.bbox()
canvas.shapes(outline).insert(db.Box(die.left, die.bottom, die.right, die.top))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for unit, _, colour in units:
    properties = lay.LayerPropertiesNode()
    properties.source_layer = units.index((unit, _, colour)) + 1
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source_layer = 100
frame.source_datatype = 0
frame.frame_color = 0x000000
frame.dither_pattern = 1
frame.width = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
height = int(width * die.height() / die.width())
view.save_image(image, width, height)
