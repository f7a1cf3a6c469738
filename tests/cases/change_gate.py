#!/usr/bin/env python3
# ==============================================================================
# change_gate.py     Bad netlist input: one AND gate made an OR
# ==============================================================================
import re
import sys

source, register, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

instance = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

# Nets that feed the D pin of a flip-flop of the register named
register_of = {}
for match in instance.finditer(text):
    cell, name, pins = match.groups()
    if cell.startswith(("SDF", "DFF")) and name.lstrip("\\").startswith(register + "["):
        for pin_name, net in pin.findall(pins):
            if pin_name == "D":
                register_of[net.strip()] = name.strip()

# The first two-input AND that drives one of them becomes an OR of the same
# size and threshold, so that the register's next state changes
for match in instance.finditer(text):
    cell, name, pins = match.groups()
    if not re.fullmatch(r"AND2x2_ASAP7_75t_\w+", cell):
        continue
    output = dict((pin_name, net.strip()) for pin_name, net in pin.findall(pins)).get("Y")
    if output in register_of:
        start = match.start(1)
        text = text[:start] + cell.replace("AND2", "OR2", 1) + text[start + len(cell):]
        print("change_gate: %s (%s) made %s, feeding %s" %
              (name.strip(), cell, cell.replace("AND2", "OR2", 1), register_of[output]))
        break
else:
    sys.exit("change_gate: no AND2x2 drives a flip-flop of %s in %s" % (register, source))

open(target, "w").write(text)
