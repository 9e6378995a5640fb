# Routed layout picture: the final GDS with routing layers M2 to M7, each in
# a colour of its own, and the die outline.
# Run as: klayout -zz -rd gds=... -rd lyp=... -rd image=... -r routed_image.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(lyp)

# The kit's colours are pale at this scale, so each routing layer gets a
# solid colour of its own: M2 blue, M3 red, M4 green, M5 orange, M6 purple,
# M7 teal, and the outline black.
colours = {"20/0": 0x3050d0, "30/0": 0xd03030, "40/0": 0x30a040,
           "50/0": 0xe08020, "60/0": 0x8040c0, "70/0": 0x20a0a0,
           "235/0": 0x000000}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    source = f"{props.source_layer}/{props.source_datatype}"
    props.visible = source in colours
    if source in colours:
        props.fill_color = colours[source]
        props.frame_color = colours[source]
        props.dither_pattern = 0 if source != "235/0" else 1
    view.set_layer_properties(node, props)
    node.next()

view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = 1600
view.save_image(image, width, int(width * box.height() / box.width()) + 40)
