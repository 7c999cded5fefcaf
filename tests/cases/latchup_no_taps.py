#!/usr/bin/env python3
# ==============================================================================
# latchup_no_taps.py : GDS copy with the tap cell's layout emptied
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", default="TAPCELL_ASAP7_75t_L")
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tap = layout.cell(args.cell)
if tap is None:
    sys.exit("FAIL cell %s not in %s" % (args.cell, args.gds))
tap.clear_shapes()
layout.write(args.output)
print("%s emptied in %s" % (args.cell, args.output))
