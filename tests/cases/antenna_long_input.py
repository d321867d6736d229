"""Writes the failing case of make antenna-strict: one sg13g2_inv_1 of the kit's cell
layout whose input pin A carries 240 um2 of Metal1 and nothing else, a gate ratio near
1,000 against the kit's rule of 200.

usage: python3 antenna_long_input.py CELL_GDS OUT_GDS
"""
import sys

import klayout.db as db

cells, out = sys.argv[1:3]
library = db.Layout()
library.read(cells)
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_case")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
metal1 = layout.layer(8, 0)
# a plate west of the cell, joined to pin A (0.31..0.625 x 1.52..1.85) by a strip
top.shapes(metal1).insert(db.DBox(-62.0, 0.0, -2.0, 4.0))
top.shapes(metal1).insert(db.DBox(-2.0, 1.6, 0.5, 1.8))
layout.write(out)
