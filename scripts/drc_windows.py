# DRC windows that the changed nets' wires cross, and whether a sign-off run's draw covered them
import glob
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF_FILE"]
list_file = os.environ.get("ECO_LIST", "")
named_nets = os.environ.get("NETS", "").split()
drc_dir = os.environ["DRC_DIR"]
report_file = os.environ.get("REPORT", "")
window_size = float(os.environ.get("WINDOW_SIZE", "10"))

lines = []
counts = Counter()


def say(text):
    lines.append(text)
    print(text, flush=True)


def result(key, ok, text):
    verdict = "PASS" if ok else "FAIL"
    counts[verdict] += 1
    say(f"{verdict} {key}: {text}")


def finish():
    say(f"drc_windows: {counts['PASS']} passed, {counts['FAIL']} failed")
    if report_file:
        os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
        with open(report_file, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    sys.exit(1 if counts["FAIL"] or not counts["PASS"] else 0)


def first_of(items, limit=5):
    items = list(items)
    if not items:
        return ""
    text = ": " + ", ".join(items[:limit])
    if len(items) > limit:
        text += f" and {len(items) - limit} more"
    return text


# Changed nets
# The net lines of the fix's list, and any nets named by hand
nets = list(named_nets)
if list_file:
    try:
        with open(list_file) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split(" ")
                if fields[0] == "net":
                    if len(fields) != 2:
                        result("drc_windows/nets", False, f"{list_file} line {number} is not net NET")
                        finish()
                    nets.append(fields[1])
    except OSError as error:
        result("drc_windows/nets", False, f"{list_file} not read: {error}")
        finish()
nets = list(dict.fromkeys(nets))
if not nets:
    result("drc_windows/nets", False, "no net given" + (f", {list_file} has no net line" if list_file else ""))
    finish()

# Layer widths, for the wires' outlines
widths = {}
layer = None
with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as stream:
    for line in stream:
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))


# Wiring of the changed nets, as boxes in microns
# Paths are widened by half the layer's width, and a via or patch is taken
# as a box of that width around its point. Each window is 10 um, so the
# exact via outline does not matter.
def wiring_boxes(statement, units):
    boxes = []
    for wiring in re.findall(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s*[A-Z]|$)", statement, re.S):
        for piece in re.split(r"\bNEW\b", wiring):
            tokens = re.findall(r"\(|\)|[^\s()]+", piece)
            if not tokens:
                continue
            layer = tokens[0]
            half = widths.get(layer, 0.1) / 2
            points = []
            at = 1
            while at < len(tokens):
                token = tokens[at]
                if token == "(":
                    values = []
                    at += 1
                    while tokens[at] != ")":
                        values.append(tokens[at])
                        at += 1
                    x = points[-1][0] if values[0] == "*" and points else float(values[0]) / units
                    y = points[-1][1] if values[1] == "*" and points else float(values[1]) / units
                    points.append((x, y))
                elif token == "RECT":
                    values = [float(tokens[at + index]) / units for index in (2, 3, 4, 5)]
                    x, y = points[-1]
                    boxes.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                    at += 6
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    at += 1
                at += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            if len(points) == 1:
                x, y = points[0]
                boxes.append((layer, x - half, y - half, x + half, y + half))
    return boxes


# NETS section and distance units of a DEF
def nets_section(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        result("drc_windows/nets", False, f"{path} not read: {error}")
        finish()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not match or start < 0 or end < 0:
        result("drc_windows/nets", False, f"{path} has no units or NETS section")
        finish()
    return text[start:end], float(match.group(1))


# Pins and wire pieces of a net, or None where the DEF has no such net
def net_wiring(section, units, net):
    at = section.find(f"\n    - {net} ")
    if at < 0:
        at = section.find(f"\n    - {net}\n")
    if at < 0:
        return None
    statement = section[at:section.find(";\n", at)]
    connections = re.split(r"\+", statement, maxsplit=1)[0]
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections)), wiring_boxes(statement, units)


