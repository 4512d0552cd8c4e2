#!/usr/bin/env python3
"""Reads a routed GDS back: one top cell, rtu, on exactly the DEF's die, with shapes on M9."""
import re, sys
import klayout.db as db

gds, def_path, tech = sys.argv[1:4]
with open(def_path) as handle:
    head = handle.read(200000)
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
with open(tech) as handle:
    m9 = re.search(r"'M9\s*:\s*(\d+)/(\d+)'", handle.read())
if not units or not die or not m9:
    sys.exit("FAIL no UNITS or DIEAREA in %s, or no M9 in the layer map of %s" % (def_path, tech))
die_box = [int(value) / float(units.group(1)) for value in die.groups()]

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["rtu"]:
    sys.exit("FAIL %s has the top cells %s, not rtu alone" % (gds, tops))
top = layout.top_cell()
box = top.dbbox()
corners = [box.left, box.bottom, box.right, box.top]
if any(abs(corner - expected) > layout.dbu / 2 for corner, expected in zip(corners, die_box)):
    sys.exit("FAIL %s spans %s, the die %s" % (gds, corners, die_box))
layer = layout.find_layer(int(m9.group(1)), int(m9.group(2)))
shapes = 0
if layer is not None:
    found = top.begin_shapes_rec(layer)
    while not found.at_end():
        shapes += 1
        found.next()
if not shapes:
    sys.exit("FAIL %s has nothing on M9 (%s/%s)" % (gds, m9.group(1), m9.group(2)))
print("%s: top cell rtu, %.3f by %.3f um as the die, %d shapes on M9" % (gds, box.width(), box.height(), shapes))
