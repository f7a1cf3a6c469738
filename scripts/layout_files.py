# ==============================================================================
# layout_files.py     LEF masters and DEF placement for the reports
# ==============================================================================
import os
import re


def kit_lefs():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".lef")]


def read_masters(paths):
    """Size and class words of each LEF macro"""
    masters = {}
    for path in paths:
        name = None
        in_pin = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": ()}
            elif name and words[0] == "PIN":
                in_pin = True
            elif name and in_pin and words[0] == "END":
                in_pin = False
            elif name and not in_pin and words[0] == "CLASS":
                masters[name]["class"] = tuple(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_placement(path):
    """Units, rows bounding box and components of a DEF"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no ROW statements")
    heights = sorted({int(row[1]) for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=None)
    if not pitch:
        raise ValueError("cannot tell the row height")
    x_min = min(int(row[0]) for row in rows)
    x_max = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    y_min = heights[0]
    y_max = heights[-1] + pitch
    core = ((x_max - x_min) / units) * ((y_max - y_min) / units)

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{len(components)} components read, {section.group(1)} declared")
    return {"units": units, "core_um2": core, "components": components}
