# deliberate bad input: release 1.3's GDS with one inverter of the top cell moved by
# one placement site, which changes the base layers under it
# usage: $PYTHON_EXE tests/cases/mask_cell_moved.py GOOD_GDS BAD_GDS
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
inverters = sorted((instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_inv_")),
                   key=lambda instance: (instance.bbox().left, instance.bbox().bottom))
if not inverters:
    sys.exit(f"no inverter in {top.name}")
moved = inverters[0]
moved.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))
print(f"{moved.cell.name} moved by 0.48 um to {moved.dbbox()}")
layout.write(sys.argv[2])
