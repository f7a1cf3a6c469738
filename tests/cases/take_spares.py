#!/usr/bin/env python3
# ==============================================================================
# take_spares.py     Bad netlist input: one spare kind gone near a point
# ==============================================================================
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: take_spares.py KIND X1,Y1,X2,Y2 SOURCE.v SOURCE.def TARGET.v (window in um)")
kind, window, source, layout, target = sys.argv[1:]
x1, y1, x2, y2 = (float(value) for value in window.split(","))

# Spares of the kind whose origin lies in the window
text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
taken = set()
for match in re.finditer(r"-\s+(spare_\d+_" + kind + r"_\d+)\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
    if x1 <= int(match.group(2)) / units <= x2 and y1 <= int(match.group(3)) / units <= y2:
        taken.add(match.group(1))
if not taken:
    sys.exit(f"take_spares: no spare {kind} in the window")

# Their instances leave the netlist, as if the base had none there
netlist = open(source).read()
statement = re.compile(r"^[ \t]*\w+[ \t]+(spare_\d+_" + kind + r"_\d+)[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
removed = []


def drop(match):
    if match.group(1) in taken:
        removed.append(match.group(1))
        return ""
    return match.group(0)


netlist = statement.sub(drop, netlist)
if len(removed) != len(taken):
    sys.exit(f"take_spares: {len(taken)} spares in the window, {len(removed)} found in {source}")
open(target, "w").write(netlist)
print(f"take_spares: {len(removed)} spare {kind} cells gone from ({x1}, {y1}) to ({x2}, {y2}) um")
