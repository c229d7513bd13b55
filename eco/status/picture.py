# Region of the STATUS.result_waiting fix: cells, used spares and changed nets
import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF_FILE"]
start_def = os.environ.get("START_DEF", "")
list_file = os.environ["LIST_FILE"]
image_file = os.environ["IMAGE_FILE"]
image_width = int(os.environ.get("IMAGE_WIDTH", "800"))

margin = 2.0


def fail(message):
    print(f"status picture: {message}", file=sys.stderr)
    sys.exit(1)


# ECO list
spares = {}
moved = {}
nets = []
if not os.path.isfile(list_file):
    fail(f"no list {list_file}")
with open(list_file) as listing:
    for number, line in enumerate(listing, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "spare" and len(words) >= 4 and all("=" in word for word in words[3:]):
            spares[words[1]] = words[2]
        elif words[0] == "moved" and len(words) == 5:
            moved[words[1]] = words[2]
        elif words[0] == "net" and len(words) == 2:
            nets.append(words[1])
        else:
            fail(f"{list_file} line {number} not understood: {line.strip()}")
if not nets:
    fail(f"{list_file} lists no changed net")

spare_name = re.compile(r"spare_(\d+)_")
used_groups = set()
for name in spares:
    group = spare_name.match(name)
    if not group:
        fail(f"{name} in {list_file} is not named as a spare")
    used_groups.add(int(group.group(1)))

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

# Default wire widths
widths = {}
layer = None
with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as lef:
    for line in lef:
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words == ["TYPE", "ROUTING", ";"]:
            widths.setdefault(layer, None)
        elif layer in widths and widths[layer] is None and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
            widths[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None


# Wiring of a net
# The router writes one wire, patch or via after each ROUTED or NEW. A wire
# runs half its width past each end unless the point gives its own extension.
def wiring(words, units, rules):
    shapes = []
    rule = {}
    if "NONDEFAULTRULE" in words:
        rule = rules[words[words.index("NONDEFAULTRULE") + 1]]
    if "ROUTED" not in words:
        return shapes
    start = words.index("ROUTED")
    end = start + 1
    while end < len(words) and words[end] not in ("+", ";"):
        end += 1
    pieces = [[]]
    for word in words[start + 1:end]:
        if word == "NEW":
            pieces.append([])
        else:
            pieces[-1].append(word)

    for piece in pieces:
        layer = piece[0]
        if layer not in widths:
            raise ValueError(f"unknown layer {layer}")
        width = rule.get(layer, widths[layer])
        points = []
        at = 1
        while at < len(piece):
            word = piece[at]
            if word == "TAPER":
                width = widths[layer]
                at += 1
            elif word == "MASK":
                at += 2
            elif word == "(":
                close = piece.index(")", at)
                values = piece[at + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0]) / units
                y = points[-1][1] if values[1] == "*" else int(values[1]) / units
                extension = int(values[2]) / units if len(values) > 2 else width / 2
                points.append((x, y, extension))
                at = close + 1
            elif word == "RECT":
                low_x, low_y, high_x, high_y = (int(value) / units for value in piece[at + 2:at + 6])
                x, y, _ = points[-1]
                shapes.append((layer, (x + low_x, y + low_y, x + high_x, y + high_y)))
                at += 7
            elif re.fullmatch(r"[A-Za-z][\w]*", word) and word not in ("VIRTUAL", "STYLE", "TAPERRULE"):
                at += 1
            else:
                raise ValueError(f"wiring word {word} not handled")
        for (x1, y1, extension1), (x2, y2, extension2) in zip(points, points[1:]):
            if (x1, y1) > (x2, y2):
                x1, y1, extension1, x2, y2, extension2 = x2, y2, extension2, x1, y1, extension1
            if y1 == y2:
                shapes.append((layer, (x1 - extension1, y1 - width / 2, x2 + extension2, y1 + width / 2)))
            elif x1 == x2:
                shapes.append((layer, (x1 - width / 2, y1 - extension1, x1 + width / 2, y2 + extension2)))
            else:
                raise ValueError("diagonal wire")
    return shapes


# DEF reading
# Both DEFs are streamed, because the top's is about 260 MB, nearly all of it
# filler. A component is dropped by its master before anything else is done
# with it, and only the listed nets are parsed.
physical = re.compile(r"(FILLER|TAPCELL|DECAP)")


def read_def(path, wanted, with_cells):
    units = 1000.0
    design_name = ""
    rules = {}
    rule = None
    cells = []
    wires = {}
    unknown = set()
    with open(path) as design:
        for line in design:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif line.startswith("DESIGN "):
                design_name = words[1]
            elif words[:1] == ["-"] and len(words) == 2:
                rule = rules.setdefault(words[1], {})
            elif words[:2] == ["+", "LAYER"] and rule is not None:
                rule[words[2]] = int(words[words.index("WIDTH") + 1]) / units
            elif line.startswith("END NONDEFAULTRULES"):
                rule = None
            elif line.startswith("COMPONENTS"):
                break

        statement = ""
        for line in design:
            if line.startswith("END COMPONENTS"):
                break
            if not with_cells:
                continue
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
            cells.append((name, master, (x, y, x + width, y + height)))

        for line in design:
            if line.startswith("NETS"):
                break

        statement = None
        for line in design:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                statement = [] if words[1] in wanted else None
                name = words[1]
            if statement is None:
                continue
            statement += words
            if statement[-1] == ";" or statement[-1].endswith(";"):
                try:
                    wires[name] = wiring(statement, units, rules)
                except (ValueError, IndexError, KeyError) as error:
                    fail(f"{path}: net {name} not parsed ({error})")
                statement = None

    if unknown:
        fail(f"no LEF size for {', '.join(sorted(unknown))}")
    return design_name, cells, wires


design_name, cells, wires = read_def(def_file, set(nets), True)
missing = [name for name in nets if name not in wires]
if missing:
    fail(f"{def_file} has no net {', '.join(missing)}")
masters = {name: master for name, master, box in cells}
for name, master in spares.items():
    if name not in masters:
        fail(f"{def_file} has no cell {name}")
    if masters[name] != master:
        fail(f"{name} is {masters[name]} in {def_file}, {master} in {list_file}")
for name in moved:
    if name not in masters:
        fail(f"{def_file} has no cell {name}")

old_wires = {}
if start_def:
    _, _, old_wires = read_def(start_def, set(nets), False)
    if not old_wires:
        fail(f"{start_def} has none of the listed nets")

shapes = [shape for name in nets for shape in wires[name]]
if not shapes:
    fail(f"no listed net has wiring in {def_file}")

# Window
# The window holds the new wiring whole. A window more than three times as
# wide as it is high gets more height, and one less than half again as wide
# as high gets more width, so that a long net keeps a strip of cells around it.
low_x = min(box[0] for _, box in shapes) - margin
low_y = min(box[1] for _, box in shapes) - margin
high_x = max(box[2] for _, box in shapes) + margin
high_y = max(box[3] for _, box in shapes) + margin
grow_y = max(0.0, (high_x - low_x) / 3 - (high_y - low_y)) / 2
low_y, high_y = low_y - grow_y, high_y + grow_y
grow_x = max(0.0, (high_y - low_y) * 1.5 - (high_x - low_x)) / 2
low_x, high_x = low_x - grow_x, high_x + grow_x
window = pya.DBox(low_x, low_y, high_x, high_y)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_status_area")
metals = sorted({layer for layer, _ in shapes}, key=lambda name: int(name[1:]))
layer_names = ["macro", "released", "group", "used", "moved", "old"] + metals + ["used_edge", "moved_edge", "frame", "text"]
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(layer_names)}


