#!/usr/bin/env python3
# ==============================================================================
# pin_map.py     Edge-pin map of a DEF, by interface
# ==============================================================================
import argparse
import re
import sys
from collections import defaultdict

GROUPS = [
    ("Hit request (``hit_*``)", r"^hit_"),
    ("Micro-triangle output (``tri_*``)", r"^tri_"),
    ("L1 read request (``l1_req_*``)", r"^l1_req_"),
    ("L1 response (``l1_rsp_*``)", r"^l1_rsp_"),
    ("Register port (``reg_*``)", r"^reg_"),
    ("Clocks, resets, test controls", r"^(clk_|rst_|test_mode|scan_en)"),
    ("Scan inputs and outputs", r"^scan_(in|out)"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        print("pin map: FAIL, no PINS section")
        return 1

    rows = defaultdict(list)
    unmatched = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1).replace("\\", "")
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shape or not place:
            print(f"pin map: FAIL, {name} has no shape or place")
            return 1
        x = int(place.group(1)) + (int(shape.group(2)) + int(shape.group(4))) // 2
        y = int(place.group(2)) + (int(shape.group(3)) + int(shape.group(5))) // 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        group = next((title for title, pattern in GROUPS if re.match(pattern, name)), None)
        if group is None:
            unmatched.append(name)
            continue
        rows[(group, edge, shape.group(1))].append(along / units)

    if unmatched:
        print(f"pin map: FAIL, {len(unmatched)} pins in no group, first {unmatched[0]}")
        return 1

    order = [title for title, _ in GROUPS]
    print(f"Die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{sum(len(values) for values in rows.values())} signal pins")
    print()
    print("=================================== ====== ===== ===== ==========================")
    print("Group                               Edge   Layer Count Span along the edge (um)")
    print("=================================== ====== ===== ===== ==========================")
    for key in sorted(rows, key=lambda key: (order.index(key[0]), key[1])):
        group, edge, layer = key
        values = sorted(rows[key])
        axis = "y" if edge in ("west", "east") else "x"
        print(f"{group:<35s} {edge:<6s} {layer:<5s} {len(values):<5d} "
              f"{values[0]:.3f} to {values[-1]:.3f} ({axis})")
    print("=================================== ====== ===== ===== ==========================")
    return 0


if __name__ == "__main__":
    sys.exit(main())
