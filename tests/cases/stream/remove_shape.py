#!/usr/bin/env python3
# A copy of a partition's stream with the first Metal2 shape of its top cell
# taken out, for the stream comparison to fail on.

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.top_cells()[0]
layer = layout.find_layer(10, 0)
if layer is None or cell.shapes(layer).is_empty():
    sys.exit(f"remove_shape: {cell.name} has no Metal2 shape in {source}")
shape = next(iter(cell.shapes(layer).each()))
print(f"removed {shape} from {cell.name} on 10/0")
cell.shapes(layer).erase(shape)
layout.write(target)
