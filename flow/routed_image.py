# Routed layout picture: the final GDS drawn with the kit's layer colours,
# routing layers M2 to M7 and the die outline.
# Run as: klayout -zz -rd gds=... -rd lyp=... -rd image=... -r routed_image.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(lyp)

shown = {f"{number}/0" for number in (20, 30, 40, 50, 60, 70)} | {"235/0"}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    source = f"{props.source_layer}/{props.source_datatype}"
    props.visible = source in shown
    view.set_layer_properties(node, props)
    node.next()

view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = 1600
view.save_image(image, width, int(width * box.height() / box.width()) + 40)
