import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, image_file = sys.argv[1], sys.argv[2]

# one layer a kind of shape, drawn in this order
colours = {
    "die": 0x404040,
    "core": 0x909090,
    "blockage": 0xd04040,
    "fence": 0x20a020,
    "macro": 0x303030,
    "pin": 0xc00000,
    "label": 0x000000,
}
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0xd62728]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("qe_engine")
layers = {}
centres = {}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        if kind not in layers:
            layers[kind] = (len(layers) + 1, layout.layer(db.LayerInfo(len(layers) + 1, 0, kind)))
        x1, y1, x2, y2 = (float(value) for value in box)
        top.shapes(layers[kind][1]).insert(db.DBox(x1, y1, x2, y2))
        if kind.startswith("unit:"):
            sums = centres.setdefault(kind, [0.0, 0.0, 0])
            sums[0] += (x1 + x2) / 2
            sums[1] += (y1 + y2) / 2
            sums[2] += 1

# unit names at the centre of their cells
labels = layout.layer(db.LayerInfo(len(layers) + 1, 0, "label"))
layers["label"] = (len(layers) + 1, labels)
for kind, (x, y, count) in centres.items():
    top.shapes(labels).insert(db.DText(kind[5:], db.DTrans(x / count, y / count)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "4")
view.set_config("text-font", "1")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().top_cell().cell_index(), index)
view.clear_layers()
units = sorted(kind for kind in layers if kind.startswith("unit:"))
for position, kind in enumerate(units + [kind for kind in colours if kind in layers]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind][0]}/0@1"
    properties.name = kind
    colour = colours.get(kind, palette[position % len(palette)])
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind.startswith("unit:") or kind in ("macro", "pin") else 5
    if kind in ("die", "core"):
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 1200)
