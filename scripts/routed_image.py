# Draws the routed GDS (GDS) into a PNG (IMAGE) with the kit's layer colours,
# showing the routing layers M2 to M7 alone.
import os
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS"], 0)
view.load_layer_props(os.environ["LYP"])
shown = {20, 30, 40, 50, 60, 70}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in shown
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1600, 820)
