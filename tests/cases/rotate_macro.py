#!/usr/bin/env python3
# ==============================================================================
# rotate_macro.py     Bad floorplan input: one SRAM rotated 180 degrees
# ==============================================================================
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(-\s+\S+\s+fakeram\S*\s+\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FN)\b")
text, count = pattern.subn(r"\1S", text, count=1)
if count != 1:
    sys.exit("rotate_macro: no placed SRAM found")
open(target, "w").write(text)
