#!/usr/bin/env python3
# ==============================================================================
# liberty_delta.py : largest table difference between two Liberty views
# ==============================================================================
"""A report, not a check: the largest absolute difference between the values
tables of two Liberty views of one cell, taken in file order. Views whose
tables differ in number or shape are reported as not comparable."""

import argparse
import re
import sys


def tables(path):
    with open(path) as handle:
        text = handle.read()
    return [[float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", body)]
            for body in re.findall(r"values\s*\(([^;]*?)\)\s*;", text, re.S)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("other")
    arguments = parser.parse_args()
    base = tables(arguments.base)
    other = tables(arguments.other)
    if not base or len(base) != len(other) or any(len(a) != len(b) for a, b in zip(base, other)):
        print("%s and %s: not comparable (%d and %d tables)" % (arguments.base, arguments.other, len(base), len(other)))
        return 1
    largest = max(abs(a - b) for first, second in zip(base, other) for a, b in zip(first, second))
    print("%-48s %5d tables, largest difference %.3f" % (arguments.other, len(base), largest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