def draw(layer, box):
    clipped = pya.DBox(*box) & window
    if not clipped.empty():
        top.shapes(layers[layer]).insert(clipped)
        return True
    return False


# Cells
# The used spares and the moved pin's cell get their edge again over the
# wires, because the new wiring lands on them and would hide them.
kinds = {}
for name, master, box in cells:
    group = spare_name.match(name)
    if name in spares:
        kind = "used"
    elif name in moved:
        kind = "moved"
    elif group and int(group.group(1)) in used_groups:
        kind = "group"
    elif master in macros:
        kind = "macro"
    else:
        kind = "released"
    if draw(kind, box):
        kinds[kind] = kinds.get(kind, 0) + 1
    if kind in ("used", "moved"):
        draw(f"{kind}_edge", box)

# Wiring, release 2.0's under the new
old_count = 0
for name in nets:
    for _, box in old_wires.get(name, []):
        old_count += draw("old", box)
for layer, box in shapes:
    draw(layer, box)
top.shapes(layers["frame"]).insert(pya.DPath([window.p1, pya.DPoint(low_x, high_y), window.p2,
                                               pya.DPoint(high_x, low_y), window.p1], 0))

# Title and legend
# The viewer's fixed font is about 8 pixels a character and does not scale,
# so the legend is laid out in pixels and wrapped to the image width.
groups_label = ", ".join(f"{number:02d}" for number in sorted(used_groups))
moved_label = ", ".join(f"{name} {pin}" for name, pin in sorted(moved.items()))
entries = [("released", "released"), ("used", "used spares"),
           ("group", f"group {groups_label}"), ("moved", f"moved pin {moved_label}")]
