# Writes a GDS that breaks TM2.bR: two TopMetal2 lines 6 um wide and 80 um long, 3 um apart
# (klayout -b -r bad_tm2.py -rd out=FILE). Generator of the check's failing input.
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_bad")
tm2 = layout.layer(134, 0)
top.shapes(tm2).insert(db.Box(0, 0, 6000, 80000))
top.shapes(tm2).insert(db.Box(9000, 0, 15000, 80000))
layout.write(out)
