#!/usr/bin/env python3
# ==============================================================================
# liberty_delta_faults.py : copies of one timing view with known faults
# ==============================================================================

import argparse
import os
import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    sys.exit(f"unbalanced group at offset {start}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--ps", type=float, required=True, help="raise of the first value of the pin's first table")
    parser.add_argument("--output", required=True)
    parser.add_argument("view")
    options = parser.parse_args()
    text = open(options.view).read()
    os.makedirs(options.output, exist_ok=True)

    found = list(re.finditer(r'pin\("' + re.escape(options.pin) + r'"\)\s*\{', text))
    if len(found) != 1:
        sys.exit(f"pin {options.pin} found {len(found)} times in {options.view}")
    pin_start = found[0].start()
    pin_end = group_end(text, found[0].end() - 1) + 1
    table = re.compile(r"values\(([^)]*)\)").search(text, pin_start, pin_end)
    timings = [match.start() for match in re.finditer(r"timing\(\)\s*\{", text[pin_start:pin_end])]
    rows = list(re.finditer(r',\s*\\?\s*"[^"]*"', table.group(1))) if table else []
    if not rows or not timings:
        sys.exit(f"pin {options.pin} has no table of two rows in {options.view}")
    copies = {}

    # First value of the first table raised
    first = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?").search(text, table.start(1))
    copies["raised"] = text[:first.start()] + f"{float(first.group(0)) + options.ps:g}" + text[first.end():]

    # Last row of the same table cut
    copies["cut"] = text[:table.start(1) + rows[-1].start()] + text[table.start(1) + rows[-1].end():]

    # Last timing group of the pin left out
    last = pin_start + timings[-1]
    copies["no_arc"] = text[:last] + text[group_end(text, text.index("{", last)) + 1:]

    # The pin left out
    copies["no_pin"] = text[:pin_start] + text[pin_end:]

    for name, contents in copies.items():
        with open(os.path.join(options.output, name + ".lib"), "w") as out:
            out.write(contents)
        print(f"{name}.lib: {options.pin} of {os.path.basename(options.view)}")


if __name__ == "__main__":
    main()
