#!/usr/bin/env python3
# ==============================================================================
# compare_points.py : unproved points against the expected list
# ==============================================================================
"""Compares the points that sign-off's rtl check could not prove, when the
base netlist is held to the patched RTL, with the list written before the
run. Every line must be a differing register of that list, and every register
of the list must differ."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="points.txt of the rtl check")
    parser.add_argument("--expected", required=True, help="registers expected to differ, one a line")
    arguments = parser.parse_args()

    try:
        with open(arguments.expected) as handle:
            expected = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        with open(arguments.points) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        print("FAIL %s" % error)
        print("ECO POINTS FAIL")
        return 1

    failed = False
    found = set()
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or fields[0] != "differs" or fields[1] != "registers":
            print("FAIL unexpected point: %s" % line)
            failed = True
            continue
        found.add(fields[2])
    for name in sorted(found - expected):
        print("FAIL differs but not expected: %s" % name)
        failed = True
    for name in sorted(expected - found):
        print("FAIL expected but not differing: %s" % name)
        failed = True
    if not lines:
        print("FAIL no point in %s" % arguments.points)
        failed = True

    print("%d points, %d expected, %d differing registers of the list" % (len(lines), len(expected), len(found & expected)))
    print("ECO POINTS %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