if kinds.get("macro"):
    entries.append(("macro", "macro"))
entries += [(layer, layer) for layer in metals]
if old_count:
    entries.append(("old", "2.0 wiring"))

pixel = window.width() / image_width
character = 8
swatch = 10
rows = [[]]
x = 4
for layer, text in entries:
    width = swatch + 4 + len(text) * character + 14
    if x + width > image_width and rows[-1]:
        rows.append([])
        x = 4
    rows[-1].append((x, layer, text))
    x += width

line_height = 16
band = (len(rows) + 1) * line_height + 6
view_box = pya.DBox(low_x, low_y - band * pixel, high_x, high_y)
image_height = int(round(view_box.height() / pixel))


def write(text, x, y):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    label.halign = 0
    label.valign = 1
    top.shapes(layers["text"]).insert(label)


title = (f"{design_name} after the ECO: x {low_x:.1f} to {high_x:.1f} um, "
         f"y {low_y:.1f} to {high_y:.1f} um")
y = low_y - (3 + line_height / 2) * pixel
write(title, low_x + 4 * pixel, y)
for row in rows:
    y -= line_height * pixel
    for x, layer, text in row:
        left = low_x + x * pixel
        top.shapes(layers[layer]).insert(pya.DBox(left, y - swatch / 2 * pixel, left + swatch * pixel, y + swatch / 2 * pixel))
        write(text, left + (swatch + 4) * pixel, y)

# Drawing
# Fill, frame, frame width in pixels and line style; later layers are drawn
# on top. Wires are far thinner than a pixel, so their frames carry them.
# The text layer's frame is white, because the viewer marks each text's
# origin with a dot in that color.
wire_colors = {"M1": 0x404040, "M2": 0x009e73, "M3": 0x7b3294, "M4": 0xcc3399,
               "M5": 0x202020, "M6": 0x8c564b, "M7": 0x17becf}
styles = {
    "macro": (0xf1e2b5, 0x8a6a1c, 1, 0),
    "released": (0xe4e4e2, 0xb0b0ac, 1, 0),
    "group": (0xf5a03a, 0xa05a00, 1, 0),
    "used": (0xd0171d, 0x5a0000, 1, 0),
    "moved": (0x2f6fd0, 0x10306a, 1, 0),
    "old": (None, 0x8c8c8c, 1, 2),
    "used_edge": (None, 0x9a0000, 2, 0),
    "moved_edge": (None, 0x10306a, 2, 0),
    "frame": (None, 0x303030, 1, 0),
    "text": (None, 0xffffff, 1, 0),
}
for layer in metals:
    styles[layer] = (wire_colors.get(layer, 0x202020), wire_colors.get(layer, 0x202020), 2, 0)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in layer_names:
    fill, frame, width, line_style = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = frame if fill is None else fill
    properties.dither_pattern = 1 if fill is None else 0
    properties.width = width
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#303030")
view.max_hier()
view.save_image_with_options(image_file, image_width, image_height, 0, 1, 0, view_box, False)

drawn = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
bare = [name for name in nets if not wires[name]]
print(f"status picture: window {window}, {len(shapes)} wire shapes on {' '.join(metals)}, "
      f"{old_count} of release 2.0, no wiring on {', '.join(bare) or 'none'}, cells {drawn}, "
      f"drawn to {image_file} at {image_width} by {image_height} pixels")
