"""Writes a layout that breaks the antenna rule: an inverter whose input carries a 1 mm Metal1 wire."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="the kit's standard cell GDS")
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise SystemExit("no sg13g2_inv_1 in " + args.cells)

top = layout.create_cell("antenna_bad")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))

# Metal1 from the inverter's input pin (0.31 to 0.625 by 1.52 to 1.85 um) 1 mm to the west, about
# 1,350 times the gate area.
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-1000.0, 1.52, 0.625, 1.85))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(args.output, options)
