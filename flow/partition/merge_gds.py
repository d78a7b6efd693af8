import os
import sys

import klayout.db as db

# The DEF is read with every LEF named here, since a .lyt's LEF paths count from the DEF's folder and
# a layout streamed from elsewhere loses its vias with only a warning.
def_file, map_file, out_file = sys.argv[1:4]
lef_files = os.environ["TECH_LEF"].split() + os.environ["STDCELL_LEF"].split() + os.environ["MACRO_LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_pins = True
lefdef.produce_labels = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell of the DEF is replaced by the layout of the same name from the kit's GDS.
missing = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
for gds in cell_gds_files:
    library = db.Layout()
    library.read(gds)
    for cell in list(layout.each_cell()):
        if cell.name not in missing:
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.ghost_cell = False
        cell.copy_tree(source)
        missing.discard(cell.name)
if missing:
    sys.exit("no layout for cells: " + " ".join(sorted(missing)))

# PIN SHAPES
# LVS takes a port from its label and the metal under it on the drawing datatype, so every pin shape
# on datatype 2 is also drawn on datatype 0.
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    top.shapes(drawing).insert(top.shapes(layer))

layout.write(out_file)
print(f"wrote {out_file}: {len(cell_gds_files)} cell libraries merged into {top.name}")
