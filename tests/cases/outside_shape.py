#!/usr/bin/env python3
# ==============================================================================
# outside_shape.py     GDS copy with one M4 shape past the east edge
# ==============================================================================
import re
import sys

import klayout.db as db

source, def_path, target = sys.argv[1:4]

units = None
die = None
for line in open(def_path):
    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
    if match:
        units = int(match.group(1))
    match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if match:
        die = [int(value) for value in match.groups()]
        break
if not units or not die:
    sys.exit(f"outside_shape: no UNITS or DIEAREA in {def_path}")
left, bottom, right, top = (value / units for value in die)

layout = db.Layout()
layout.read(source)
cell = layout.top_cell()

# An M4 wire (40/0) from 0.1 um inside the east edge to 0.05 um past it, at
# mid-height
middle = (bottom + top) / 2
shape = db.DBox(right - 0.1, middle - 0.012, right + 0.05, middle + 0.012)
cell.shapes(layout.layer(40, 0)).insert(shape)
layout.write(target)
print(f"outside_shape: {shape} on 40/0 in {cell.name}")
