"""Layout picture of a placed level."""

import collections
import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1:3]

# Read the shapes
print(f"Reading {shapes}")
boxes = collections.defaultdict(list)
names = []
scale = 1000.0
with open(shapes) as text:
    for line in text:
        kind, *numbers = line.split()
        if kind == "scale":
            scale = float(numbers[0])
        elif kind.startswith("label:"):
            names.append((kind.split(":", 1)[1], int(numbers[0]), int(numbers[1])))
        else:
            boxes[kind].append([int(number) for number in numbers])

# Build a layout with one layer per kind
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("picture")
palette = [0x3b6fb6, 0xd9822b, 0x3a9a5b, 0xb03a48, 0x7b5ea7, 0x8c6d46,
           0xc76bb0, 0x6f7f8f, 0xb8a534, 0x2aa5a5, 0x5d8c2e, 0xa0522d]
styles = {}
groups = sorted(kind for kind in boxes if kind.startswith("cell:"))
for index, kind in enumerate(groups):
    styles[kind] = (palette[index % len(palette)], 0)
styles.update({
    "band:M7": (0xe8c8e0, 0),
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "macro": (0x404040, 2),
    "power:M5": (0x4060c0, 3),
    "power:M7": (0xa04090, 3),
    "pin": (0xe00000, 0),
    "labels": (0x000000, 0),
})
order = ["band:M7", "die", "core"] + groups + ["macro", "power:M5", "power:M7", "pin"]
layers = {}
for number, kind in enumerate(order):
    if kind not in boxes:
        continue
    layers[kind] = (number + 1, layout.layer(db.LayerInfo(number + 1, 0)))
    region = top.shapes(layers[kind][1])
    for x0, y0, x1, y1 in boxes[kind]:
        if kind in ("die", "core"):
            region.insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 0))
        else:
            region.insert(db.Box(x0, y0, x1, y1))

# Label each group at its centre, or only the macros where they have names
labels = (100, layout.layer(db.LayerInfo(100, 0)))
for kind in groups if not names else []:
    cells = boxes[kind]
    x = sum((box[0] + box[2]) // 2 for box in cells) // len(cells)
    y = sum((box[1] + box[3]) // 2 for box in cells) // len(cells)
    text = db.Text(kind.split(":", 1)[1], db.Trans(db.Point(x, y)))
    top.shapes(labels[1]).insert(text)
for name, x, y in names:
    top.shapes(labels[1]).insert(db.Text(name, db.Trans(db.Point(x, y))))

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "2.5" if not names else "6")
view.set_config("text-font", "1")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for kind, (number, _) in list(layers.items()) + [("labels", labels)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    colour, style = styles.get(kind, (0x000000, 0))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = {0: 0, 1: 1, 2: 5, 3: 0}[style]
    properties.transparent = style == 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1100)
print(f"Wrote {picture}")
