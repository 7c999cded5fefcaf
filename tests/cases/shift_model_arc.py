#!/usr/bin/env python3
# ==============================================================================
# shift_model_arc.py : timing view with one arc moved
# ==============================================================================

import argparse
import re
import sys


def block_end(text, start):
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
    parser.add_argument("--timing", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--ps", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()
    text = open(options.source).read()

    # The pin's group, then its timing group of that type
    pins = [match for match in re.finditer(r'pin\("' + re.escape(options.pin) + r'"\)\s*\{', text)]
    if len(pins) != 1:
        sys.exit(f"pin {options.pin} found {len(pins)} times")
    pin_start = pins[0].end() - 1
    pin_end = block_end(text, pin_start)
    timings = []
    for match in re.finditer(r"timing\(\)\s*\{", text[pin_start:pin_end]):
        start = pin_start + match.end() - 1
        end = block_end(text, start)
        if re.search(r"timing_type\s*:\s*" + re.escape(options.timing) + r"\s*;", text[start:end]):
            timings.append((start, end))
    if len(timings) != 1:
        sys.exit(f"{options.timing} of {options.pin} found {len(timings)} times")
    start, end = timings[0]

    # Every value of the table moves by the same amount
    table = re.search(re.escape(options.table) + r"\([^)]*\)\s*\{\s*values\((.*?)\);", text[start:end], re.S)
    if not table:
        sys.exit(f"{options.table} not found in {options.timing} of {options.pin}")
    values_start = start + table.start(1)
    values_end = start + table.end(1)
    moved = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                   lambda number: f"{float(number.group(0)) + options.ps:.2f}",
                   text[values_start:values_end])
    with open(options.target, "w") as out:
        out.write(text[:values_start] + moved + text[values_end:])
    print(f"{options.target}: {options.table} of {options.timing} on {options.pin} moved by {options.ps:+.1f} ps")


if __name__ == "__main__":
    main()
