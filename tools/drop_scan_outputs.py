# =============================================================================
# drop_scan_outputs.py     Netlist copy without the scan output ports
# =============================================================================
# The equivalence check compares functional mode only, and the RTL's scan
# outputs are constants, so both sides lose them.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header_end = text.index(";")
header = text[:header_end]
if "scan_out" not in header:
    sys.exit("drop_scan_outputs: no scan_out port in " + source)

header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,", "", header)
body = re.sub(r"\boutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[header_end:])

open(target, "w").write(header + body)
