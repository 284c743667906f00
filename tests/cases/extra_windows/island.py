#!/usr/bin/env python3
# A copy of the top's stream with a Metal2 island of 0.2 x 0.2 um near a
# given point, which breaks M2.d (Metal2 area at least 0.144 um2), a rule of
# the kit's extra deck that the main deck does not run.

import sys

import klayout.db as db

source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.cell("egr_top")
if top is None:
    sys.exit(f"island: {source} has no cell egr_top")
metal2 = layout.find_layer(10, 0)
side = round(0.2 / layout.dbu)
clearance = round(1.0 / layout.dbu)
step = round(0.1 / layout.dbu)

# nearest free place, searched outward on a 0.1 um grid
centre = db.DPoint(x, y).to_itype(layout.dbu)
for distance in range(0, 200):
    places = [(dx, dy) for dx in range(-distance, distance + 1) for dy in range(-distance, distance + 1)
              if max(abs(dx), abs(dy)) == distance]
    for dx, dy in places:
        left, bottom = centre.x + dx * step, centre.y + dy * step
        island = db.Box(left, bottom, left + side, bottom + side)
        near = db.Region(top.begin_shapes_rec_touching(metal2, island.enlarged(clearance, clearance)))
        if near.is_empty():
            top.shapes(metal2).insert(island)
            layout.write(target)
            print(f"island: Metal2 {island.to_dtype(layout.dbu)} um in egr_top")
            sys.exit(0)
sys.exit(f"island: no free place for Metal2 within 20 um of {x}, {y}")
