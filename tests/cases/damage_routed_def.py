#!/usr/bin/env python3
# ==============================================================================
# damage_routed_def.py     Bad report inputs from a routed DEF
# ==============================================================================
import re
import sys

rule, source, target = sys.argv[1:4]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def add_wire(net_pattern, wire):
    global text
    match = re.search(net_pattern, text, re.M)
    if not match:
        sys.exit(f"damage_routed_def: no net matches {net_pattern}")
    end = text.index(";", match.end())
    text = text[:end] + f"\n      NEW {wire} " + text[end:]


if rule == "trunk":
    # 20 um of M3 across the middle of the die, far from the port and its driver
    x = (die[0] + die[2]) // 2
    add_wire(r"^\s*-\s+\S+\s+\(\s*PIN\s+clk_core\s*\)[^;]*?\+\s+ROUTED",
             f"M3 ( {x} {die[3] // 3} ) ( * {die[3] // 3 + 20 * units} )")

elif rule == "register_leaf":
    # 20 um of M5 on the first clk_reg leaf net, across the middle of the die
    x = (die[0] + die[2]) // 2
    add_wire(r"^\s*-\s+clknet_leaf_\d+_clk_reg\s[^;]*?\+\s+ROUTED",
             f"M5 ( {x} {die[3] // 2} ) ( * {die[3] // 2 + 20 * units} )")

elif rule == "padding":
    # A buffer one site left of the first scan flip-flop, over its padding
    site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
    flop = re.search(r"^(\s*)-\s+\S+\s+(SDF\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;", text, re.M)
    if not flop:
        sys.exit("damage_routed_def: no placed scan flip-flop")
    indent, master, x, y, orientation = flop.groups()
    line = f"{indent}- damaged_neighbour BUFx2_ASAP7_75t_R + PLACED ( {int(x) - site} {y} ) {orientation} ;\n"
    start = text.rindex("\n", 0, flop.start()) + 1
    text = text[:start] + line + text[start:]
    text, count = re.subn(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)

elif rule == "reserved":
    # 10 um of M6 on the first M6 track, which is reserved
    track = re.search(r"TRACKS Y (-?\d+) DO \d+ STEP \d+ LAYER M6", text)
    if not track:
        sys.exit("damage_routed_def: no M6 tracks")
    y = int(track.group(1))
    x = (die[0] + die[2]) // 2
    add_wire(r"^\s*-\s+\S+\s+\(\s*PIN\s+clk_core\s*\)[^;]*?\+\s+ROUTED",
             f"M6 ( {x} {y} ) ( {x + 10 * units} * )")

elif rule == "near":
    # 10 um of 0.160 um M6 strap midway between two reserved tracks in the
    # middle of the die: on neither, but 0.032 um from both
    track = re.search(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6", text)
    if not track:
        sys.exit("damage_routed_def: no M6 tracks")
    start, count, step = (int(value) for value in track.groups())
    period = 4 * step
    y = start + (count // 8) * period + period // 2
    x = (die[0] + die[2]) // 2
    add_wire(r"^\s*-\s+VSS\s+\(\s*PIN\s+VSS\s*\)",
             f"M6 {160 * units // 1000} + SHAPE STRIPE ( {x} {y} ) ( {x + 10 * units} {y} )")

elif rule == "macro_clock":
    # The first SRAM's clock pin moves from its leaf net onto the clk_core
    # port net, so that this macro is clocked at the root
    macro = re.search(r"^\s*-\s+(\S+)\s+fakeram\S*\s+\+", text, re.M)
    if not macro:
        sys.exit("damage_routed_def: no SRAM macro")
    nets = text.index("\nNETS ")
    pin = re.compile(r"\s*\(\s*" + re.escape(macro.group(1)) + r"\s+clk\s*\)")
    match = pin.search(text, nets)
    if not match:
        sys.exit(f"damage_routed_def: no net on {macro.group(1)} clk")
    text = text[:match.start()] + text[match.end():]
    port = re.compile(r"^\s*-\s+\S+\s+\(\s*PIN\s+clk_core\s*\)", re.M).search(text, nets)
    if not port:
        sys.exit("damage_routed_def: no net on the clk_core port")
    text = text[:port.end()] + f" ( {macro.group(1)} clk )" + text[port.end():]

else:
    sys.exit(f"damage_routed_def: unknown rule {rule}")

open(target, "w").write(text)
