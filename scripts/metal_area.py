#!/usr/bin/env python3
"""Metal4 area check of a merged GDS"""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"metal-area: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layer", default="50/0")
parser.add_argument("--least-um2", type=float, default=0.144)
args = parser.parse_args()

# Read the layout and its top cell
layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    fail(f"cannot read {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells, not one")
top = tops[0]
layer_number, datatype = (int(part) for part in args.layer.split("/"))
layer = layout.find_layer(layer_number, datatype)
if layer is None:
    fail(f"{args.gds} has no layer {args.layer}")
print(f"metal-area: {args.gds}, top cell {top.name}, layer {args.layer}")

# Merge every shape of the layer through the hierarchy, via cells included
region = db.Region(top.begin_shapes_rec(layer))
region.merge()
count = region.count()
if count == 0:
    fail(f"layer {args.layer} holds no shape")
square = layout.dbu * layout.dbu
small = [polygon for polygon in region.each() if polygon.area() * square < args.least_um2]
print(f"metal-area: {count} merged shapes, {len(small)} under {args.least_um2} um2")
for polygon in small[:20]:
    box = polygon.bbox().to_dtype(layout.dbu)
    print(f"metal-area:   {polygon.area() * square:.4f} um2 at ({box.left:.3f}, {box.bottom:.3f})")
if small:
    fail(f"{len(small)} shapes on {args.layer} under {args.least_um2} um2")
print("metal-area: PASS")
