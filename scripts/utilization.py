#!/usr/bin/env python3
# ==============================================================================
# utilization.py : utilization of one level against its target
# ==============================================================================

import argparse
import os
import sys

import design_views
from design_views import ViewError

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The outlines are sized from the measured areas for these targets. A finished
# level may sit up to 2 points either side: the die is rounded to whole rows
# and sites, and the clock tree and repair add cells that are only estimated
# when the outline is fixed.
TARGET_PERCENT = {"txe_tile": 58.0, "txe_top": 52.0}
TOLERANCE_POINTS = 2.0

TILE = "txe_tile"
SRAM = os.environ.get("TXE_SRAM_MACRO", "fakeram_256x128")
FILL_CLASS = "CORE SPACER"


def area(size):
    return size[0] * size[1]


def measure(level, design, macros):
    if not design["rows"]:
        raise ViewError("the DEF has no rows")
    rows = []
    for row in design["rows"]:
        site = macros.get(row["site"])
        if site is None or site["size"] is None:
            raise ViewError(f"site {row['site']} has no LEF view")
        rows.append((row["x"], row["y"], row["x"] + row["sites"] * row["step"], row["y"] + site["size"][1]))

    # Standard cells, with taps and ties, and the SRAMs count. Filler and
    # decoupling cells fill what is left and do not.
    cells = srams = tiles = 0.0
    tile_count = 0
    for name, component in design["components"].items():
        view = macros.get(component["master"])
        if view is None or view["size"] is None:
            raise ViewError(f"{component['master']} ({name}) has no LEF view")
        if component["status"] == "UNPLACED":
            raise ViewError(f"{name} is not placed")
        if component["master"] == TILE:
            tiles += area(view["size"])
            tile_count += 1
        elif component["master"] == SRAM:
            srams += area(view["size"])
        elif view["class"].startswith("BLOCK"):
            raise ViewError(f"{name} is a block of unknown kind {component['master']}")
        elif view["class"] != FILL_CLASS:
            cells += area(view["size"])

    if level == TILE:
        core = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rows)
        free = core
    else:
        # The top's rows stop at the tiles and SRAMs, so its core is their
        # bounding box, and the tile footprints are taken off it.
        core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
               (max(row[3] for row in rows) - min(row[1] for row in rows))
        free = core - tiles
    return {"cells": cells, "srams": srams, "tiles": tiles, "tile_count": tile_count,
            "core": core, "free": free, "percent": 100.0 * (cells + srams) / free}


def main():
    parser = argparse.ArgumentParser(description="Measure a level's utilization as the plan defines it.")
    parser.add_argument("--level", required=True, choices=sorted(TARGET_PERCENT))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    target = TARGET_PERCENT[arguments.level]
    try:
        macros = design_views.read_lef(arguments.lef)
        figures = measure(arguments.level, design_views.read_def(arguments.def_file), macros)
    except (OSError, ValueError, ViewError) as fault:
        print(f"FAIL utilization of {arguments.level}: {fault}")
        return 1

    print(f"{'level':<16}{arguments.level}")
    print(f"{'cells (um2)':<16}{figures['cells']:>12.1f}")
    print(f"{'SRAMs (um2)':<16}{figures['srams']:>12.1f}")
    if arguments.level != TILE:
        print(f"{'tiles (um2)':<16}{figures['tiles']:>12.1f}  ({figures['tile_count']} footprints)")
    print(f"{'core (um2)':<16}{figures['core']:>12.1f}")
    print(f"{'free (um2)':<16}{figures['free']:>12.1f}")
    passed = abs(figures["percent"] - target) <= TOLERANCE_POINTS
    print(f"{'PASS' if passed else 'FAIL'} utilization of {arguments.level} {figures['percent']:.1f}%, "
          f"target {target:.0f}% +/- {TOLERANCE_POINTS:.0f} points")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
