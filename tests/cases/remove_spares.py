#!/usr/bin/env python3
# ==============================================================================
# remove_spares.py     Bad spare input: one kind taken from a window
# ==============================================================================
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: remove_spares.py KIND X1,Y1,X2,Y2 SOURCE.def TARGET.def (window in um)")
kind, window, source, target = sys.argv[1:]
x1, y1, x2, y2 = (float(value) for value in window.split(","))

text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
head, rest = text.split("\nCOMPONENTS ", 1)
section, tail = rest.split("\nEND COMPONENTS", 1)
count, body = section.split(" ;", 1)

# Spares of the kind whose origin lies in the window, and their pins on nets
entries = body.split(";")
kept = []
removed = []
for entry in entries:
    match = re.search(r"-\s+(spare_\d+_" + kind + r"_\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if match and x1 <= int(match.group(2)) / units <= x2 and y1 <= int(match.group(3)) / units <= y2:
        removed.append(match.group(1))
    else:
        kept.append(entry)
if not removed:
    sys.exit(f"remove_spares: no spare {kind} in the window")

names = "|".join(re.escape(name) for name in removed)
tail = re.sub(r"\(\s*(?:" + names + r")\s+\S+\s*\)\s*", "", tail)
section = f"{int(count) - len(removed)} ;" + ";".join(kept)
open(target, "w").write(head + "\nCOMPONENTS " + section + "\nEND COMPONENTS" + tail)
print(f"remove_spares: {len(removed)} spare {kind} cells removed from ({x1}, {y1}) to ({x2}, {y2}) um")
