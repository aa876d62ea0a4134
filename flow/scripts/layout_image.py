# Helicon-GRF layout picture

# Run as: klayout -zz -r flow/scripts/layout_image.py -rd gds=GDS -rd layers=LYP -rd out=PNG
# The variables gds, layers and out are set by klayout's -rd options.

import pya

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
view.load_layer_props(layers)  # noqa: F821
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.save_image(out, 1200, 800)  # noqa: F821
print(f"layout_image: wrote {out}")  # noqa: F821
