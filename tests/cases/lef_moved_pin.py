#!/usr/bin/env python3
# ==============================================================================
# lef_moved_pin.py : a copy of a LEF abstract with one pin moved
# ==============================================================================
# Bad input for the pin comparison (scripts/lef_pins.py): every RECT of the
# named pin is shifted by --dx um, and nothing else changes. Fails if the pin
# has no RECT.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move one pin of a LEF abstract.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, required=True)
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    out = []
    inside = False
    moved = 0
    for line in open(arguments.lef).read().splitlines():
        stripped = line.strip()
        if stripped == f"PIN {arguments.pin}":
            inside = True
        elif stripped == f"END {arguments.pin}":
            inside = False
        elif inside:
            match = re.fullmatch(r"(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;)", line)
            if match:
                parts = list(match.groups())
                parts[1] = f"{float(parts[1]) + arguments.dx:.3f}"
                parts[5] = f"{float(parts[5]) + arguments.dx:.3f}"
                line = "".join(parts)
                moved += 1
        out.append(line)
    if not moved:
        sys.exit(f"no RECT of pin {arguments.pin} in {arguments.lef}")
    open(arguments.output, "w").write("\n".join(out) + "\n")
    print(f"moved {moved} shapes of {arguments.pin} by {arguments.dx} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
