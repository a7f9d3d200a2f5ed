# ============================================================================
# picture_routed.py : routed layout picture from the GDS
# ============================================================================
# Usage: $PYTHON_EXE flow/picture_routed.py GDS LYP PNG

import sys

import klayout.lay as lay

gds_file, properties, png = sys.argv[1:]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1800, 1200)
print(f"picture_routed.py: {png}")
