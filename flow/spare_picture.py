# Spare groups of a level over its cell density, registers and macros
import glob
import math
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
image_width = int(os.environ.get("IMAGE_WIDTH", "800"))

reach = 20.0
margin = 3.0

# Cell and macro sizes
# Only MACRO names, classes and SIZE lines are read. A SITE has a SIZE line
# too, so a size counts only inside a MACRO.
lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
if os.environ.get("LANE_LEF"):
    lefs.append(os.environ["LANE_LEF"])

sizes = {}
macros = set()
for path in lefs:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                macros.add(name)
            elif words[0] == "END" and words[1:2] == [name]:
                name = None

# Die and components
# The DEF is streamed, because the top's is about 260 MB, nearly all of it
# filler. A component is dropped by its master before anything else is done
# with it.
physical = re.compile(r"(FILLER|TAPCELL|DECAP)")
register = re.compile(r"(SDF|DFF|ASYNC)")
spare = re.compile(r"spare_(\d+)_")

units = 1000.0
die = []
cells = []
registers = []
blocks = []
groups = {}
unknown = set()

with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) / units for word in line.split() if re.fullmatch(r"-?\d+", word)]
            die = list(zip(numbers[0::2], numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            break

    statement = ""
    for line in design:
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        words = statement.split()
        statement = ""
        if len(words) < 3 or words[0] != "-" or physical.match(words[2]):
            continue
        name, master = words[1], words[2]
        status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not status:
            continue
        if master not in sizes:
            unknown.add(master)
            continue

        # The DEF point is the lower left corner in every orientation
        width, height = sizes[master]
        at = status[0]
        x = int(words[at + 2]) / units
        y = int(words[at + 3]) / units
        if words[at + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)

        if master in macros:
            blocks.append(box)
            continue
        cells.append(box)
        group = spare.match(name)
        if group:
            number = int(group.group(1))
            low_x, low_y, high_x, high_y = groups.get(number, box)
            groups[number] = (min(low_x, box[0]), min(low_y, box[1]), max(high_x, box[2]), max(high_y, box[3]))
        elif register.match(master):
            registers.append(box)

if unknown:
    raise RuntimeError(f"spare picture: no LEF size for {', '.join(sorted(unknown))}")
if len(die) < 2 or not groups:
    raise RuntimeError(f"spare picture: no die area or no spare group in {def_file}")
if len(die) == 2:
    (low_x, low_y), (high_x, high_y) = die
    die = [(low_x, low_y), (low_x, high_y), (high_x, high_y), (high_x, low_y)]

# Image scale
die_low_x = min(x for x, y in die)
die_low_y = min(y for x, y in die)
die_high_x = max(x for x, y in die)
die_high_y = max(y for x, y in die)
view_box = pya.DBox(die_low_x - margin, die_low_y - margin, die_high_x + margin, die_high_y + margin)
pixel = view_box.width() / image_width
image_height = int(round(view_box.height() / pixel))

layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("spares")
levels = (0.15, 0.35, 0.55, 0.75)
layer_names = ["die"] + [f"density{level}" for level in range(len(levels))]
layer_names += ["macro", "register", "reach", "backing", "marker", "label"]
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(layer_names)}

# Die, cell density and macros
# Cell area is summed per bin by each cell's centre and drawn in a few grey
# levels, faint enough that registers and spares stand out.
die_polygon = pya.DPolygon([pya.DPoint(x, y) for x, y in die])
top.shapes(layers["die"]).insert(die_polygon)

bin_size = max(2.0, 6 * pixel)
columns = int(math.ceil((die_high_x - die_low_x) / bin_size))
rows = int(math.ceil((die_high_y - die_low_y) / bin_size))
area = [0.0] * (columns * rows)
for low_x, low_y, high_x, high_y in cells:
    column = min(columns - 1, int(((low_x + high_x) / 2 - die_low_x) / bin_size))
    row = min(rows - 1, int(((low_y + high_y) / 2 - die_low_y) / bin_size))
    area[row * columns + column] += (high_x - low_x) * (high_y - low_y)

for row in range(rows):
    for column in range(columns):
        share = area[row * columns + column] / (bin_size * bin_size)
        level = sum(1 for threshold in levels if share >= threshold) - 1
        if level < 0:
            continue
        low_x = die_low_x + column * bin_size
        low_y = die_low_y + row * bin_size
        top.shapes(layers[f"density{level}"]).insert(pya.DBox(low_x, low_y, low_x + bin_size, low_y + bin_size))

for box in blocks:
    top.shapes(layers["macro"]).insert(pya.DBox(*box))

# Registers
# A register is drawn at least one pixel wide and high, because at the
# top's scale most are smaller than a pixel and would vanish.
for low_x, low_y, high_x, high_y in registers:
    grow_x = max(0.0, (pixel - (high_x - low_x)) / 2)
    grow_y = max(0.0, (pixel - (high_y - low_y)) / 2)
    top.shapes(layers["register"]).insert(pya.DBox(low_x - grow_x, low_y - grow_y, high_x + grow_x, high_y + grow_y))

# Spare groups
# Each group gets a solid square of a fixed size in pixels at its centre and
# a ring at the reach, cut to the die.
marker = 4 * pixel


def disc(centre_x, centre_y, radius, points=128):
    outline = [
        pya.DPoint(centre_x + radius * math.cos(2 * math.pi * step / points),
                   centre_y + radius * math.sin(2 * math.pi * step / points))
        for step in range(points)
    ]
    return pya.Region(pya.DPolygon(outline).to_itype(layout.dbu))


die_region = pya.Region(die_polygon.to_itype(layout.dbu))
centres = {}
for number, (low_x, low_y, high_x, high_y) in sorted(groups.items()):
    centre_x = (low_x + high_x) / 2
    centre_y = (low_y + high_y) / 2
    centres[number] = (centre_x, centre_y)
    top.shapes(layers["marker"]).insert(pya.DBox(centre_x - marker, centre_y - marker, centre_x + marker, centre_y + marker))
    ring = disc(centre_x, centre_y, reach + 0.6 * pixel) - disc(centre_x, centre_y, reach - 0.6 * pixel)
    top.shapes(layers["reach"]).insert(ring & die_region)

# Group numbers
# A number goes on the first side of its marker where it covers no marker
# or number, and is left out where no side is free. It sits on a white box
# so that it reads over the rings. The box is the size of the viewer's fixed
# font, which does not scale with the layout.
text_width = 13 * pixel
text_height = 9 * pixel
offset = marker + 2 * pixel
sides = (
    (offset, -text_height / 2), (-offset - text_width, -text_height / 2),
    (-text_width / 2, offset), (-text_width / 2, -offset - text_height),
    (offset, offset - text_height / 2), (-offset - text_width, offset - text_height / 2),
)
taken = [pya.DBox(x - marker, y - marker, x + marker, y + marker).enlarged(pixel, pixel) for x, y in centres.values()]
inside = view_box.enlarged(-pixel, -pixel)
for number, (centre_x, centre_y) in sorted(centres.items()):
    for side_x, side_y in sides:
        box = pya.DBox(centre_x + side_x, centre_y + side_y,
                       centre_x + side_x + text_width, centre_y + side_y + text_height)
        if inside.contains(box.p1) and inside.contains(box.p2) and not any(box.overlaps(other) for other in taken):
            label = pya.DText(f"{number:02d}", pya.DTrans(pya.DVector(box.left, box.bottom)))
            label.halign = 0
            label.valign = 2
            top.shapes(layers["label"]).insert(label)
            top.shapes(layers["backing"]).insert(box)
            taken.append(box)
            break

# Drawing
# Fill, frame and frame width in pixels; later layers are drawn on top.
styles = {
    "die": (0xf7f7f4, 0x303030, 1),
    "density0": (0xe8e8e6, None, 0),
    "density1": (0xd8d8d5, None, 0),
    "density2": (0xc6c6c2, None, 0),
    "density3": (0xb2b2ae, None, 0),
    "macro": (0xf1e2b5, 0x8a6a1c, 1),
    "register": (0x6e94cc, None, 0),
    "reach": (0xe07070, None, 0),
    "backing": (0xffffff, None, 0),
    "marker": (0xd0171d, 0x5a0000, 1),
    "label": (0x600000, None, 0),
}

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in layer_names:
    fill, frame, width = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.width = width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#600000")
view.max_hier()
view.save_image_with_options(image_file, image_width, image_height, 0, 2, 0, view_box, False)
print(f"spare picture: {len(groups)} groups, {len(registers)} registers, {len(blocks)} macros, "
      f"{len(cells)} cells drawn to {image_file} at {image_width} by {image_height} pixels")
