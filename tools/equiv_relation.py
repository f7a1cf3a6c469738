# =============================================================================
# equiv_relation.py     Registers of the ladder named in the reference
# =============================================================================
# A figure for the log only: the proof itself decides.

import re
import sys

reference, ladder = sys.argv[1], sys.argv[2]

# Register bits of the reference, by the name of their Q net
cell = re.compile(r"\\\$(?:a?dffe?|sdffe?|dffsr|aldff)\s+#\((.*?)\)\s+\S+\s+\((.*?)\);", re.S)
named = set()
unnamed = 0
for parameters, pins in cell.findall(open(reference).read()):
    width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
    output = re.search(r"\.Q\(\s*\\(\S+)\s*\)", pins)
    if not output:
        unnamed += width
        continue
    name = output.group(1)
    if width == 1:
        named.add(name)
    else:
        named.update(name + "[%d]" % bit for bit in range(width))

# Register bits of the ladder, kept or removed
sources = {}
for line in open(ladder):
    fields = line.rstrip("\n").split("\t")
    if line.startswith(("#", "stage\t", "array\t")) or len(fields) < 2:
        continue
    sources[fields[0]] = fields[1]

kept = [name for name, fate in sources.items() if fate == "kept"]
related = sum(1 for name in kept if name in named)
print("register relation: %d of %d kept ladder bits named in the reference; "
      "%d reference bits not in the ladder; %d reference bits without a name"
      % (related, len(kept), len(named - sources.keys()), unnamed))
