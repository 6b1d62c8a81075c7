import os

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
shown = {10, 30, 50, 67, 126}  # Metal2 to Metal5 and TopMetal1

view = pya.LayoutView()
view.load_layout(gds_file, 0)  # noqa: F821
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Routing layers only, because the cell layers turn the picture grey at this size
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out_file, int(width), int(height))  # noqa: F821
