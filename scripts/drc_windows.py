#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : distinct DRC windows over several sign-off draws
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import glob
import hashlib
import sys

import klayout.db as db


# Window content, without the GDS header's date
def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    lines = []
    for index in sorted(layout.layer_indexes(), key=lambda i: layout.get_info(i).to_s()):
        lines.append("%s %d %s" % (layout.get_info(index).to_s(), top.shapes(index).size(),
                                   top.bbox_per_layer(index).to_s()))
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
args = parser.parse_args()

draws = {}
for folder in args.folders:
    paths = sorted(glob.glob(folder + "/window*.gds"))
    if not paths:
        print("FAIL no window in %s" % folder)
        sys.exit(1)
    draws[folder] = {signature(path) for path in paths}
    print("%-60s %4d windows, %4d distinct" % (folder, len(paths), len(draws[folder])))

union = set().union(*draws.values())
print("%-60s %4d distinct windows" % ("all draws", len(union)))
