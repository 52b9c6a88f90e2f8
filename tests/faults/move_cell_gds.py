#!/usr/bin/env python3
# deliberate test bug: move one cell instance of a GDS by a few microns, which a metal-only ECO never does

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one cell instance of its top cell moved")
parser.add_argument("gds", help="GDS to copy")
parser.add_argument("out", help="damaged copy")
which = parser.add_mutually_exclusive_group(required=True)
which.add_argument("--instance", help="placement name in the DEF that the GDS was streamed from")
which.add_argument("--cell", help="move the first instance of this cell")
parser.add_argument("--def", dest="def_file", help="DEF that names the placement, with --instance")
parser.add_argument("--dx", type=float, default=3.0, help="um")
parser.add_argument("--dy", type=float, default=0.0, help="um")
args = parser.parse_args()
if args.instance and not args.def_file:
    sys.exit("--instance needs --def")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
print(f"read {args.gds}, top {top.name}")

# Find the placement in the DEF, because GDS instances carry no names
if args.instance:
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pattern = r"\n\s*-\s+%s\s+(\S+)\s[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    found = re.search(pattern % re.escape(args.instance), text)
    if not units or not found:
        sys.exit(f"no placement {args.instance} in {args.def_file}")
    cell_name = found.group(1)
    scale = 1.0 / int(units.group(1)) / layout.dbu
    corner = db.Point(round(int(found.group(2)) * scale), round(int(found.group(3)) * scale))
else:
    cell_name = args.cell
    corner = None
if not layout.has_cell(cell_name):
    sys.exit(f"no cell {cell_name} in {args.gds}")

# Match the lower-left corner of the cell boundary to the placement
boundary = layout.find_layer(db.LayerInfo(189, 4))
chosen = None
for instance in top.each_inst():
    if instance.cell.name != cell_name:
        continue
    box = instance.bbox(boundary) if boundary is not None else instance.bbox()
    if corner is None or box.p1 == corner:
        chosen = instance
        origin = box.p1.to_dtype(layout.dbu)
        break
if chosen is None:
    sys.exit(f"no instance of {cell_name} at {corner} in {top.name}")
if chosen.is_regular_array():
    sys.exit(f"the instance of {cell_name} is an array")

# Shift the instance in the top cell's coordinates
chosen.trans = db.Trans(round(args.dx / layout.dbu), round(args.dy / layout.dbu)) * chosen.trans
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)
name = args.instance or f"first {cell_name}"
print(f"moved {name} ({cell_name}) at ({origin.x:.3f}, {origin.y:.3f}) by ({args.dx}, {args.dy}) um "
      f"into {args.out}")
