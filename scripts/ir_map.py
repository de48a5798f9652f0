#------------------------------------------------------------------------------
# ir_map.py
# Drop map picture from a scene file
#------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/ir_map.py -rd scene=JSON -rd out=PNG
# The scene, written by scripts/ir_table.py, holds boxes by fill colour,
# frames, texts and the picture's width; coordinates are in um.
import json

import pya

with open(scene) as handle:
    picture = json.load(handle)

view = pya.LayoutView()
index = view.create_layout(True)
cellview = view.cellview(index)
layout = cellview.layout()
layout.dbu = 0.001
cell = layout.create_cell("map")
cellview.cell = cell


def layer(number, fill, frame, width):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = frame
    properties.width = width
    if fill is None:
        properties.dither_pattern = 1
        properties.transparent = True
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    return layout.layer(number, 0)


# Fills
for number, (colour, boxes) in enumerate(sorted(picture["fills"].items()), 1):
    value = int(colour.lstrip("#"), 16)
    target = layer(number, value, value, 0)
    for x0, y0, x1, y1 in boxes:
        cell.shapes(target).insert(pya.DBox(x0, y0, x1, y1))

# Frames and texts
frames = layer(900, None, 0x000000, 2)
for x0, y0, x1, y1 in picture["frames"]:
    cell.shapes(frames).insert(pya.DBox(x0, y0, x1, y1))
texts = layer(901, None, 0x000000, 0)
for x, y, size, string in picture["texts"]:
    text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    text.size = size
    cell.shapes(texts).insert(text)

# Drawing settings; font 3 is the plain stroke font that scales with the text
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-point-mode", "false")
view.max_hier()

x0, y0, x1, y1 = picture["box"]
width = int(picture["width"])
height = round(width * (y1 - y0) / (x1 - x0))
view.save_image_with_options(out, width, height, 0, 1, 0, pya.DBox(x0, y0, x1, y1), False)
