#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py : hand-off LEF pins, timing views and SRAM cells
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import os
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


# LEF macro name and its signal pins with their direction
def lef_signal_pins(path):
    macro = None
    pins = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
    signals = {pin: value["direction"] for pin, value in pins.items() if value["use"] not in ("POWER", "GROUND")}
    return macro, signals


# Liberty library name and each cell's pins with their direction. Every
# group, simple and complex attribute must be read, or the file does not
# parse.
LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^(){};]*)\)\s*\{'
                           r'|(\})'
                           r'|(\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;'
                           r'|\w+\s*\(([^(){};]*)\)\s*;)')


def liberty_cells(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    library = None
    cells = {}
    stack = []
    position = 0
    while text[position:].strip():
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError("unreadable at line %d" % (text.count("\n", 0, position) + 1))
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}}
            if not stack and group["kind"] != "library":
                raise ValueError("%s group outside the library" % group["kind"])
            stack.append(group)
            if group["kind"] == "library":
                library = group["name"]
            elif group["kind"] == "cell":
                cells[group["name"]] = {}
        elif match.group(3):
            if not stack:
                raise ValueError("unbalanced } at line %d" % (text.count("\n", 0, position) + 1))
            group = stack.pop()
            if group["kind"] == "pin":
                cell = next((g["name"] for g in reversed(stack) if g["kind"] == "cell"), None)
                if cell is None:
                    raise ValueError("pin %s outside a cell" % group["name"])
                direction = group["attributes"].get("direction")
                bus = next((g for g in reversed(stack) if g["kind"] == "bus"), None)
                if direction is None and bus is not None:
                    direction = bus["attributes"].get("direction")
                cells[cell][group["name"]] = direction
        elif not stack:
            raise ValueError("attribute outside the library")
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip('"')
    if stack:
        raise ValueError("%d groups not closed" % len(stack))
    if library is None:
        raise ValueError("no library group")
    return library, cells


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
parser.add_argument("--liberty", action="append", default=[], help="timing view expected in the hand-off")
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

# Timing views against the abstract
macro, signals = lef_signal_pins(args.lef)
for path in args.liberty:
    view = os.path.basename(path)
    if not os.path.isfile(path):
        print("FAIL %s: missing" % view)
        failed = True
        continue
    try:
        library, cells = liberty_cells(path)
    except (OSError, UnicodeDecodeError, ValueError) as fault:
        print("FAIL %s: does not parse, %s" % (view, fault))
        failed = True
        continue
    stem = os.path.splitext(view)[0]
    if library != stem or list(cells) != [macro]:
        print("FAIL %s: library %s with cells %s, not library %s with cell %s"
              % (view, library, " ".join(cells) or "none", stem, macro))
        failed = True
        continue
    pins = cells[macro]
    differ = sorted(pin for pin in set(pins) | set(signals) if pins.get(pin) != signals.get(pin))
    if differ:
        print("FAIL %s: pins that differ from the LEF's signal pins (%d): %s" % (view, len(differ), ", ".join(
            "%s (Liberty %s, LEF %s)" % (pin, pins.get(pin, "none"), signals.get(pin, "none")) for pin in differ[:5])))
        failed = True
    else:
        print("PASS %s: cell %s, its %d pins equal the LEF's signal pins" % (view, macro, len(pins)))

print("HANDOFF CHECK %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