# A net that the fix left with one pin (the old term, once its load moved)
# needs no wire. Every other net without wiring fails, since its windows
# could not be found.
section, units = nets_section(def_file)
net_boxes = {}
net_pins = {}
wrong = []
for net in nets:
    wiring = net_wiring(section, units, net)
    if wiring is None:
        wrong.append(f"{net} is not in {def_file}")
        continue
    net_pins[net], net_boxes[net] = wiring
    if not net_boxes[net] and net_pins[net] > 1:
        wrong.append(f"{net} has {net_pins[net]} pins and no wiring")
del section

# Pieces that differ from the released layout, where OLD_DEF names it
old_def = os.environ.get("OLD_DEF", "")
changed_boxes = {}
if old_def:
    old_section, old_units = nets_section(old_def)
    for net, boxes in net_boxes.items():
        wiring = net_wiring(old_section, old_units, net)
        old_boxes = Counter(wiring[1]) if wiring else Counter()
        new_boxes = Counter(boxes)
        changed_boxes[net] = list((new_boxes - old_boxes).elements()) + list((old_boxes - new_boxes).elements())
    del old_section
single = [net for net in net_boxes if not net_boxes[net] and net_pins[net] <= 1]
result("drc_windows/nets", not wrong,
       f"{len(nets)} nets, {sum(len(boxes) for boxes in net_boxes.values())} wire pieces"
       f"{f', {len(single)} with one pin and no wire ({chr(32).join(single)})' if single else ''}{first_of(wrong)}")

# Window files of the run
# Each window file holds the shapes of the GDS that touch one window, and
# the die's outline whole. Vias are small, so their extent in a file places
# that file's window. A file without a via can't be placed that way.
via_layers = set()
properties = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
for entry in properties.getroot().iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
    if source and re.match(r"V[1-9]\d* drawing", name):
        via_layers.add((int(source.group(1)), int(source.group(2))))

files = sorted(glob.glob(os.path.join(drc_dir, "window*.gds")), key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or -1))
found = {}
dies = Counter()
for path in files:
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        result("drc_windows/grid", False, f"{path} not read: {error}")
        finish()
    top = layout.top_cell()
    vias = pya.Box()
    die = pya.Box()
    everything = pya.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.bbox_per_layer(index)
        if (info.layer, info.datatype) == (235, 0):
            die += box
        else:
            everything += box
            if (info.layer, info.datatype) in via_layers:
                vias += box
    dies[str(die.to_dtype(layout.dbu))] += 1
    found[os.path.basename(path)] = (die.to_dtype(layout.dbu), vias.to_dtype(layout.dbu), everything.to_dtype(layout.dbu))

if not files or len(dies) != 1 or list(found.values())[0][0].empty():
    result("drc_windows/grid", False, f"{len(files)} window files in {drc_dir}, with {len(dies)} die outlines")
    finish()
die = list(found.values())[0][0]


# Grids that a run may have used: the die split into equal windows of about
# 10 um, or windows of exactly 10 um from the die's corner. The grid is the
# one that places every file with vias in a window of its own.
def grids():
    columns, rows = math.ceil(die.width() / window_size - 1e-9), math.ceil(die.height() / window_size - 1e-9)
    yield "equal", columns, rows, die.width() / columns, die.height() / rows
    yield "fixed", columns, rows, window_size, window_size


def window_box(grid, column, row):
    name, columns, rows, pitch_x, pitch_y = grid
    x0, y0 = die.left + column * pitch_x, die.bottom + row * pitch_y
    return pya.DBox(x0, y0, min(x0 + pitch_x, die.right), min(y0 + pitch_y, die.top))


# Overhang of a box beyond a window
def overhang(box, window):
    return max(window.left - box.left, box.right - window.right, window.bottom - box.bottom, box.top - window.top)


