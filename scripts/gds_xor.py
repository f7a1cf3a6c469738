#!/usr/bin/env python3
# ==============================================================================
# gds_xor.py     Layers whose merged shapes differ between two GDS
# ==============================================================================
import argparse
import re
import sys
import time

import klayout.db as db


def fail(message):
    print(f"gds xor: FAIL, {message}")
    sys.exit(1)


def read_layer_names(path):
    """Kit names of the layers, 'M1' for drawing and 'M1 pin' for the others"""
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(
            r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@\d+</source>", text):
        words = name.split()[3:]
        names[(int(layer), int(datatype))] = words[0] if words[1:] == ["drawing"] else " ".join(words)
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


parser = argparse.ArgumentParser(description="Per-layer XOR of the merged shapes of two GDS")
parser.add_argument("--start", required=True, help="GDS of the start database")
parser.add_argument("--eco", required=True, help="GDS after the change")
parser.add_argument("--layer-names", required=True, help="KLayout layer properties (.lyp) for layer names")
parser.add_argument("--allowed", help="layers that may differ, e.g. M1,M2,M3,M4,V1,V2,V3,V4; "
                                      "any other differing layer fails")
parser.add_argument("--pins-as-drawing", type=int, metavar="DATATYPE",
                    help="count the shapes of this pin datatype as drawn metal of their layer")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
args = parser.parse_args()

begin = time.time()
names = read_layer_names(args.layer_names)
start, start_top = read(args.start)
eco, eco_top = read(args.eco)
if abs(start.dbu - eco.dbu) > 1e-12:
    fail(f"database units differ: {start.dbu} and {eco.dbu}")

# Every layer of either file, by its kit name where the properties give one;
# a Region ignores texts, and a layer missing from one file is empty there
layers = sorted({(info.layer, info.datatype) for layout in (start, eco)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
for layer, datatype in layers:
    names.setdefault((layer, datatype), f"{layer}/{datatype}")

# A pin drawn on the pin purpose alone is no metal unless asked for
if args.pins_as_drawing is not None:
    for layout in (start, eco):
        for index in list(layout.layer_indexes()):
            info = layout.get_info(index)
            if info.datatype == args.pins_as_drawing:
                layout.copy_layer(index, layout.layer(info.layer, 0))
    print(f"gds xor: shapes of datatype {args.pins_as_drawing} counted as drawn metal")

# The tiles split the die, and each layer's XOR is clipped to its tile
processor = db.TilingProcessor()
processor.dbu = start.dbu
processor.threads = args.threads
processor.tile_size(args.tile, args.tile)
results = {}
script = []
for number, (layer, datatype) in enumerate(layers):
    for label, layout, top in (("a", start, start_top), ("b", eco, eco_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            index = layout.layer(layer, datatype)
        processor.input(f"{label}{number}", top.begin_shapes_rec(index))
    results[(layer, datatype)] = db.Region()
    processor.output(f"x{number}", results[(layer, datatype)])
    script.append(f"_output(x{number}, a{number} ^ b{number})")
processor.queue("; ".join(script))
processor.execute("per-layer XOR")

differing = []
for key in layers:
    region = results[key].merged()
    if region.is_empty():
        continue
    differing.append(names[key])
    box = region.bbox()
    print(f"gds xor: {names[key]:10s} ({key[0]}/{key[1]}) {region.count():6d} shapes, "
          f"{region.area() * start.dbu * start.dbu:10.4f} um2, within "
          f"({box.left * start.dbu:.3f} {box.bottom * start.dbu:.3f}) ({box.right * start.dbu:.3f} {box.top * start.dbu:.3f})")

print(f"gds xor: {len(layers)} layers compared in {time.time() - begin:.0f} s; "
      f"mask set: {' '.join(differing) if differing else 'none'}")
if args.allowed is not None:
    allowed = set(args.allowed.split(","))
    outside = [name for name in differing if name not in allowed]
    if outside:
        fail(f"layers outside {args.allowed} differ: {' '.join(outside)}")
    print(f"gds xor: PASS, every differing layer is in {args.allowed}")
