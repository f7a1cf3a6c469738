#!/usr/bin/env python3
# ==============================================================================
# move_lef_pin.py     An abstract with one pin shape moved by 1 nm
# ==============================================================================
import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()
match = re.search(rf"^  PIN {re.escape(pin)}\n.*?RECT\s+(\S+)\s+(\S+)", text, re.S | re.M)
if not match:
    sys.exit(f"move_lef_pin: no shape of {pin}")
moved = f"{float(match.group(2)) + 0.001:.3f}"
text = text[:match.start(2)] + moved + text[match.end(2):]
open(target, "w").write(text)
print(f"move_lef_pin: {pin} first shape moved from y {match.group(2)} to {moved}")
