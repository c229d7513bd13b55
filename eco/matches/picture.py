# Picture of the area that the MATCHES ECO changed: klayout -zz -r eco/matches/picture.py
# Released cells are grey, added cells red, and the places of removed cells blue.
import os
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_area")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["block", "released", "removed", "added"], 1)}
area = None
with open(os.environ["AREA_FILE"]) as stream:
    for line in stream:
        kind, *values = line.split()
        box = db.Box(*[int(value) for value in values])
        if kind == "area":
            area = box
        else:
            top.shapes(layers[kind]).insert(box)
if area is None:
    raise SystemExit("picture: the area file has no area line")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
colors = {"block": 0xb0c4de, "released": 0x9a9a9a, "removed": 0x1f5fd0, "added": 0xd02020}
for kind, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    props.fill_color = colors[kind]
    props.frame_color = colors[kind]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.DBox(area.left * 0.001, area.bottom * 0.001, area.right * 0.001, area.top * 0.001))
view.save_image(os.environ["IMAGE_FILE"], 800, 800)
