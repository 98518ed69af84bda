import os
import re

import pya

# BOXES
def read_boxes(path):
    shapes = []
    with open(path) as boxes:
        for line in boxes:
            kind, name, orient, *corners = line.split()
            shapes.append((kind, name, orient, pya.Box(*[int(value) for value in corners])))
    return shapes

level = read_boxes(os.environ["PICTURE_BOXES"])
partition_path = os.environ.get("PICTURE_PARTITION_BOXES", "")
partition = read_boxes(partition_path) if partition_path else []
die = next(box for kind, _, _, box in level if kind == "outline")
long_side = int(os.environ.get("PICTURE_SIZE", "650"))

# UNITS
# The partition's cells are coloured by unit. The spine is flattened in
# synthesis, so its cells take one colour.
if partition:
    units = [("spine cells", "", 0x9ecae1)]
else:
    units = [
        ("bucket 0", "u_bucket0/", 0x9ecae1),
        ("bucket 1", "u_bucket1/", 0xfdd0a2),
        ("registers", "u_regs/", 0xa1d99b),
        ("ingress", "u_ingress/", 0xd4b9da),
        ("other", "", 0xc4c4c4),
    ]

def unit_of(name):
    return next(unit for unit, prefix, _ in units if name.startswith(prefix))

def macro_label(name):
    ring = re.match(r"u_bucket(\d)/u_ring/", name)
    if ring:
        return "ring %s" % ring.group(1)
    state = re.match(r"u_bucket(\d)/u_state/u_bank(\d)/", name)
    if state:
        return "state %s.%s" % state.groups()
    return name

# LAYERS
# KLayout draws the later entries over the earlier ones.
styles = [("strap", 0xd4d4d4, 0, 0)]
styles += [(unit, colour, 0, 0) for unit, _, colour in units]
styles += [
    ("macro", 0xffffff, 0, 0),
    ("macro frame", 0x505050, 1, 1),
    ("partition", 0x1f4e9c, 1, 2),
    ("outline", 0x000000, 1, 1),
    ("pin", 0xd62728, 0, 0),
    ("spare", 0x000000, 0, 0),
    ("plate", 0xffffff, 0, 0),
    ("text", 0x202020, 0, 0),
]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(styles)}

def draw(layer, shape):
    canvas.shapes(layers[layer]).insert(shape)

# SCALE
# Text sizes and marks are set in pixels, so the scale is found before
# anything is drawn. The key sits below the outline.
font = pya.TextGenerator.default_generator()
margin = 10
key_text = 10
key_row = 18

def text_width(string, height):
    return font.text(string.upper(), 1.0, height / font.dheight()).bbox().width()

def key_entries():
    entries = [(unit, unit) for unit, _, _ in units]
    entries.append(("pins", "pin"))
    if spare_count:
        entries.append(("spare cells", "spare"))
    entries.append(("power " + "/".join(strap_layers), "strap"))
    return entries

def key_rows(width):
    rows = [[]]
    used = 0
    for entry in key_entries():
        size = key_text + 4 + text_width(entry[0], key_text) + 14
        if rows[-1] and used + size > width:
            rows.append([])
            used = 0
        rows[-1].append(entry)
        used += size
    return rows

strap_layers = sorted({name for kind, name, _, _ in level if kind == "strap"})
level_spares = sum(1 for kind, _, _, _ in level if kind == "spare")
partition_spares = sum(1 for kind, _, _, _ in partition if kind == "spare")
spare_count = level_spares + partition_spares
def fit(key_height):
    return min((long_side - 2 * margin) / (die.width() * picture.dbu),
               (long_side - 2 * margin - key_height) / (die.height() * picture.dbu))

scale = fit(key_row + 4)
key_height = len(key_rows(die.width() * picture.dbu * scale)) * key_row + 4
scale = fit(key_height)

def pixels(count):
    return int(count / scale / picture.dbu)

# LABELS
def text_region(string, centre, height, vertical=False):
    region = font.text(string.upper(), picture.dbu, pixels(height) * picture.dbu / font.dheight())
    region = region.moved(-region.bbox().center().x, -region.bbox().center().y)
    if vertical:
        region = region.transformed(pya.Trans(1, False, 0, 0))
    return region.moved(centre.x, centre.y)

def label(string, centre, height, vertical=False):
    canvas.shapes(layers["text"]).insert(text_region(string, centre, height, vertical))

