#!/usr/bin/env python3
# ==============================================================================
# def_pin_order.py     DEF copy with the supply pins last
# ==============================================================================
import sys

# A DEF written by the flow lists the supply pins first, but the flow
# creates them after the signal pins; read back as written, they would lead
# the abstract's pin list, so they go last here
source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
start = next(number for number, line in enumerate(lines) if line.startswith("PINS "))
end = next(number for number, line in enumerate(lines) if line.startswith("END PINS"))

statements, current = [], []
for line in lines[start + 1:end]:
    current.append(line)
    if line.rstrip().endswith(";"):
        statements.append(current)
        current = []
if current or len(statements) != int(lines[start].split()[1]):
    sys.exit(f"def pin order: {len(statements)} pin statements read, {lines[start].split()[1]} declared")

supply = [statement for statement in statements if "+ USE POWER" in statement[0] or "+ USE GROUND" in statement[0]]
signal = [statement for statement in statements if statement not in supply]
if not supply:
    sys.exit("def pin order: no supply pin")
ordered = [line for statement in signal + supply for line in statement]
with open(target, "w") as handle:
    handle.write("\n".join(lines[:start + 1] + ordered + lines[end:]))
print(f"def pin order: {len(signal)} signal pins, then {len(supply)} supply pins")
