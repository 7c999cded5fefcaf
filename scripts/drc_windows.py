#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : windows of the die that the DRC draws covered
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import glob
import hashlib
import math
from multiprocessing import Pool
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235


# Window content, without the GDS header's date
def signature(layout):
    top = layout.top_cell()
    lines = []
    for index in sorted(layout.layer_indexes(), key=lambda i: layout.get_info(i).to_s()):
        lines.append("%s %d %s" % (layout.get_info(index).to_s(), top.shapes(index).size(),
                                   top.bbox_per_layer(index).to_s()))
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def die_box(layout):
    top = layout.top_cell()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            return top.dbbox_per_layer(index)
    return None


# A window holds every shape that touches its box, uncut, so wires can run
# far beyond it and a cell sticks out by its own width. Vias are small: all
# of them lie in the window's box widened by the deck's halo.
def via_extent(layout, via_layers):
    top = layout.top_cell()
    extent = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in via_layers:
            extent += top.dbbox_per_layer(index)
    return None if extent.empty() else extent


def cell_box(column, row, die, columns, rows):
    width = die.width() / columns
    height = die.height() / rows
    left = die.left + column * width
    bottom = die.bottom + row * height
    return db.DBox(left, bottom, left + width, bottom + height)


# The one window whose widened box holds every via
def window_of(extent, die, columns, rows, halo):
    found = []
    for column in range(columns):
        for row in range(rows):
            if cell_box(column, row, die, columns, rows).enlarged(halo, halo).contains(extent.p1) and \
               cell_box(column, row, die, columns, rows).enlarged(halo, halo).contains(extent.p2):
                found.append((column, row))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
parser.add_argument("--require-all", action="store_true", help="fail unless every window of the die was drawn")
parser.add_argument("--map", action="store_true", help="print the die's windows, north at the top")
parser.add_argument("--halo", type=float, default=0.7, help="um that the deck reads beyond a window")
parser.add_argument("--via-layers", default="21,25,35,45,55,65,75,85", help="GDS layers of V1 to V8")
parser.add_argument("--missing", help="file to write the windows not drawn to, as 'column row' lines")
parser.add_argument("--jobs", type=int, default=1, help="windows read side by side")
args = parser.parse_args()
VIA_LAYERS = {int(layer) for layer in args.via_layers.split(",")}

# Each window's die, content and vias
def read_window(path):
    layout = db.Layout()
    layout.read(path)
    box = die_box(layout)
    extent = via_extent(layout, VIA_LAYERS)
    return path, (box.to_s() if box else None), signature(layout), (extent.to_s() if extent else None)


die_text = None
located = {}
signatures = set()
failed = False
with Pool(args.jobs) as pool:
    for folder in args.folders:
        paths = sorted(glob.glob(folder + "/window*.gds"))
        if not paths:
            print("FAIL no window in %s" % folder)
            sys.exit(1)
        cells = set()
        for path, box_text, content, extent_text in pool.map(read_window, paths):
            if box_text is None:
                print("FAIL %s has no die boundary" % path)
                sys.exit(1)
            if die_text is None:
                die_text = box_text
                die = db.DBox.from_s(box_text)
                columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
                rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
            elif box_text != die_text:
                print("FAIL %s has the die %s, not %s" % (path, box_text, die_text))
                sys.exit(1)
            signatures.add(content)
            if extent_text is None:
                print("FAIL %s holds no via, so its place is unknown" % path)
                sys.exit(1)
            found = window_of(db.DBox.from_s(extent_text), die, columns, rows, args.halo)
            if len(found) != 1:
                print("FAIL %s has its vias in %s, which %d windows hold" % (path, extent_text, len(found)))
                sys.exit(1)
            cell = found[0]
            if cell in cells:
                print("FAIL %s lies on window %s, which this draw holds twice" % (path, cell))
                sys.exit(1)
            if located.get(cell, content) != content:
                print("FAIL window %s differs between draws" % (cell,))
                failed = True
            located[cell] = content
            cells.add(cell)
        print("%-60s %4d windows, %4d distinct" % (folder, len(paths), len(cells)))

# Two ways of counting must agree: by content and by place
if len(signatures) != len(located):
    print("FAIL %d distinct windows by content, %d by place" % (len(signatures), len(located)))
    sys.exit(1)

total = columns * rows
print("%-60s %4d of %d windows (%d x %d of %.3f x %.3f um)" % (
    "all draws", len(located), total, columns, rows, die.width() / columns, die.height() / rows))

missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in located]
for column, row in missing:
    left = die.left + column * die.width() / columns
    bottom = die.bottom + row * die.height() / rows
    print("not drawn: window column %d row %d, x %.2f to %.2f um, y %.2f to %.2f um" % (
        column, row, left, left + die.width() / columns, bottom, bottom + die.height() / rows))

if args.missing:
    with open(args.missing, "w") as listing:
        for column, row in missing:
            listing.write("%d %d\n" % (column, row))

if args.map:
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in located else "." for column in range(columns)))

if args.require_all and missing:
    print("FAIL %d of %d windows not drawn" % (len(missing), total))
    failed = True
sys.exit(1 if failed else 0)
