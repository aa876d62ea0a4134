# Helicon-GRF placement picture

import csv

import klayout.db as db
import klayout.lay as lay

# Colour the registers of each unit; unnamed logic, taps and ties stay grey
UNITS = {
    "u_tag": 0xff4040,
    "u_builder": 0xffa020,
    "u_queue": 0xffff40,
    "u_fetch": 0xa0ff40,
    "u_dispatch": 0x40ffc0,
    "u_return": 0x40c0ff,
    "u_commit": 0x4060ff,
    "u_assembly": 0xc060ff,
    "u_primitive_store": 0xff60c0,
    "u_regs": 0xffffff,
    "u_ahb": 0xffffff,
}
GREY = 0x505050
MACRO = 0xb0b0b0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layer_of = {}


# Find or make the layer that a colour is drawn on
def layer(colour):
    if colour not in layer_of:
        layer_of[colour] = layout.layer(len(layer_of) + 1, 0)
    return layer_of[colour]


# Read the boxes written by placement_map.tcl, given by -rd
with open(placement_map) as stream:
    for unit, x0, y0, x1, y1 in csv.reader(stream):
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "u_vertex_store" and box.width() > 10:
            top.shapes(layer(MACRO)).insert(box)
        elif unit == "u_primitive_store" and box.width() > 10:
            top.shapes(layer(MACRO)).insert(box)
        else:
            top.shapes(layer(UNITS.get(unit, GREY))).insert(box)

# Render without a display, logic first so that registers lie on top
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
for colour in sorted(layer_of, key=lambda colour: (colour != GREY, colour == MACRO)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_of[colour]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 600)
print(f"placement_image: wrote {out}")
