#------------------------------------------------------------------------------
# gds_picture.py
# Picture of a level's GDS
#------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds_picture.py -rd gds=FILE -rd lyp=FILE
#   -rd out=PNG -rd width=PIXELS
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

box = view.active_cellview().cell.dbbox()
height = round(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, int(width), height)
