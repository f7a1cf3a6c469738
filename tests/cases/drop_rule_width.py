#!/usr/bin/env python3
# ==============================================================================
# drop_rule_width.py     Abstract copy without the design-rule width on layers
# ==============================================================================
# Writes a copy of the block's LEF abstract in which the obstructions of the
# given layers lose their DESIGNRULEWIDTH, so that the router reads them at
# their drawn width, as in the abstract of release 1.0.
#
#   drop_rule_width.py IN.lef OUT.lef LAYER...
import re
import sys

source, target, layers = sys.argv[1], sys.argv[2], sys.argv[3:]
if not layers:
    sys.exit("drop_rule_width: no layer given")

text = open(source).read()
for layer in layers:
    text, count = re.subn(rf"^(\s*LAYER {re.escape(layer)}) DESIGNRULEWIDTH [\d.]+ ;", r"\1 ;", text, flags=re.M)
    if count == 0:
        sys.exit(f"drop_rule_width: no {layer} obstruction with a design-rule width in {source}")
    print(f"drop_rule_width: {layer}, {count} obstruction sections read at their drawn width")
with open(target, "w") as out:
    out.write(text)
