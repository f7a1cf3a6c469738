#!/usr/bin/env python3
# ==============================================================================
# raise_slvt.py     Bad Vt-mix input: every logic cell made SLVT
# ==============================================================================
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
head, rest = text.split("\nCOMPONENTS ", 1)
section, tail = rest.split("\nEND COMPONENTS", 1)
section, count = re.subn(r"(-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(L|R)\b", r"\1SL", section)
if not count:
    sys.exit("raise_slvt: no LVT or RVT cell found")
open(target, "w").write(head + "\nCOMPONENTS " + section + "\nEND COMPONENTS" + tail)
