# TopMetal2 lines closer than TM2.bR allows

import sys

import klayout.db as db

target = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_lines")
metal = layout.layer(134, 0)

# Draw two lines 6 um wide and 60 um long, 3 um apart
top.shapes(metal).insert(db.DBox(0.0, 0.0, 60.0, 6.0))
top.shapes(metal).insert(db.DBox(0.0, 9.0, 60.0, 15.0))

layout.write(target)
print(f"tm2_lines: wrote {target} with two 6 um lines 3 um apart over 60 um")
