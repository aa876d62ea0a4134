# Helicon-GRF block picture

import csv
import os

import klayout.db as db
import klayout.lay as lay

# Pick the unit and feature colours
UNITS = {
    "u_tag": 0x1f77b4,
    "u_builder": 0xff7f0e,
    "u_queue": 0x2ca02c,
    "u_fetch": 0xd62728,
    "u_dispatch": 0x9467bd,
    "u_return": 0x8c564b,
    "u_commit": 0xe377c2,
    "u_assembly": 0xbcbd22,
    "u_primitive_store": 0x17becf,
    "u_vertex_store": 0x7b4173,
    "u_regs": 0x637939,
    "u_ahb": 0xff9896,
}
OTHER = 0xc8c8c8
CLOCK = 0x202020
PATH = 0xe00000
MACRO = 0x404040
CORRIDOR = 0xfbe3a6
CORRIDOR_EDGE = 0xc99400
HATCH = 5
TEXT = 0x202020

# The maps folder, output file and width are set by klayout's -rd options
maps = globals().get("maps", "build/flow/reports")
out = globals().get("out", os.path.join(maps, "6_block.png"))
width = int(globals().get("width", 1000))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
styles = []


# Add a layer with its drawing style, later layers drawing on top
def style(fill, frame, pattern=0, line=1, line_style=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, pattern, line, line_style))
    return top.shapes(index)


# Read one map written by block_map.tcl
def read(name):
    with open(os.path.join(maps, name)) as stream:
        return list(csv.reader(stream))


# Place a label centred or left aligned at a point
def text(shapes, label, x, y, height, vertical=False, centred=True):
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    shape = db.DText(label, db.DTrans(rotation, db.DVector(x, y)))
    shape.size = height
    shape.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


outline = read("block_outline.csv")
cells = read("block_cells.csv")
clock = read("block_clock.csv")
# The worst setup path, which block_map.tcl writes only when asked for it
path_rows = read("block_path.csv") if os.path.exists(os.path.join(maps, "block_path.csv")) else []

corridor_band = style(CORRIDOR, CORRIDOR, line=0)
other_cells = style(OTHER, OTHER, line=0)
unit_cells = {unit: style(colour, colour, line=0) for unit, colour in UNITS.items()}
corridor_hatch = style(CORRIDOR_EDGE, CORRIDOR_EDGE, pattern=HATCH, line=0)
corridor_edges = style(CORRIDOR_EDGE, CORRIDOR_EDGE, pattern=1, line=2, line_style=2)
macro_boxes = style(MACRO, MACRO, pattern=1, line=2)
clock_lines = style(CLOCK, CLOCK, pattern=1, line=1)
clock_cells = style(CLOCK, CLOCK, line=0)
path_lines = style(PATH, PATH, pattern=1, line=3)
path_cells = style(PATH, PATH, line=0)
die_box = style(0x000000, 0x000000, pattern=1, line=2)
label_backs = style(0xffffff, 0xffffff, line=0)
corridor_label_backs = style(CORRIDOR, CORRIDOR, line=0)
labels = style(TEXT, TEXT, line=0)

# Draw the die, the corridor and the macros with their labels
die = None
corridors = [db.DBox(*map(float, row[1:5])) for row in outline if row[0] == "corridor"]
for kind, x0, y0, x1, y1, label in outline:
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if kind == "die":
        die = box
        die_box.insert(box)
    elif kind == "corridor":
        corridor_band.insert(box)
        corridor_hatch.insert(box)
        corridor_edges.insert(box)
    elif kind == "macro":
        macro_boxes.insert(box)
        vertical = box.height() > box.width()
        length = box.height() if vertical else box.width()
        across = box.width() if vertical else box.height()
        size = min(5.0, 0.5 * across, 0.85 * length / (len(label) * 0.9))
        text(labels, label, box.center().x, box.center().y, size, vertical)

        # Clear the clock lines from behind the label
        along = len(label) * size * 0.8 + 1.0
        back = db.DBox(-along / 2, -size * 0.7, along / 2, size * 0.7)
        if vertical:
            back = db.DBox(-size * 0.7, -along / 2, size * 0.7, along / 2)
        back = back.moved(db.DVector(box.center()))
        if any(corridor.contains(box.center()) for corridor in corridors):
            corridor_label_backs.insert(back)
        else:
            label_backs.insert(back)

# Draw the logic cells by unit, with the clock tree cells in the clock colour
for unit, x0, y0, x1, y1 in cells:
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if unit == "clock":
        clock_cells.insert(box)
    else:
        unit_cells.get(unit, other_cells).insert(box)

# Draw a line from each clock driver to the centre of its sinks and to each tree cell it drives
sinks = {}
for kind, net, x0, y0, x1, y1 in clock:
    start = db.DPoint(float(x0), float(y0))
    end = db.DPoint(float(x1), float(y1))
    if kind == "tree":
        clock_lines.insert(db.DPath([start, end], 0))
    else:
        sinks.setdefault(net, (start, []))[1].append(end)
for start, ends in sinks.values():
    centre = db.DPoint(sum(p.x for p in ends) / len(ends), sum(p.y for p in ends) / len(ends))
    clock_lines.insert(db.DPath([start, centre], 0))

# Draw the worst setup path from cell to cell, with a small square at each cell
path_points = [db.DPoint(float(x), float(y)) for _, x, y in path_rows]
if path_points:
    path_lines.insert(db.DPath(path_points, 0))
    for point in path_points:
        path_cells.insert(db.DBox(point.x - 0.8, point.y - 0.8, point.x + 0.8, point.y + 0.8))

# Draw the legend to the right of the die
entries = [(unit_cells[unit], unit) for unit in UNITS]
entries += [(other_cells, "other cells"), (clock_cells, "clock tree"), (macro_boxes, "SRAM macro"),
            (corridor_band, "M7 corridor")]
if path_points:
    entries.append((path_cells, "worst setup path"))
pitch = die.height() / len(entries)
swatch = 0.6 * pitch
left = die.right + 6.0
text_height = 0.5 * pitch
for row, (shapes, label) in enumerate(entries):
    y = die.top - (row + 0.5) * pitch
    shapes.insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2))
    if shapes is corridor_band:
        corridor_hatch.insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2))
        corridor_edges.insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2))
    text(labels, label, left + swatch + 2.0, y, text_height, centred=False)
legend_right = left + swatch + 2.0 + max(len(label) for _, label in entries) * text_height * 0.9

# Render without a display
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "block"
for layer, fill, frame, pattern, line, line_style in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
# Use font 2, the stroke font, because it scales and turns with each text. The default bitmap font keeps
# one size and stays horizontal.
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.max_hier()
margin = 2.0
area = db.DBox(die.left - margin, die.bottom - margin, legend_right + margin, die.top + margin)
height = round(width * area.height() / area.width())
view.zoom_box(area)
view.save_image_with_options(out, width, height, 0, 2, 0, area, False)
print(f"block_image: {len(cells)} cells, {len(clock)} clock loads, {len(path_points)} path cells, {width} x {height} px, wrote {out}")
