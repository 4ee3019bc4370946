import os

import pya

# LAYOUT
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()

# LAYERS
# GDS numbers of the routing metals, pads and seal ring in the kit's layer map.
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (39, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_SIZE", "1600")), int(os.environ.get("PICTURE_SIZE", "1600")))