halo_limit = window_size / 5
best = None
for grid in grids():
    name, columns, rows, pitch_x, pitch_y = grid
    places = {}
    worst = 0.0
    fits = True
    for file, (outline, vias, everything) in found.items():
        if vias.empty():
            continue
        column = min(int((vias.center().x - die.left) // pitch_x), columns - 1)
        row = min(int((vias.center().y - die.bottom) // pitch_y), rows - 1)
        worst = max(worst, overhang(vias, window_box(grid, column, row)))
        places[file] = (column, row)
    if places and worst <= halo_limit and len(set(places.values())) == len(places):
        if best is None or worst < best[2]:
            best = (grid, places, worst)
if best is None:
    result("drc_windows/grid", False,
           f"no grid of {window_size:g} um windows places the {sum(1 for item in found.values() if not item[1].empty())} "
           f"window files with vias in {drc_dir}")
    finish()
grid, places, worst = best
name, columns, rows, pitch_x, pitch_y = grid
unplaced = [file for file in found if file not in places]

# The run's own count of windows, where its report is beside the folder
report_json = os.path.join(os.path.dirname(os.path.abspath(drc_dir)), "report.json")
stated = ""
if os.path.exists(report_json):
    with open(report_json) as stream:
        note = re.search(r"ran on (\d+) of the die's (\d+) windows", stream.read())
    if not note or int(note.group(1)) != len(files) or int(note.group(2)) != columns * rows:
        result("drc_windows/grid", False,
               f"{report_json} gives {note.group(0) if note else 'no window count'}, the folder {len(files)} of {columns * rows}")
        finish()
    stated = f", as {os.path.basename(report_json)} states"
result("drc_windows/grid", True,
       f"{columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um over the die {die}, {len(files)} drawn{stated}; "
       f"{len(places)} files placed by their vias (largest overhang {worst:.3f} um), {len(unplaced)} hold no via")

# Windows crossed
# With OLD_DEF, a window is also listed where only the released wiring of a
# net ran, since metal was taken out there, and each window says whether
# the pieces in it changed.
def windows_of(boxes):
    found = set()
    for layer, x0, y0, x1, y1 in boxes:
        first_column = max(0, int((x0 - die.left) // pitch_x))
        last_column = min(columns - 1, int((x1 - die.left) // pitch_x))
        first_row = max(0, int((y0 - die.bottom) // pitch_y))
        last_row = min(rows - 1, int((y1 - die.bottom) // pitch_y))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                found.add((column, row))
    return found


crossed = {}
changed = set()
for net, boxes in net_boxes.items():
    for place in windows_of(boxes + changed_boxes.get(net, [])):
        crossed.setdefault(place, set()).add(net)
    changed |= windows_of(changed_boxes.get(net, []))

# A file without vias may still be a crossed window, if its shapes reach one.
drawn = {place: file for file, place in places.items()}
say(f"{'window':<10} {'box_um':<34} {'drawn':<16} {'wiring' if old_def else ''}{' ' if old_def else ''}nets")
covered = 0
changed_covered = 0
for place in sorted(crossed, key=lambda place: (place[1], place[0])):
    box = window_box(grid, *place)
    if place in drawn:
        status = drawn[place]
        covered += 1
        changed_covered += place in changed
    else:
        reach = [file for file in unplaced if found[file][2].enlarged(halo_limit, halo_limit).overlaps(box)]
        status = "not drawn" if not reach else "maybe " + " ".join(reach)
    wiring = f"{'changed' if place in changed else 'same':<8}" if old_def else ""
    corners = f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"
    say(f"{place[0]:>3},{place[1]:<6} {corners:<34} {status:<16} {wiring}{' '.join(sorted(crossed[place]))}")
figures = (f"figures drc_windows: {len(crossed)} windows crossed by {len(net_boxes)} nets, {covered} drawn by the run in "
           f"{drc_dir}, {len(crossed) - covered} checked only by the router's rules")
if old_def:
    figures += (f"; wiring changed in {len(changed)} of them against {old_def}, {changed_covered} of those drawn, "
                f"{len(changed) - changed_covered} checked only by the router's rules")
say(figures)
finish()
