#!/usr/bin/env python3
# ==============================================================================
# drc_planted_fault.py : GDS copy with an M2 sliver in one window
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import math

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--column", type=int, required=True)
parser.add_argument("--row", type=int, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.dbbox()
width = die.width() / math.ceil(die.width() / 10.0 - 1e-6)
height = die.height() / math.ceil(die.height() / 10.0 - 1e-6)

# 10 nm wide, against the M2 minimum width
x = die.left + (args.column + 0.5) * width
y = die.bottom + (args.row + 0.5) * height
top.shapes(layout.layer(20, 0)).insert(db.DBox(x, y, x + 0.010, y + 0.300))
layout.write(args.output)
print("M2 sliver at %.3f %.3f um in window %d %d" % (x, y, args.column, args.row))
