#!/usr/bin/env python3
# ==============================================================================
# add_gds_shape.py     GDS copy with one rectangle added to the top cell
# ==============================================================================
import sys

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: add_gds_shape.py IN.gds LAYER/DATATYPE X1,Y1,X2,Y2 OUT.gds (um)")
source, layer_text, box_text, target = sys.argv[1:]

layout = db.Layout()
layout.read(source)
layer, datatype = (int(value) for value in layer_text.split("/"))
x1, y1, x2, y2 = (float(value) for value in box_text.split(","))
top = layout.top_cell()
top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
layout.write(target)
print(f"add_gds_shape: {layer}/{datatype} ({x1} {y1}) ({x2} {y2}) added to {top.name} in {target}")
