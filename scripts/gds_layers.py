# Layer-by-layer comparison of two releases' top GDS, and of the lane cell that both hold
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
old_file = os.environ["OLD_GDS"]
new_file = os.environ["NEW_GDS"]
lane_cell = os.environ.get("LANE_CELL", "fvit_lane")
lane_files = os.environ.get("LANE_GDS", "").split()
report_file = os.environ.get("REPORT", "")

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
    say(f"gds_layers: {counts['PASS']} passed, {counts['FAIL']} failed")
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


# Layer names
# The kit's layer properties name the drawn layers, and the technology's
# LEF/DEF map names the rest (pins, labels, the die area).
names = {}
properties = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
for entry in properties.getroot().iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
    if source and name:
        names[(int(source.group(1)), int(source.group(2)))] = name
technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
for text in technology.getroot().iter("layer-map"):
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text.text or ""):
        names.setdefault((int(layer), int(datatype)), name)


# Metal and via masks, by name: M1 to M9 and V1 to V9. V0, the contact to the
# cells' local interconnect, is a base layer.
def kind_of(key):
    name = names.get(key, "")
    if re.match(r"M\d+\b", name):
        return "metal"
    if re.match(r"V[1-9]\d*\b", name):
        return "via"
    return "base"


# Layouts
layouts = {}
for label, path in (("old", old_file), ("new", new_file)):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        result("gds_read", False, f"{path} not read: {error}")
        finish()
    if len(layout.top_cells()) != 1:
        result("gds_read", False, f"{path} has {len(layout.top_cells())} top cells")
        finish()
    layouts[label] = layout
old, new = layouts["old"], layouts["new"]
tops = {label: layout.top_cell() for label, layout in layouts.items()}
old_top, new_top = tops["old"], tops["new"]
if old_top.name != new_top.name or old.dbu != new.dbu:
    result("gds_read", False, f"top cells {old_top.name} and {new_top.name}, units {old.dbu} and {new.dbu}")
    finish()
result("gds_read", True, f"{old_file} and {new_file} read, top cell {new_top.name}, {old.cells()} and {new.cells()} cells")


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def base_name(cell):
    return re.sub(r"\$\d+$", "", cell.name)


def trans_key(array):
    trans = array.cplx_trans if array.is_complex() else array.trans
    key = (str(trans),)
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


# Cell contents
# A cell is known by a digest of its name without the suffix that a merge
# gives a second copy ($1), its own shapes on each layer and its instances
# by the digest of their cell. Two cells are the same when their digests are,
# whatever the cells are called in either file.
def digests_of(layout, skip=None):
    digests = {}
    for index in layout.each_cell_bottom_up():
        if index == skip:
            continue
        cell = layout.cell(index)
        digest = hashlib.sha256(base_name(cell).encode())
        for layer in sorted(layout.layer_indexes(), key=lambda layer: layer_key(layout, layer)):
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                digest.update(repr((layer_key(layout, layer), shapes)).encode())
        instances = sorted((digests[inst.cell_index], trans_key(inst.cell_inst)) for inst in cell.each_inst())
        digest.update(repr(instances).encode())
        digests[index] = digest.hexdigest()
    return digests


# Differences between two cells of the same digest tree, for the report
def cell_differences(layout_a, cell_a, digests_a, layout_b, cell_b, digests_b):
    found = []
    keys = {layer_key(layout_a, layer): layer for layer in layout_a.layer_indexes()}
    other = {layer_key(layout_b, layer): layer for layer in layout_b.layer_indexes()}
    for key in sorted(set(keys) | set(other)):
        region_a = pya.Region(cell_a.shapes(keys[key])) if key in keys else pya.Region()
        region_b = pya.Region(cell_b.shapes(other[key])) if key in other else pya.Region()
        area = (region_a ^ region_b).area() * layout_a.dbu ** 2
        if area > 0:
            found.append(f"{names.get(key, 'unmapped')} {key[0]}/{key[1]} differs by {area:.3f} um2")
    instances_a = Counter((digests_a[inst.cell_index], trans_key(inst.cell_inst)) for inst in cell_a.each_inst())
    instances_b = Counter((digests_b[inst.cell_index], trans_key(inst.cell_inst)) for inst in cell_b.each_inst())
    removed = instances_a - instances_b
    added = instances_b - instances_a
    if removed or added:
        found.append(f"{sum(removed.values())} instances only in the first, {sum(added.values())} only in the second")
    return found


# The top's own digest is never used, and it is the costliest.
old_digests = digests_of(old, old_top.cell_index())
new_digests = digests_of(new, new_top.cell_index())

# Lane cell
lane_cells = {}
for label, layout in layouts.items():
    cell = layout.cell(lane_cell)
    lane_cells[label] = cell
if lane_cells["old"] is None or lane_cells["new"] is None:
    missing = [label for label, cell in lane_cells.items() if cell is None]
    result(f"gds_lane/{lane_cell}", False, f"no cell {lane_cell} in the {' and '.join(missing)} GDS")
else:
    below = len(list(lane_cells["new"].each_child_cell()))
    if old_digests[lane_cells["old"].cell_index()] == new_digests[lane_cells["new"].cell_index()]:
        result(f"gds_lane/{lane_cell}", True, f"identical in both, with its {below} child cells")
    else:
        found = cell_differences(old, lane_cells["old"], old_digests, new, lane_cells["new"], new_digests)
        result(f"gds_lane/{lane_cell}", False, f"changed{first_of(found or ['in a child cell'])}")

