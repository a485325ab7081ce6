# Draws a GDS into a small PNG with the platform's layer colours.
# usage: $PYTHON_EXE scripts/layout_picture.py GDS LAYER_PROPERTIES PNG
import sys

import pya

gds, properties, png = sys.argv[1:4]
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false"}.items():
    view.set_config(key, value)
view.zoom_fit()
view.save_image(png, 1200, 520)
