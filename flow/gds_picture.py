#------------------------------------------------------------------------------
# gds_picture.py
# Picture of a level's GDS
#------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds_picture.py -rd gds=FILE -rd lyp=FILE
#   -rd out=PNG -rd width=PIXELS [-rd style=routing]
import pya

# Routing style: the signal metals filled, the two thick top metals as
# outlines so that the wires below them stay visible, all else hidden
ROUTING = {
    (10, 0):  ("#3050ff", False),
    (30, 0):  ("#e02020", False),
    (50, 0):  ("#20a020", False),
    (67, 0):  ("#c0a000", False),
    (126, 0): ("#a06020", True),
    (134, 0): ("#ffb060", True),
}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Layer styles
if globals().get("style", "") == "routing":
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current().dup()
        key = (node.source_layer, node.source_datatype)
        node.visible = key in ROUTING
        if node.visible:
            color, outline = ROUTING[key]
            node.fill_color = int(color[1:], 16)
            node.frame_color = int(color[1:], 16)
            node.dither_pattern = 1 if outline else 0
        view.set_layer_properties(layer, node)
        layer.next()

box = view.active_cellview().cell.dbbox()
height = round(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, int(width), height)
