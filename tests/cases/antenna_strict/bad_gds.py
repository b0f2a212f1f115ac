"""Writes a layout that the strict antenna check must fail: one sg13g2_inv_1 of the kit, read
from the kit's GDS at run time, whose input A carries about 110 um2 of Metal1 with no diode, a
ratio of about 440 against the gate's 0.2418 um2 (limit 200). With a plate side of 7 um the
ratio is about 231, just over the 220 at which the check stops letting a gate stand. The top cell
is chert_ct, as the check reads it. Usage: bad_gds.py OUT.gds [PLATE_SIDE_UM, default 10]"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
side = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("chert_ct")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
metal1 = layout.layer(8, 0)
# a strip from pin A (0.31 1.52 0.625 1.85 in the cell's LEF) to a plate left of the cell
top.shapes(metal1).insert(db.DBox(-20.0, 1.52, 0.625, 1.85))
top.shapes(metal1).insert(db.DBox(-20.0 - side, -side / 2, -20.0, side / 2))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"bad_gds: {out}, top cell chert_ct, inverter with {side * side + 20.625 * 0.33:.1f} um2 of Metal1 on A")
