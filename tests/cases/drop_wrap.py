#!/usr/bin/env python3
# ==============================================================================
# drop_wrap.py     Bad RTL input: epoch wraps reach neither cache nor lanes
# ==============================================================================
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The block fetch drives wrap_valid; the cache and lane instances after it
# have their inputs tied low
start = text.find("u_ancestor_cache (")
pattern = re.compile(r"^([ \t]*\.wrap_valid\s*\()wrap_valid(\),?)", re.M)
tail, count = pattern.subn(r"\g<1>1'b0\g<2>", text[start:])
text = text[:start] + tail
if start < 0 or count < 2:
    sys.exit(f"drop_wrap: {count} wrap_valid connections in {source}, expected the cache's and the lanes'")
open(target, "w").write(text)
