#!/usr/bin/env python3
# ==============================================================================
# damage_eco_def.py     ECO DEF copy with one fault the ECO checks must see
# ==============================================================================
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco2_wiring  # noqa: E402

MODES = ("frozen", "other", "move", "shift")
if len(sys.argv) != 5 or sys.argv[1] not in MODES:
    sys.exit(f"usage: damage_eco_def.py {'|'.join(MODES)} ECO.def CHANGED.txt OUT.def")
mode, source, changed_path, target = sys.argv[1:]

design = eco2_wiring.Def(source)
lines = design.lines
changed = {line.split()[1] for line in open(changed_path) if line.strip()}
routed_changed = [name for name, _, _ in design.net_spans
                  if eco2_wiring.plain(name) in changed and design.net(name).pieces]

# frozen: an M5 wire added to a changed net, off its pins
if mode == "frozen":
    name = routed_changed[0]
    _, first, last = design.net_spans[design.net_index[name]]
    x, y = design.net(name).pieces[0].points[0]
    lines[last] = re.sub(r"\s*;\s*$", "", lines[last])
    lines.insert(last + 1, f"      NEW M5 ( {x} {y} ) ( * {y + 480} ) ;")
    print(f"damage_eco_def: {eco2_wiring.plain(name)} gains M5 ( {x} {y} ) ( * {y + 480} )")

# other: a net outside the change list loses its last routing piece
elif mode == "other":
    name = next(name for name, _, _ in design.net_spans
                if eco2_wiring.plain(name) not in changed and len(design.net(name).pieces) > 1)
    _, first, last = design.net_spans[design.net_index[name]]
    dropped = lines[last]
    lines[last - 1] = lines[last - 1].rstrip() + " ;"
    del lines[last]
    print(f"damage_eco_def: {eco2_wiring.plain(name)} loses{dropped.strip().rstrip(';')}")

# move: the first placed cell moves by one site
elif mode == "move":
    start, end = design.sections["COMPONENTS"]
    for number in range(start + 1, end):
        match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", lines[number])
        if match:
            x = int(match.group(1)) + 54
            lines[number] = lines[number][:match.start(1)] + str(x) + lines[number][match.end(1):]
            print(f"damage_eco_def: {lines[number].split()[1]} moved by 54 database units")
            break

# shift: an M2 wire of a changed net moves half a track off its track
else:
    for name in routed_changed:
        _, first, last = design.net_spans[design.net_index[name]]
        for number in range(first, last + 1):
            match = re.search(r"(\+ ROUTED|NEW) M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", lines[number])
            if match and match.group(2) != match.group(4):
                y = int(match.group(3)) + 18
                lines[number] = lines[number][:match.start(3)] + str(y) + lines[number][match.end(3):]
                print(f"damage_eco_def: {eco2_wiring.plain(name)} M2 wire at y {match.group(3)} moved to {y}")
                break
        else:
            continue
        break
    else:
        sys.exit("damage_eco_def: no horizontal M2 wire on a changed net")

with open(target, "w") as handle:
    handle.write("\n".join(lines))