# The lane's own GDS, against the lane cell of the new top
for path in lane_files:
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        result(f"gds_lane_file/{path}", False, f"{path} not read: {error}")
        continue
    lane_tops = layout.top_cells()
    if len(lane_tops) != 1 or lane_tops[0].name != lane_cell or lane_cells["new"] is None:
        result(f"gds_lane_file/{path}", False,
               f"{path} holds {', '.join(top.name for top in lane_tops)}, not one top cell {lane_cell} beside the new top's")
        continue
    digests = digests_of(layout)
    if digests[lane_tops[0].cell_index()] == new_digests[lane_cells["new"].cell_index()]:
        result(f"gds_lane_file/{path}", True, f"{path} equals {lane_cell} in {new_file}")
    else:
        found = cell_differences(layout, lane_tops[0], digests, new, lane_cells["new"], new_digests)
        result(f"gds_lane_file/{path}", False, f"{path} differs from {lane_cell} in {new_file}{first_of(found or ['in a child cell'])}")


# Top cell's children
# Via cells (no children, shapes on metal and via layers only) are wiring and
# are compared as part of each layer below. Every other child (cells, fill,
# taps, the lanes, an empty macro) is compared by its digest and place.
def is_wiring(layout, cell):
    if cell.child_cells() > 0:
        return False
    layers = [layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()]
    return bool(layers) and all(kind_of(layer_key(layout, layer)) != "base" for layer in layers)


placed = {}
wiring = {}
for label, layout in layouts.items():
    digests = old_digests if label == "old" else new_digests
    top = tops[label]
    wiring_cells = {index for index in top.each_child_cell() if is_wiring(layout, layout.cell(index))}
    placements = Counter()
    flat = layout.create_cell(f"{top.name}__wiring")
    flat.copy_shapes(top)
    for inst in top.each_inst():
        if inst.cell_index in wiring_cells:
            flat.insert(inst.cell_inst)
        else:
            placements[(digests[inst.cell_index], trans_key(inst.cell_inst))] += 1
    placed[label] = placements
    wiring[label] = flat

# Cell definitions and places
old_by_name = {base_name(old.cell(index)): digest for index, digest in old_digests.items()}
new_by_name = {base_name(new.cell(index)): digest for index, digest in new_digests.items()}
by_digest = {digest: base_name(new.cell(index)) for index, digest in new_digests.items()}
by_digest.update({digest: base_name(old.cell(index)) for index, digest in old_digests.items()})
removed = placed["old"] - placed["new"]
added = placed["new"] - placed["old"]
cell_layers = Counter()
for placements, layout, digests in ((removed, old, old_digests), (added, new, new_digests)):
    cells = {digest: index for index, digest in digests.items()}
    for (digest, trans), number in placements.items():
        cell = layout.cell(cells[digest])
        for layer in layout.layer_indexes():
            if not cell.bbox_per_layer(layer).empty():
                cell_layers[layer_key(layout, layer)] += number
used = {digest for digest, trans in placed["old"]} | {digest for digest, trans in placed["new"]}
changed_cells = sorted(name for name in set(old_by_name) & set(new_by_name)
                       if old_by_name[name] != new_by_name[name]
                       and (old_by_name[name] in used or new_by_name[name] in used))
moved = [f"{by_digest[digest]} {'removed' if placements is removed else 'added'} at {trans[0]}"
         for placements in (removed, added) for (digest, trans) in placements]
result("gds_cells", not removed and not added and not changed_cells,
       f"{sum(removed.values())} cell instances removed, {sum(added.values())} added or moved, "
       f"{len(changed_cells)} cell definitions changed among {sum(placed['new'].values())} instances"
       f"{first_of(changed_cells + moved)}")


# Layers
# Each layer of the top's own shapes and vias is compared as merged
# geometry, so a wire cut into other pieces but drawing the same mask counts
# as unchanged. Labels are compared as text and place.
def texts_of(layout, cell, layer):
    return Counter(str(shape.text) for shape in cell.shapes(layer).each(pya.Shapes.STexts))


keys = {}
for label, layout in layouts.items():
    for layer in layout.layer_indexes():
        keys.setdefault(layer_key(layout, layer), {})[label] = layer
say(f"{'layer':<8} {'name':<16} {'kind':<6} {'status':<10} {'xor_um2':>12} {'xor_shapes':>10} "
    f"{'old_shapes':>10} {'new_shapes':>10} {'labels':>6} {'cells':>6}")
changed = []
for key in sorted(keys):
    regions = {}
    labels = {}
    for label in ("old", "new"):
        layer = keys[key].get(label)
        if layer is None:
            regions[label] = pya.Region()
            labels[label] = Counter()
        else:
            regions[label] = pya.Region(wiring[label].begin_shapes_rec(layer))
            labels[label] = texts_of(layouts[label], tops[label], layer)
    difference = regions["old"] ^ regions["new"]
    area = difference.area() * new.dbu ** 2
    label_changes = sum(((labels["old"] - labels["new"]) + (labels["new"] - labels["old"])).values())
    status = "changed" if area > 0 or label_changes or cell_layers[key] else "unchanged"
    if status == "changed":
        changed.append(key)
    say(f"{key[0]:>3}/{key[1]:<4} {names.get(key, 'unmapped'):<16} {kind_of(key):<6} {status:<10} {area:12.6f} "
        f"{difference.count():10d} {regions['old'].count():10d} {regions['new'].count():10d} "
        f"{label_changes:6d} {cell_layers[key]:6d}")

masks = [f"{names.get(key, 'unmapped')} ({key[0]}/{key[1]})" for key in changed]
say(f"figures gds_layers: {len(changed)} of {len(keys)} layers changed{first_of(masks, len(masks))}")
base = [f"{names.get(key, 'unmapped')} {key[0]}/{key[1]}" for key in changed if kind_of(key) == "base"]
result("gds_base_layers", not base,
       f"{len(base)} base layers changed, {len(changed) - len(base)} metal and via layers changed{first_of(base)}")

finish()
