# Metal5 rectangle added to a layout

import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"extra_metal5: {source} has no cell {top_name}")
metal = layout.layer(67, 0)
micron = int(round(1 / layout.dbu))

# Look for free Metal5 in the block
used = db.Region(top.begin_shapes_rec(metal))
free = (db.Region(top.bbox()) - used).sized(-2 * micron)
if free.is_empty():
    sys.exit(f"extra_metal5: no free Metal5 in {top_name}")

# Draw a 2 um square at least 1 um from any Metal5
corner = next(next(free.each()).each_point_hull())
square = db.Box(corner.x - micron, corner.y - micron, corner.x + micron, corner.y + micron)
top.shapes(metal).insert(square)

layout.write(target)
print(f"extra_metal5: wrote {target} with a 2 um Metal5 square at "
      f"({square.left * layout.dbu:.2f}, {square.bottom * layout.dbu:.2f}) in {top_name}")
