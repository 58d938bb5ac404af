# ============================================================================
# routed_picture.py : PNG of the final GDS
# ============================================================================

import sys

import klayout.lay as lay

gds_path, layer_properties, picture_path = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 600, 940)
