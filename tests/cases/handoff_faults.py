#!/usr/bin/env python3
# ==============================================================================
# handoff_faults.py : hand-off views with a moved pin and a filled SRAM
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--black-box", required=True)
parser.add_argument("--lef-out", required=True)
parser.add_argument("--gds-out", required=True)
args = parser.parse_args()

# First pin rectangle moved by 0.048 um in x
text = open(args.lef).read()
match = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
x1, y1, x2, y2 = (float(v) for v in match.groups())
moved = "RECT  %.3f %s %.3f %s ;" % (x1 + 0.048, match.group(2), x2 + 0.048, match.group(4))
open(args.lef_out, "w").write(text[:match.start()] + moved + text[match.end():])

# One shape in the black box
layout = db.Layout()
layout.read(args.gds)
cell = layout.cell(layout.cell_by_name(args.black_box))
cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 100))
layout.write(args.gds_out)
