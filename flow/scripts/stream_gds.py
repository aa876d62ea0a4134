# Helicon-GRF GDS stream

# Run as: klayout -zz -r flow/scripts/stream_gds.py -rd tech=LYT -rd def_file=DEF -rd lefs="LEF ..." -rd gds="GDS ..."
#         -rd top=NAME -rd empty=REGEX -rd out=GDS
# The variables tech, def_file, lefs, gds, top, empty and out are set by klayout's -rd options.

import re
import sys

import pya

# Read the DEF with the platform's layer map and with absolute LEF paths.
# The platform's technology file names its LEFs relative to the DEF's folder, and a DEF read from
# elsewhere would lose its vias with warnings only.
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in the DEF")  # noqa: F821

# Empty the cell abstracts from the LEFs, keeping the vias, so the kit's GDS supplies their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():  # noqa: F821
    print(f"stream_gds: reading {path}")
    layout.read(path)

# Copy the top cell's tree alone into the output
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# Stop on any cell left without a layout, except those that the kit ships without one
allowed = re.compile(empty)  # noqa: F821
missing = []
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout in the kit and stays empty")
        else:
            missing.append(cell.name)
if missing:
    sys.exit("stream_gds: cells without a layout: " + " ".join(sorted(missing)))

result.write(out)  # noqa: F821
print(f"stream_gds: wrote {out} with {result.cells()} cells")  # noqa: F821
