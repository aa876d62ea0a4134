# Helicon-GRF congestion picture

import csv

import klayout.db as db
import klayout.lay as lay

STEPS = [(0, 0x2040a0), (50, 0x2080ff), (70, 0x40c040), (85, 0xffd020), (95, 0xff8000), (100, 0xe00000)]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")

# Read the global-route usage of each bin, from the heatmap, macros and out variables given by -rd
bins = []
with open(heatmap) as stream:
    for row in csv.reader(stream):
        try:
            x0, y0, x1, y1, value = (float(field) for field in row)
        except ValueError:
            continue
        bins.append((x0, y0, x1, y1, value))

# Draw each bin on the layer of its usage step
layers = []
for number, (_, colour) in enumerate(STEPS):
    layers.append(layout.layer(number + 1, 0))
for x0, y0, x1, y1, value in bins:
    step = max(index for index, (start, _) in enumerate(STEPS) if value >= start)
    top.shapes(layers[step]).insert(db.DBox(x0, y0, x1, y1))

# Outline the die and the macros
outline = layout.layer(100, 0)
with open(macros) as stream:
    for row in csv.reader(stream):
        x0, y0, x1, y1 = (float(field) for field in row[1:5])
        top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                             db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))

# Render without a display
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "congestion"
for number, (_, colour) in enumerate(STEPS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.fill_color = 0xffffff
properties.frame_color = 0xffffff
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 600)
print(f"congestion_image: wrote {out} from {len(bins)} bins")
