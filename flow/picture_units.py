# ============================================================================
# picture_units.py
# Draws the placed cells coloured by unit
# ============================================================================

import sys

import klayout.db as kdb
import klayout.lay as klay

boxes_path, picture_path = sys.argv[1:3]

WIDTH_PIXELS = 1600
TEXT_HEIGHT  = 3.0
PIN_SIZE     = 1.2
MACRO_TINT   = 0.55


def tint(colour, amount):
    red, green, blue = (int(colour[index:index + 2], 16) for index in (1, 3, 5))
    mix = lambda value: int(value + (255 - value) * amount)
    return (mix(red) << 16) | (mix(green) << 8) | mix(blue)


# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

units = []
colours = {}
labels = {}
cells = {}
macros = {}
pins = []
with open(boxes_path) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = 1.0 / int(fields[1])
        elif fields[0] == "run":
            run, database = fields[1:3]
        elif fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] == "unit":
            name, colour = fields[1], fields[2]
            label = " ".join(fields[3:]).strip("{}")
            units.append(name)
            colours[name] = colour
            labels[name] = label
            cells[name] = []
            macros[name] = []
        elif fields[0] == "pin":
            pins.append([int(value) for value in fields[1:5]])
        else:
            kind, name = fields[0], fields[1]
            box = kdb.Box(*(int(value) for value in fields[2:6]))
            (macros if kind == "macro" else cells)[name].append(box)

# ----------------------------------------------------------------------------
# Layout of the picture
# ----------------------------------------------------------------------------

layout = kdb.Layout()
layout.dbu = dbu
top = layout.create_cell("units")
micron = round(1.0 / dbu)
text_generator = kdb.TextGenerator.default_generator()


# The default font draws capitals at 0.7 of the size asked for
def add_text(layer, text, x, y):
    region = text_generator.text(text, dbu, TEXT_HEIGHT / 0.7)
    top.shapes(layer).insert(region.moved(x, y))


cell_layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(units)}
macro_layers = {name: layout.layer(index + 1, 1) for index, name in enumerate(units)}
pin_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

for name in units:
    for box in cells[name]:
        top.shapes(cell_layers[name]).insert(box)
    for box in macros[name]:
        top.shapes(macro_layers[name]).insert(box)

die_box = kdb.Box(*die)
top.shapes(die_layer).insert(die_box)

half_pin = round(PIN_SIZE * micron / 2)
for x_min, y_min, x_max, y_max in pins:
    centre = kdb.Point((x_min + x_max) // 2, (y_min + y_max) // 2)
    top.shapes(pin_layer).insert(kdb.Box(centre.x - half_pin, centre.y - half_pin,
                                         centre.x + half_pin, centre.y + half_pin))

# Title
margin = 4 * micron
line_pitch = round(TEXT_HEIGHT * 1.8 * micron)
add_text(text_layer, f"Mullein-DMC {run}, {database}: placed cells by unit", die_box.left, die_box.top + margin)

# Legend in rows under the die, with the I/O pin marker last
shown = [name for name in units if cells[name] or macros[name]]
columns = 4
column_width = die_box.width() // columns
swatch = round(TEXT_HEIGHT * micron)
entries = [(name, labels[name]) for name in shown] + [(None, "I/O pin")]
for index, (name, label) in enumerate(entries):
    x = die_box.left + (index % columns) * column_width
    y = die_box.bottom - margin - (index // columns + 1) * line_pitch
    if name is None:
        offset = swatch // 2 - half_pin
        top.shapes(pin_layer).insert(kdb.Box(x + offset, y + offset,
                                             x + offset + 2 * half_pin, y + offset + 2 * half_pin))
    else:
        top.shapes(cell_layers[name]).insert(kdb.Box(x, y, x + swatch, y + swatch))
    add_text(text_layer, label, x + swatch + swatch // 2, y)

rows = (len(entries) + columns - 1) // columns
extent = kdb.Box(die_box.left - margin, die_box.bottom - margin - rows * line_pitch - margin,
                 die_box.right + margin, die_box.top + margin + line_pitch)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer_index, fill, frame, pattern=0, width=1):
    info = layout.get_info(layer_index)
    properties = klay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for name in units:
    colour = int(colours[name][1:], 16)
    add_layer(macro_layers[name], tint(colours[name], MACRO_TINT), colour, width=2)
    add_layer(cell_layers[name], colour, colour)
add_layer(die_layer, 0xffffff, 0x404040, pattern=1)
add_layer(pin_layer, 0x000000, 0x000000)
add_layer(text_layer, 0x000000, 0x000000)

view.max_hier()
height_pixels = round(WIDTH_PIXELS * extent.height() / extent.width())
view.save_image_with_options(picture_path, WIDTH_PIXELS, height_pixels, 0, 1, 0,
                             extent.to_dtype(dbu), False)

print(f"wrote {picture_path}")
