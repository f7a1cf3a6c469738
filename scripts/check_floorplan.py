#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py     Placed design against floorplan and scan targets
# ==============================================================================
import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Snapping the core to whole sites and rows moves utilization by under 0.3
# points at this size; half a point leaves room for that and nothing more.
UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE      = 0.01
LEGAL_ORIENTATIONS    = {"N": "R0", "FN": "MY"}
EDGES = {
    "hit_":   "west",
    "tri_":   "east",
    "l1_":    "north",
    "reg_":   "south",
    "clk_":   "south",
    "rst_":   "south",
    "scan_":  "south",
    "test_":  "south",
}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "signal_pins": set(), "pins": set(), "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"].add(pin)
                masters[name]["signal_pins"].add(pin)
            elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                masters[name]["signal_pins"].discard(pin)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "tracks": defaultdict(list), "nets": {}}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["site_width"] = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
    # The core is the rows' bounding box
    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+) (\d+)", text, re.M)]
    heights = sorted({row[1] for row in rows})
    design["core"] = (min(row[0] for row in rows), heights[0],
                      max(row[0] + row[2] * row[3] for row in rows), heights[-1] + min(b - a for a, b in zip(heights, heights[1:])))
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        design["tracks"][layer].append((axis, int(start), int(count), int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][name] = (master, int(x), int(y), orientation)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"LAYER (\w+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name.group(1)] = (layer.group(1) if layer else None,
                                        tuple(int(value) for value in place.groups()) if place else None)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for layer, x1, y1, x2, y2 in re.findall(
                r"-\s+LAYER\s+(\w+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
            design["blockages"].append((layer, int(x1), int(y1), int(x2), int(y2)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    return design


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, label, detail):
        print(f"{'PASS' if condition else 'FAIL'}  {label:<28} {detail}")
        if not condition:
            self.failed += 1


def macro_size(masters, master, orientation):
    width, height = masters[master]["size"]
    return (width, height) if orientation in ("N", "S", "FN", "FS") else (height, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, before scan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    arguments = parser.parse_args()

    settings  = read_settings(arguments.settings)
    platform  = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs      = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    masters   = read_lefs(lefs)
    floorplan = read_def(arguments.floorplan)
    placed    = read_def(arguments.placed)
    checks    = Checks()
    dbu       = placed["units"]

    x1, y1, x2, y2 = placed["die"]
    width  = (x2 - x1) / dbu
    height = (y2 - y1) / dbu

    # Outline
    target_aspect = float(settings["aspect_ratio"])
    aspect = height / width
    checks.expect(abs(aspect - 1.5) <= ASPECT_TOLERANCE and target_aspect == 1.5, "aspect ratio",
                  f"{aspect:.4f} (target 1.5, settings {target_aspect})")

    # Utilization of the synthesized netlist, before scan and taps
    cell_area = macro_area = 0.0
    for master, *_ in floorplan["components"].values():
        size = masters[master]["size"]
        area = size[0] * size[1]
        if masters[master]["class"] == "BLOCK":
            macro_area += area
        elif not master.startswith("TAPCELL"):
            cell_area += area
    core = (floorplan["core"][2] - floorplan["core"][0]) * (floorplan["core"][3] - floorplan["core"][1]) / dbu ** 2
    utilization = 100.0 * (cell_area + macro_area) / core
    target = round(100.0 * float(settings["utilization"]), 6)
    checks.expect(abs(utilization - 56.0) <= UTILIZATION_TOLERANCE and target == 56.0, "utilization",
                  f"{utilization:.2f}% (cells {cell_area:.1f} + macros {macro_area:.1f} over {core:.1f} um2, target 56%)")

    # Macros
    macros = {name: value for name, value in placed["components"].items() if masters[value[0]]["class"] == "BLOCK"}
    checks.expect(len(macros) == 10, "macro count", f"{len(macros)}")
    boxes = {}
    for name, (master, x, y, orientation) in sorted(macros.items()):
        if x is None:
            checks.expect(False, "macro placed", name)
            continue
        macro_width, macro_height = macro_size(masters, master, orientation)
        box = (x / dbu, y / dbu, x / dbu + macro_width, y / dbu + macro_height)
        boxes[name] = box
        checks.expect(orientation in LEGAL_ORIENTATIONS, "macro orientation", f"{name} {orientation}")
        inside = box[0] >= x1 / dbu and box[1] >= y1 / dbu and box[2] <= x2 / dbu + 1e-6 and box[3] <= y2 / dbu + 1e-6
        checks.expect(inside, "macro inside die", f"{name} ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})")

    # Facing pairs: each MY macro has an R0 twin east of it at the same height
    for name, (master, x, y, orientation) in sorted(macros.items()):
        if orientation != "FN":
            continue
        twins = [other for other, value in macros.items()
                 if value[0] == master and value[3] == "N" and value[2] == y and value[1] > x]
        checks.expect(bool(twins), "macro facing pair", name)

    # Keep-out around macros
    halo = float(settings["macro_halo"])
    intruders = 0
    for name, (master, x, y, orientation) in placed["components"].items():
        if name in macros or x is None or masters[master]["class"] == "BLOCK":
            continue
        cell_width, cell_height = masters[master]["size"]
        cx1, cy1, cx2, cy2 = x / dbu, y / dbu, x / dbu + cell_width, y / dbu + cell_height
        for bx1, by1, bx2, by2 in boxes.values():
            if cx1 < bx2 + halo - 1e-6 and cx2 > bx1 - halo + 1e-6 and cy1 < by2 + halo - 1e-6 and cy2 > by1 - halo + 1e-6:
                intruders += 1
                break
    checks.expect(intruders == 0, "macro keep-out", f"{intruders} cells within {halo} um of a macro")

    # Padding: a free site each side of scan flip-flops, clock gates and cells
    # with five or more signal pins
    site = placed["site_width"] / dbu
    padded_signal_pins = int(settings["padding_signal_pins"])
    rows = defaultdict(list)
    for name, (master, x, y, orientation) in placed["components"].items():
        if x is None or masters[master]["class"] == "BLOCK":
            continue
        rows[y].append((x, x + round(masters[master]["size"][0] * dbu), name, master))
    listed = unpadded = 0
    for cells in rows.values():
        cells.sort()
        for index, (left, right, name, master) in enumerate(cells):
            pins = masters[master]["signal_pins"]
            if not ({"SI", "SE"} <= pins or "GCLK" in pins or len(pins) >= padded_signal_pins):
                continue
            listed += 1
            gap = round(site * dbu * int(settings["padding_sites"]))
            before = index == 0 or cells[index - 1][1] <= left - gap
            after = index == len(cells) - 1 or cells[index + 1][0] >= right + gap
            if not (before and after):
                unpadded += 1
    checks.expect(listed > 0 and unpadded == 0, "padding", f"{unpadded} of {listed} listed cells without a free site each side")

    # Pins by edge
    north_bottom = min((box[1] for box in boxes.values() if box[1] > height / 2), default=height)
    south_top = max((box[3] for box in boxes.values() if box[1] < height / 2), default=0)
    reserved_every = int(settings["reserved_every"])
    wrong = []
    for name, (layer, place) in placed["pins"].items():
        edge = next((side for prefix, side in EDGES.items() if name.startswith(prefix)), None)
        if edge is None or place is None:
            if name not in ("VDD", "VSS") and not name.startswith(("VDD", "VSS")):
                wrong.append(f"{name} unplaced or unknown")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        side = {"west": x <= 0.5, "east": x >= width - 0.5, "south": y <= 0.5, "north": y >= height - 0.5}
        if not side[edge]:
            wrong.append(f"{name} not on {edge}")
        if edge == "west" and not (layer in ("M4", "M6") and south_top < y < north_bottom):
            wrong.append(f"{name} on {layer} at {y:.3f}")
        if layer == "M6":
            start, step = next((t[1], t[3]) for t in placed["tracks"]["M6"] if t[0] == "Y")
            index = (place[1] - start) / step
            if index == int(index) and int(index) % reserved_every == 0:
                wrong.append(f"{name} on reserved M6 track {int(index)}")
    checks.expect(not wrong, "pin edges", "; ".join(wrong[:5]) if wrong else f"{len(placed['pins'])} pins")

    # Routing layers
    signal = settings["signal_layers"]
    clock = settings["clock_layers"]
    def within(layers):
        low, high = (int(layer[1:]) for layer in layers.split("-"))
        return 1 <= low and high <= 7
    checks.expect(within(signal) and within(clock), "routing layers", f"signal {signal}, clock {clock} (M1 to M7)")

    # Reserved-track blockages
    for layer in settings["reserved_layers"].split():
        axis = "Y" if layer == "M6" else "X"
        start, count, step = next((t[1], t[2], t[3]) for t in placed["tracks"][layer] if t[0] == axis)
        wanted = {start + index * step for index in range(0, count, reserved_every)}
        covered = set()
        for blockage_layer, bx1, by1, bx2, by2 in placed["blockages"]:
            if blockage_layer != layer:
                continue
            if axis == "Y" and bx1 <= x1 and bx2 >= x2:
                covered |= {track for track in wanted if by1 <= track <= by2}
            if axis == "X" and by1 <= y1 and by2 >= y2:
                covered |= {track for track in wanted if bx1 <= track <= bx2}
        checks.expect(covered == wanted, "reserved tracks", f"{layer}: {len(covered)} of {len(wanted)} blocked")

    # Scan chains, walked from each scan input through SI and QN, and through
    # the buffers and inverters that repair puts on a flip-flop's output
    pin_net = defaultdict(dict)
    for net, terminals in placed["nets"].items():
        for component, pin in terminals:
            pin_net[component][pin] = net
    loads = defaultdict(list)
    for net, terminals in placed["nets"].items():
        for component, pin in terminals:
            loads[net].append((component, pin))

    def next_flop(net, depth=0):
        for component, pin in loads.get(net, []):
            if pin == "SI":
                return component
        for component, pin in loads.get(net, []):
            master = placed["components"].get(component, ("",))[0]
            if depth < 8 and master.startswith(("BUF", "HB", "INV")) and pin == "A":
                found = next_flop(pin_net[component].get("Y"), depth + 1)
                if found:
                    return found
        return None

    lengths = {}
    for port, net in pin_net["PIN"].items():
        if not port.startswith("scan_in"):
            continue
        length = 0
        seen = set()
        flop = next_flop(net)
        while flop and flop not in seen:
            seen.add(flop)
            length += 1
            flop = next_flop(pin_net[flop].get("QN"))
        lengths[port] = length
    core_chains = int(settings["core_chains"])
    reg_chains = int(settings["reg_chains"])
    stitched = {port: length for port, length in lengths.items() if length > 0}
    checks.expect(len(stitched) == core_chains + reg_chains, "scan chain count",
                  f"{len(stitched)} (target {core_chains} + {reg_chains})")
    core = [length for port, length in stitched.items() if int(re.search(r"(\d+)", port.split("[")[1]).group(1)) < core_chains]
    if core:
        checks.expect(max(core) - min(core) <= 1, "scan chain balance", f"clk_core chains {min(core)} to {max(core)} flip-flops")

    print(f"{'FAILED' if checks.failed else 'PASSED'}: {checks.failed} check(s) failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
