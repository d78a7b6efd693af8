import os
import sys

import klayout.db as db

# The DEF is read with every LEF named here, since a .lyt's LEF paths count from the DEF's folder and
# a layout streamed from elsewhere loses its vias with only a warning. The paths are made absolute for
# the same reason: a relative one is taken from the DEF's folder, and a block whose LEF is not found
# gets no size, which puts every mirrored copy of it out of place.
def_file, map_file, out_file = sys.argv[1:4]
lef_files = os.environ["TECH_LEF"].split() + os.environ["STDCELL_LEF"].split() + os.environ["MACRO_LEFS"].split()
lef_files = [os.path.abspath(path) for path in lef_files]
cell_gds_files = os.environ["CELL_GDS"].split()
block_gds_files = os.environ["BLOCK_GDS"].split()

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
missing = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

# CELL LAYOUTS
# Each standard cell and memory of the DEF is replaced by the layout of the same name from the kit's GDS.
kit_cells = {}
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
        kit_cells[cell.name] = cell

# HARDENED BLOCKS
# A block's GDS holds the kit's cells too. Those that the top already has are shared, so that each
# kit cell stays a single cell of its own name. Every other cell of the block (its vias and the
# memories' inner cells) is copied under a new name where the top has one of the same name.
def copy_layers(target, source_layout, source):
    for layer in source_layout.layer_indexes():
        shapes = source.shapes(layer)
        if shapes.is_empty():
            continue
        target.shapes(layout.layer(source_layout.get_info(layer))).insert(shapes)

def import_cell(source_layout, source, copies, target=None):
    if source.cell_index() in copies:
        return copies[source.cell_index()]
    if target is None:
        if source.name in kit_cells:
            copies[source.cell_index()] = kit_cells[source.name]
            return kit_cells[source.name]
        target = layout.create_cell(source.name)
    copy_layers(target, source_layout, source)
    for instance in source.each_inst():
        child = import_cell(source_layout, source_layout.cell(instance.cell_index), copies)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    copies[source.cell_index()] = target
    return target

for gds in block_gds_files:
    block = db.Layout()
    block.read(gds)
    if abs(block.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{gds}: database unit {block.dbu} differs from the DEF's {layout.dbu}")
    source = block.top_cell()
    if source.name not in missing:
        sys.exit(f"{gds}: the DEF has no instance of its top cell {source.name}")
    target = layout.cell(source.name)
    target.ghost_cell = False
    import_cell(block, source, {}, target)
    missing.discard(source.name)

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
print(f"wrote {out_file}: {len(cell_gds_files)} cell libraries and {len(block_gds_files)} blocks merged into {top.name}")
