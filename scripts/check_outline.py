#!/usr/bin/env python3
# ==============================================================================
# check_outline.py     Every GDS shape inside the die outline
# ==============================================================================
import argparse
import re
import sys
import time
from collections import defaultdict

import klayout.db as db

EDGES = ("north", "south", "east", "west")


def fail(message):
    print(f"outline: FAIL, {message}")
    sys.exit(1)


def read_die(path):
    units = None
    statement = ""
    try:
        with open(path) as lines:
            for line in lines:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                if statement or re.match(r"\s*DIEAREA\b", line):
                    statement += line
                    if ";" in line:
                        break
                if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not units or not statement:
        fail(f"no UNITS or DIEAREA in {path}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    # Two corners, or the four corners of a rectangle
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        fail(f"DIEAREA in {path} is not a rectangle: {statement.strip()}")
    return [value / units for value in (xs[0], ys[0], xs[1], ys[1])]


def read_layer_names(path):
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(
            r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@\d+</source>", text):
        names[(int(layer), int(datatype))] = " ".join(name.split()[3:])
    return names


parser = argparse.ArgumentParser(description="Check that no GDS shape lies outside the die outline")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_path", help="DEF whose DIEAREA is the outline")
parser.add_argument("--outline", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                    help="outline in um, instead of --def")
parser.add_argument("--top", help="top cell, when the GDS has more than one")
parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) for layer names")
parser.add_argument("--worst", type=int, default=8, help="layers whose worst shape is listed")
args = parser.parse_args()

if args.outline:
    outline_um = args.outline
elif args.def_path:
    outline_um = read_die(args.def_path)
else:
    fail("no outline: give --def or --outline")
if outline_um[2] <= outline_um[0] or outline_um[3] <= outline_um[1]:
    fail(f"empty outline {outline_um}")

start = time.time()
layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    fail(f"cannot read {args.gds}: {error}")

if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}: {' '.join(cell.name for cell in tops[:5])}")
    top = tops[0]

names = {}
if args.layer_names:
    try:
        names = read_layer_names(args.layer_names)
    except OSError as error:
        fail(f"cannot read {args.layer_names}: {error}")


def layer_label(index):
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype)) or info.name
    return f"{info.layer}/{info.datatype}" + (f" {name}" if name else "")


outline = db.DBox(*outline_um).to_itype(layout.dbu)
shape_flags = db.Shapes.SAll & ~db.Shapes.STexts

# Layers that hold shapes other than texts, anywhere in the hierarchy
drawn = []
cells = [layout.cell(index) for index in top.called_cells()] + [top]
for index in layout.layer_indexes():
    if any(next(iter(cell.shapes(index).each(shape_flags)), None) is not None for cell in cells):
        drawn.append(index)
if not drawn:
    fail(f"no shapes under {top.name} in {args.gds}")

# Cell boxes also count text positions, so they serve only to prune the
# search: each band beyond an edge is searched, and each shape found there
# is measured by its own box
world = top.bbox() + outline
world = world.enlarged(1, 1)
bands = {
    "north": db.Box(world.left, outline.top, world.right, world.top),
    "south": db.Box(world.left, world.bottom, world.right, outline.bottom),
    "east":  db.Box(outline.right, world.bottom, world.right, world.top),
    "west":  db.Box(world.left, world.bottom, outline.left, world.top),
}

excess = defaultdict(lambda: dict.fromkeys(EDGES, 0))
counts = defaultdict(lambda: dict.fromkeys(EDGES, 0))
worst = []
for edge, band in bands.items():
    shapes = db.RecursiveShapeIterator(layout, top, drawn, band, True)
    shapes.shape_flags = shape_flags
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        beyond = {
            "north": box.top - outline.top,
            "south": outline.bottom - box.bottom,
            "east":  box.right - outline.right,
            "west":  outline.left - box.left,
        }[edge]
        if beyond > 0:
            layer = shapes.layer()
            excess[layer][edge] = max(excess[layer][edge], beyond)
            counts[layer][edge] += 1
            worst.append((beyond, edge, layer, shapes.cell().name, box))
        shapes.next()

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
dbu = layout.dbu
print(f"outline: {args.gds}, top cell {top.name}, outline {outline_um[0]:.3f} {outline_um[1]:.3f} "
      f"{outline_um[2]:.3f} {outline_um[3]:.3f} um, {len(drawn)} layers with shapes")
print(f"  {'layer, um past the edge':<24} {'north':>8} {'south':>8} {'east':>8} {'west':>8} {'shapes':>8}")
for index in sorted(drawn, key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
    if index in excess:
        values = " ".join(f"{excess[index][edge] * dbu:8.3f}" for edge in EDGES)
        total = sum(counts[index].values())
        print(f"  {layer_label(index):<24} {values} {total:8d}")
inside = len(drawn) - len(excess)
print(f"  {inside} of {len(drawn)} layers inside the outline")

# Worst shape of each layer, the layers furthest out first
worst_by_layer = {}
for item in sorted(worst, key=lambda item: -item[0]):
    worst_by_layer.setdefault(item[2], item)
for beyond, edge, layer, cell, box in list(worst_by_layer.values())[:args.worst]:
    print(f"  {beyond * dbu:.4f} um past the {edge} edge: {layer_label(layer)} in {cell}, "
          f"({box.left * dbu:.4f} {box.bottom * dbu:.4f}) ({box.right * dbu:.4f} {box.top * dbu:.4f})")

elapsed = time.time() - start
if excess:
    edges = [edge for edge in EDGES if any(excess[layer][edge] for layer in excess)]
    largest = max(item[0] for item in worst) * dbu
    fail(f"{sum(sum(count.values()) for count in counts.values())} shapes on {len(excess)} layers "
         f"past the {'/'.join(edges)} edges, up to {largest:.4f} um ({elapsed:.0f} s)")
print(f"outline: PASS, {len(drawn)} layers, no shape past the outline ({elapsed:.0f} s)")
