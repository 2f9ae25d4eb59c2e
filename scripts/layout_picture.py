# Layout picture from boxes

import json
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

with open(boxes_path) as handle:
    boxes = json.load(handle)

# Draw one layer per unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rmp")
colours = {
    "die": 0x404040,
    "macro": 0x8080ff,
    "request": 0xff8040,
    "return": 0x40c040,
    "drain": 0x40c0c0,
    "registers": 0xffff40,
    "spare": 0xff40ff,
    "other": 0xc0c0c0,
    "pins": 0xff2020,
    "changed": 0x000000,
}
layers = {}
for number, name in enumerate(colours):
    layers[name] = layout.layer(number + 1, 0, name)


def add(name, box):
    top.shapes(layers[name]).insert(db.DBox(*box))


add("die", boxes["die"])
for box in boxes["macro"]:
    add("macro", box)
for unit, unit_boxes in boxes["cells"].items():
    for box in unit_boxes:
        add(unit if unit in layers else "other", box)
for box in boxes["pins"]:
    add("pins", box)
for box in boxes.get("changed", []):
    add("changed", box)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
for name, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "die" else 0
    properties.transparent = name == "die"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = boxes["die"]
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(picture_path, width, height)
print(f"layout_picture: {picture_path} {width} x {height}")
