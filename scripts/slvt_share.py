#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : share of SLVT cells in one level
# ==============================================================================

import argparse
import sys
from collections import Counter

import design_views
from design_views import ViewError

LIMIT_PERCENT = 28.0
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Filler, decoupling and tap cells carry no logic and are left out of the
# count, as are the SRAMs and tiles, which are levels or macros of their own.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "BLOCK")


def count(design, macros):
    thresholds = Counter()
    for name, component in design["components"].items():
        view = macros.get(component["master"])
        if view is None:
            raise ViewError(f"{component['master']} ({name}) has no LEF view")
        if view["class"].startswith(PHYSICAL_CLASSES):
            continue
        suffix = component["master"].rsplit("_", 1)[-1] if "_ASAP7_" in component["master"] else ""
        thresholds[THRESHOLDS.get(suffix, "other")] += 1
    if not thresholds:
        raise ViewError("the DEF has no standard cells")
    return thresholds


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of a level's standard cells.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        thresholds = count(design_views.read_def(arguments.def_file), design_views.read_lef(arguments.lef))
    except (OSError, ValueError, ViewError) as fault:
        print(f"FAIL SLVT share of {arguments.level}: {fault}")
        return 1

    total = sum(thresholds.values())
    for threshold, cells in sorted(thresholds.items()):
        print(f"{threshold:<8}{cells:>8}{100.0 * cells / total:>8.1f}%")
    print(f"{'all':<8}{total:>8}")
    share = 100.0 * thresholds["SLVT"] / total
    passed = share <= LIMIT_PERCENT
    print(f"{'PASS' if passed else 'FAIL'} SLVT share of {arguments.level} {share:.1f}% of {total} cells, "
          f"limit {LIMIT_PERCENT:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
