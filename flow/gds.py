#------------------------------------------------------------------------------
# gds.py
# GDS of a level from its DEF and the cells' layouts
#------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd design=NAME -rd source=DEF -rd out=GDS
#   -rd lefs="LEF ..." -rd layouts="GDS ..." -rd tech=LYT
import os
import pya

technology = pya.Technology()
technology.load(tech)

# The DEF gives the wires, vias, pins and placements. Every macro and cell
# comes in empty, and its layout is read from the cells' own GDS below. The
# reader looks for the LEFs and the technology's layer map beside the DEF,
# so both are given as absolute paths; a block whose LEF is missing would be
# placed without its size, and a mirrored copy would land in the wrong place.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
lefdef.macro_resolution_mode = 2
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_obstructions = False

layout = pya.Layout()
layout.read(source, options)

# Cell layouts, each replacing the empty cell of its name. A later file that
# holds a cell again (a partition's copy of a kit cell) overwrites it with the
# same shapes.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts.split():
    layout.read(path, merge)

# Cells that still have no layout
top = layout.cell(design)
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
allowed = [name for name in empty if name.startswith("RM_IHPSG13_") and "BITKIT" in name]
missing = [name for name in empty if name not in allowed]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing[:10]))

# Pin shapes stand on the pin datatype alone. They are copied to the drawn
# metal too, so that a wire of the level above that ends on a pin meets
# metal, and the extraction sees the port's label on it.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 2 and info.layer in (8, 10, 30, 50, 67, 126, 134):
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
# No timestamps, so that a rebuild gives the same file and checksum
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print(f"gds: {out}, {len(list(result.each_cell()))} cells")
