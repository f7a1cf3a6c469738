#!/usr/bin/env python3
# ==============================================================================
# speed_up_arc.py     Bad timing model: one check arc made faster
# ==============================================================================
import re
import sys

source, pin, timing_type, picoseconds, target = sys.argv[1:6]
picoseconds = float(picoseconds)

lines = open(source).read().split("\n")
start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
if start is None:
    sys.exit(f"speed_up_arc: no pin {pin} in {source}")

# Within the pin's group, the timing groups of the type: every constraint
# value lowered, so that the model asks less than the netlist
depth = 0
kind = None
changed = 0
for index in range(start, len(lines)):
    line = lines[index]
    if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
        kind = None
    match = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
    if match:
        kind = match.group(1)
    if kind == timing_type and re.match(r'^\s*(values\(|")', line):
        lines[index] = re.sub(r'"([^"]*)"', lambda found: '"' + ",".join(
            f"{float(value) - picoseconds:g}" for value in found.group(1).split(",")) + '"', line)
        changed += 1
    depth += line.count("{") - line.count("}")
    if depth == 0:
        break

if not changed:
    sys.exit(f"speed_up_arc: no {timing_type} arc at {pin}")
open(target, "w").write("\n".join(lines))
print(f"speed_up_arc: {timing_type} of {pin} lowered by {picoseconds:g} ps in {changed} table rows")
