#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py : hand-off LEF pins and empty SRAM cells
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import re
import sys

import klayout.db as db


# LEF pin shapes, in um
def lef_pins(path):
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name].append((layer, tuple(round(float(v), 3) for v in words[1:5])))
    return {pin: sorted(shapes) for pin, shapes in pins.items()}


# DEF pin shapes, placed, in um
def def_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        return None
    pins = {}
    for block in re.split(r"\n\s*- ", section.group(1)):
        words = block.split()
        if not words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not place or place.group(3) != "N":
            return None
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
            shapes.append((layer, tuple(round(v / units, 3) for v in box)))
        pins[words[0]] = sorted(shapes)
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--black-box", required=True, help="macro held as an empty cell")
parser.add_argument("--instances", type=int, required=True, help="placements of the black box")
args = parser.parse_args()

failed = False

# Pins of the abstract against the layout
lef = lef_pins(args.lef)
layout_pins = def_pins(args.def_file)
if not lef or layout_pins is None:
    print("FAIL pins could not be read from %s or %s" % (args.lef, args.def_file))
    sys.exit(1)
differ = sorted(pin for pin in set(lef) | set(layout_pins) if lef.get(pin) != layout_pins.get(pin))
for pin in differ[:10]:
    print("FAIL pin %s: LEF %s, DEF %s" % (pin, lef.get(pin), layout_pins.get(pin)))
if differ:
    failed = True
else:
    print("PASS %d pins of the LEF equal the DEF's, shape for shape" % len(lef))

# Black box in the GDS
layout = db.Layout()
layout.read(args.gds)
index = layout.cell_by_name(args.black_box) if layout.has_cell(args.black_box) else None
if index is None:
    print("FAIL %s is not a cell of %s" % (args.black_box, args.gds))
    sys.exit(1)
cell = layout.cell(index)
shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
placed = sum(1 for top in layout.top_cells() for inst in top.each_inst() if inst.cell_index == index)
if shapes or cell.child_cells() or placed != args.instances:
    print("FAIL %s: %d shapes, %d child cells, placed %d times" % (args.black_box, shapes, cell.child_cells(), placed))
    failed = True
else:
    print("PASS %s is an empty cell, placed %d times" % (args.black_box, placed))

print("HANDOFF CHECK %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
