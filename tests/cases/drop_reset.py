#!/usr/bin/env python3
# ==============================================================================
# drop_reset.py     Bad RTL input: one register's reset assignment removed
# ==============================================================================
import re
import sys

source, register, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# The first constant assignment to the register is the one in its reset branch
pattern = re.compile(rf"^[ \t]*{re.escape(register)}\s*<=\s*(?:1'b0|'0|\d+'[bdh]0+);[ \t]*\n", re.M)
text, count = pattern.subn("", text, count=1)
if count != 1:
    sys.exit(f"drop_reset: no reset assignment of {register} in {source}")
open(target, "w").write(text)
