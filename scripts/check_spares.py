#!/usr/bin/env python3
# ==============================================================================
# check_spares.py     Spare census and distance to each kind
# ==============================================================================
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import numpy

from layout_files import kit_lefs, read_masters

# The specification's spare group and distance bound (section on spare
# cells), typed in here so that a wrong flow setting shows as a failure
GROUP = {"flop": 1, "inverter": 2, "buffer": 1, "nand": 2, "nor": 2, "aoi": 1, "oai": 1,
         "tiehigh": 1, "tielow": 1}
CELLS = {"flop": r"SDFHx\d", "inverter": r"INVx\d", "buffer": r"BUFx\d", "nand": r"NAND2x\d",
         "nor": r"NOR2x\d", "aoi": r"AOI22x\d", "oai": r"OAI22x\d", "tiehigh": r"TIEHIx\d",
         "tielow": r"TIELOx\d"}
HIGH_KINDS = ("nand", "aoi")
BOUND_UM = 18.0

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)_(\d+)$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def read_design(path):
    """Placed components with their origins, and the pins of every spare net"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        match = COMPONENT.search(entry)
        if match:
            name, master, x, y = match.groups()
            components[name] = (master, int(x) / units, int(y) / units)

    # Each spare pin's net, from the nets that reach a spare cell
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section")
    for entry in section.group(1).split(";\n"):
        if "spare_" not in entry:
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if component.startswith("spare_"):
                pins[(component, pin)] = name
    return components, pins


def check_groups(spares, masters, pins, used=frozenset()):
    """Faults of the census: missing kinds, wrong cells, inputs off their ties"""
    faults = []
    groups = defaultdict(Counter)
    for name, (kind, group, master) in spares.items():
        groups[group][kind] += 1
        if kind not in GROUP:
            faults.append(f"{name}: no such spare kind")
            continue
        if not re.match(CELLS[kind] + r"_ASAP7_75t_", master):
            faults.append(f"{name}: cell {master}, expected {CELLS[kind]}")

        # A spare that an ECO took is connected as its change list says, and
        # must have left its ties
        if name in used:
            if all(pins.get((name, pin)) in (None, f"spare_{group:03d}_low", f"spare_{group:03d}_high")
                   for pin in masters[master]["pins"] if pin not in ("VDD", "VSS")):
                faults.append(f"{name}: listed as used, but every pin is on its ties or open")
            continue

        # Inputs on the group's own tie, outputs open
        prefix = f"spare_{group:03d}"
        for pin in masters[master]["pins"]:
            net = pins.get((name, pin))
            if kind in ("tiehigh", "tielow"):
                expected = {"tiehigh": "high", "tielow": "low"}[kind]
                if pin in ("H", "L") and net != f"{prefix}_{expected}":
                    faults.append(f"{name}: {pin} on {net}, expected {prefix}_{expected}")
            elif kind == "flop":
                if pin == "D" and net != f"{prefix}_low":
                    faults.append(f"{name}: D on {net}, expected {prefix}_low")
                if pin in ("CLK", "SE", "SI", "QN") and net is None:
                    faults.append(f"{name}: {pin} open")
            elif pin == "Y":
                if net is not None:
                    faults.append(f"{name}: output on {net}, expected open")
            elif pin not in ("VDD", "VSS"):
                tie = f"{prefix}_{'high' if kind in HIGH_KINDS else 'low'}"
                if net != tie:
                    faults.append(f"{name}: {pin} on {net}, expected {tie}")

    for group, kinds in sorted(groups.items()):
        if kinds != Counter(GROUP):
            missing = sorted(set(GROUP) - set(kinds))
            faults.append(f"group {group}: {dict(kinds)}" + (f", no {', '.join(missing)}" if missing else ""))
    return faults, len(groups)


def farthest(cells, points):
    """Largest Manhattan distance from a cell to its nearest point, and where"""
    worst = numpy.zeros(len(cells))
    for start in range(0, len(cells), 4096):
        chunk = cells[start:start + 4096]
        distance = numpy.abs(chunk[:, None, :] - points[None, :, :]).sum(axis=2)
        worst[start:start + len(chunk)] = distance.min(axis=1)
    index = int(worst.argmax())
    return worst[index], index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--used", help="change list (JSON) of an ECO: the spares it connects are not free")
    arguments = parser.parse_args()

    try:
        masters = read_masters(kit_lefs())
        components, pins = read_design(arguments.def_path)
        for master in {master for master, x, y in components.values()}:
            if master not in masters or not masters[master]["size"]:
                raise KeyError(f"no LEF size for {master}")
        used = set()
        if arguments.used:
            used = {item["inst"] for item in json.load(open(arguments.used))["connections"]
                    if SPARE.match(item["inst"])}
            if not used:
                raise ValueError(f"{arguments.used} connects no spare")
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"spare cells: FAIL, cannot read the design: {error}")
        return 1

    # Pin names of each cell, read again from the LEF: the shared reader keeps
    # sizes and classes only
    for path in kit_lefs():
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = masters.get(words[1])
                if master is not None:
                    master["pins"] = []
            elif words[:1] == ["PIN"] and master is not None:
                master["pins"].append(words[1])

    # Centres of placed logic cells, and of the spares by kind
    spares = {}
    spare_centres = {}
    centres = []
    by_kind = defaultdict(list)
    for name, (master, x, y) in components.items():
        kind_words = masters[master]["class"]
        if kind_words[:1] != ("CORE",) or kind_words[1:2] in (("WELLTAP",), ("SPACER",)):
            continue
        width, height = masters[master]["size"]
        centre = (x + width / 2, y + height / 2)
        centres.append(centre)
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(2), int(match.group(1)), master)
            by_kind[match.group(2)].append(centre)
            spare_centres[name] = centre

    if not spares:
        print("spare cells: FAIL, no spare cells (names spare_GROUP_KIND_NUMBER)")
        return 1

    missing = sorted(used - set(spares))
    if missing:
        print(f"spare cells: FAIL, the change list names spares that the layout lacks: {', '.join(missing[:5])}")
        return 1
    group_faults, groups = check_groups(spares, masters, pins, used)
    faults = []
    census = Counter(kind for kind, group, master in spares.values())
    print(f"spare cells: {len(spares)} in {groups} groups, {len(centres)} placed logic cells "
          f"({100.0 * len(spares) / len(centres):.2f}% spare)")
    if used:
        print(f"  {len(used)} spares connected by the change list; the bound is judged over every spare, "
              f"and the farthest free one is given for a later change")
    print("  kind      cells  farthest cell    um" + ("   free   um" if used else ""))
    cells = numpy.array(centres)
    free = defaultdict(list)
    for name, centre in spare_centres.items():
        if name not in used:
            free[spares[name][0]].append(centre)
    for kind in GROUP:
        if not by_kind[kind]:
            print(f"  {kind:<9s} {0:5d}  none")
            faults.append(f"no spare {kind}")
            continue
        distance, index = farthest(cells, numpy.array(by_kind[kind]))
        x, y = cells[index]
        line = f"  {kind:<9s} {census[kind]:5d}  ({x:7.2f}, {y:7.2f}) {distance:6.2f}"
        if used:
            taken = census[kind] - len(free[kind])
            line += f"  {len(free[kind]):5d} {farthest(cells, numpy.array(free[kind]))[0]:6.2f}" if free[kind] \
                else "      0   none"
            line += f"  ({taken} used)"
        print(line)
        if distance > BOUND_UM:
            faults.append(f"a cell at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest spare {kind}")
        if census[kind] != groups * GROUP[kind]:
            faults.append(f"{census[kind]} spare {kind} cells, expected {groups * GROUP[kind]}")

    faults += group_faults
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults:
        print(f"spare cells: FAIL, {len(faults)} faults (distance bound {BOUND_UM} um)")
        return 1
    print(f"spare cells: PASS, {groups} complete groups, every kind within {BOUND_UM} um of every placed cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