# A partition's name goes at its centre, or is moved along its height until
# it clears every spare mark and macro.
def partition_label(name, box, obstacles):
    centre = box.center()
    for step in [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6]:
        trial = box.center() + pya.Vector(0, step * pixels(8))
        plate = text_region(name, trial, 13).bbox().enlarged(pixels(3), pixels(3))
        if box.contains(plate.p1) and box.contains(plate.p2) and not obstacles.interacting(pya.Region(plate)):
            centre = trial
            break
    draw("plate", text_region(name, centre, 13).bbox().enlarged(pixels(3), pixels(3)))
    label(name, centre, 13)

def draw_macro(box, name):
    draw("macro", box)
    draw("macro frame", box)
    height = min(11, 0.55 * box.width() * picture.dbu * scale)
    label(macro_label(name), box.center(), height, vertical=box.height() > box.width())
    return box

def draw_strap(box):
    centre = box.center()
    if box.width() > box.height():
        draw("strap", pya.Box(box.left, centre.y - pixels(0.5), box.right, centre.y + pixels(0.5)))
    else:
        draw("strap", pya.Box(centre.x - pixels(0.5), box.bottom, centre.x + pixels(0.5), box.top))

def draw_pin(box):
    grown = box.enlarged(max(0, pixels(3) - box.width()) // 2, max(0, pixels(3) - box.height()) // 2)
    draw("pin", grown & die)

def draw_spare(box):
    half = max(pixels(2), box.width() // 2, box.height() // 2)
    mark = pya.Box(box.center().x - half, box.center().y - half, box.center().x + half, box.center().y + half)
    draw("spare", mark)
    return mark

# PLACEMENT
orientations = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MY": (2, True), "MXR90": (1, True), "MYR90": (3, True),
}
cells = {unit: pya.Region() for unit, _, _ in units}
partition_die = next((box for kind, _, _, box in partition if kind == "outline"), None)
for kind, name, orient, box in level:
    if kind == "strap":
        draw_strap(box)
    elif kind == "pin":
        draw_pin(box)
    elif kind == "cell":
        cells[unit_of(name)].insert(box)
    elif kind == "outline":
        draw(kind, box)
    elif kind == "macro" and not partition:
        draw_macro(box, name)
    elif kind == "macro":
        rotation, mirror = orientations[orient]
        turned = partition_die.transformed(pya.Trans(rotation, mirror, 0, 0))
        if turned.width() != box.width() or turned.height() != box.height():
            raise SystemExit("%s does not match the partition outline" % name)
        placement = pya.Trans(rotation, mirror, box.p1 - turned.p1)
        draw("partition", box)
        obstacles = pya.Region()
        for inner_kind, inner_name, _, inner_box in partition:
            if inner_kind == "macro":
                obstacles.insert(draw_macro(inner_box.transformed(placement), inner_name))
            elif inner_kind == "spare":
                obstacles.insert(draw_spare(inner_box.transformed(placement)))
        partition_label(name, box, obstacles)

# Gaps of up to four pixels between cells are closed, since they only add
# noise and size to the PNG.
for unit, region in cells.items():
    closed = region.merged().sized(pixels(2)).sized(-pixels(2))
    canvas.shapes(layers[unit]).insert(closed)

# SPARES
# A spare cell is smaller than a pixel at this scale, so each is drawn as a
# dark square of at least four pixels.
for kind, _, _, box in level:
    if kind == "spare":
        draw_spare(box)
if partition:
    print("spare instances drawn: %d in the spine, %d in each partition" % (level_spares, partition_spares))
else:
    print("spare instances drawn: %d" % level_spares)

# KEY
left = die.left
top = die.bottom - pixels(margin)
for row in key_rows(die.width() * picture.dbu * scale):
    x = left
    centre_y = top - pixels(key_row) // 2
    for string, layer in row:
        swatch = pya.Box(x, centre_y - pixels(key_text) // 2, x + pixels(key_text), centre_y + pixels(key_text) // 2)
        draw(layer, swatch)
        draw("macro frame", swatch)
        width = pixels(text_width(string, key_text))
        label(string, pya.Point(x + pixels(key_text + 4) + width // 2, centre_y), key_text)
        x += pixels(key_text + 4 + 14) + width
    top -= pixels(key_row)

# PICTURE
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, colour, pattern, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (picture.get_info(layers[name]).layer)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
width = round(die.width() * picture.dbu * scale) + 2 * margin
height = round(die.height() * picture.dbu * scale) + 2 * margin + key_height
target = pya.DBox(die.left * picture.dbu - margin / scale,
                  die.bottom * picture.dbu - (margin + key_height) / scale,
                  die.right * picture.dbu + margin / scale,
                  die.top * picture.dbu + margin / scale)
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 3, 0, target, False)
