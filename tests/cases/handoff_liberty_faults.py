#!/usr/bin/env python3
# ==============================================================================
# handoff_liberty_faults.py : hand-off timing views with known faults
# ==============================================================================

import argparse
import os
import re
import shutil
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
    parser.add_argument("--output", required=True, help="folder of the faulty hand-off views")
    parser.add_argument("--copy", action="append", default=[], help="view copied unchanged")
    parser.add_argument("--drop-pin", nargs=2, metavar=("VIEW", "PIN"), help="view copied without one pin")
    parser.add_argument("--cut", help="view copied up to the middle of its cell")
    parser.add_argument("--leave-out", help="view not copied")
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)

    for view in options.copy:
        shutil.copy(view, options.output)

    # One pin group taken out of the cell
    if options.drop_pin:
        view, pin = options.drop_pin
        text = open(view).read()
        found = list(re.finditer(r'pin\("' + re.escape(pin) + r'"\)\s*\{', text))
        if len(found) != 1:
            sys.exit(f"pin {pin} found {len(found)} times in {view}")
        end = group_end(text, found[0].end() - 1)
        with open(os.path.join(options.output, os.path.basename(view)), "w") as out:
            out.write(text[:found[0].start()] + text[end + 1:])
        print(f"{os.path.basename(view)}: without pin {pin}")

    # A file that ends inside the cell
    if options.cut:
        text = open(options.cut).read()
        start = text.index("cell (")
        with open(os.path.join(options.output, os.path.basename(options.cut)), "w") as out:
            out.write(text[:(start + len(text)) // 2])
        print(f"{os.path.basename(options.cut)}: cut in the middle of its cell")

    if options.leave_out:
        target = os.path.join(options.output, os.path.basename(options.leave_out))
        if os.path.exists(target):
            os.remove(target)
        print(f"{os.path.basename(options.leave_out)}: left out")


if __name__ == "__main__":
    main()
