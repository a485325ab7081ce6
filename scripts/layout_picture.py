# Draws a GDS into a small PNG with the platform's layer colours.
# usage: $PYTHON_EXE scripts/layout_picture.py GDS LAYER_PROPERTIES PNG
import sys

import pya

gds, properties, png = sys.argv[1:4]
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

# the routing layers met1 to met4 and the macros' outlines; the met5 straps
# and the cells' lower layers would hide the wiring
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (235, 4)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    iterator.next()

for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false"}.items():
    view.set_config(key, value)
view.zoom_fit()
view.save_image(png, 1200, 520)
