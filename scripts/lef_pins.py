#!/usr/bin/env python3
# ==============================================================================
# lef_pins.py : the pins of a LEF abstract, and their comparison
# ==============================================================================
# 'extract' writes a macro's outline and every pin, signal and supply, with
# its direction, use and each port shape (layer and rectangle or polygon in
# nm), one shape a line and sorted, so that two abstracts compare as text.
# 'compare' extracts a LEF the same way and compares it with such a list,
# shape for shape: a pin that is missing, added, moved, resized, or on
# another layer fails, as does an outline of another size. Any LEF line in a
# macro's pins that is not understood is a failure too.

import argparse
import re
import sys

HEADER = "# Pins of {macro} from {source}, written by scripts/lef_pins.py extract; do not edit"


def nm(text):
    return int(round(float(text) * 1000))


def parse(path, macro):
    """Return (size, lines) of MACRO in the LEF at PATH."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    lines = [line.strip() for line in text.splitlines()]
    start = None
    for index, line in enumerate(lines):
        if line == f"MACRO {macro}":
            start = index
            break
    if start is None:
        raise SystemExit(f"FAIL {path}: no MACRO {macro}")
    size = None
    shapes = []
    pin = None
    direction = use = layer = None
    index = start + 1
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line or line.startswith("#"):
            continue
        if pin is None:
            if line == f"END {macro}":
                break
            match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if match:
                size = (nm(match.group(1)), nm(match.group(2)))
                continue
            match = re.fullmatch(r"PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
                direction = use = layer = None
                continue
            if line.startswith("OBS"):
                # Obstructions are not pins: skip to their END.
                while index < len(lines) and lines[index] != "END":
                    index += 1
                index += 1
                continue
            if re.fullmatch(r"(FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE)\b.*;", line):
                continue
            raise SystemExit(f"FAIL {path}: line not understood in MACRO {macro}: {line}")
        # Inside a pin
        if line == f"END {pin}":
            pin = None
            continue
        match = re.fullmatch(r"DIRECTION\s+(\S+)\s*;", line)
        if match:
            direction = match.group(1)
            continue
        match = re.fullmatch(r"USE\s+(\S+)\s*;", line)
        if match:
            use = match.group(1)
            continue
        if line in ("PORT", "END"):
            continue
        match = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            box = " ".join(str(nm(value)) for value in match.groups())
            shapes.append(f"pin {pin} {direction} {use} {layer} rect {box}")
            continue
        match = re.fullmatch(r"POLYGON\s+(.+);", line)
        if match and layer:
            points = " ".join(str(nm(value)) for value in match.group(1).split())
            shapes.append(f"pin {pin} {direction} {use} {layer} polygon {points}")
            continue
        if re.fullmatch(r"(SHAPE|ANTENNA\w*)\b.*;", line):
            continue
        raise SystemExit(f"FAIL {path}: line not understood in pin {pin}: {line}")
    if size is None:
        raise SystemExit(f"FAIL {path}: MACRO {macro} has no SIZE")
    if not shapes:
        raise SystemExit(f"FAIL {path}: MACRO {macro} has no pin shapes")
    return [f"size {size[0]} {size[1]}"] + sorted(shapes)


def main():
    parser = argparse.ArgumentParser(description="Extract or compare the pins of a LEF abstract.")
    sub = parser.add_subparsers(dest="command", required=True)
    extract = sub.add_parser("extract")
    extract.add_argument("--lef", required=True)
    extract.add_argument("--macro", required=True)
    extract.add_argument("--source", required=True, help="where the LEF came from, for the header")
    extract.add_argument("--output", required=True)
    compare = sub.add_parser("compare")
    compare.add_argument("--lef", required=True)
    compare.add_argument("--macro", required=True)
    compare.add_argument("--reference", required=True)
    arguments = parser.parse_args()

    lines = parse(arguments.lef, arguments.macro)
    if arguments.command == "extract":
        with open(arguments.output, "w") as out:
            out.write(HEADER.format(macro=arguments.macro, source=arguments.source) + "\n")
            out.write("\n".join(lines) + "\n")
        print(f"{arguments.output}: {len(lines) - 1} pin shapes of {arguments.macro}")
        return 0

    try:
        reference = [line for line in open(arguments.reference).read().splitlines()
                     if line and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL {arguments.reference}: {error.strerror}")
        return 1
    if not reference:
        print(f"FAIL {arguments.reference}: no pins")
        return 1
    missing = sorted(set(reference) - set(lines))
    added = sorted(set(lines) - set(reference))
    pins = {line.split()[1] for line in reference if line.startswith("pin ")}
    for line in missing[:20]:
        print(f"FAIL only in the reference: {line}")
    for line in added[:20]:
        print(f"FAIL only in {arguments.lef}: {line}")
    if missing or added or len(lines) != len(reference):
        print(f"LEF PINS FAIL ({arguments.macro}): {len(missing)} reference shapes not found, "
              f"{len(added)} new shapes, against {arguments.reference}")
        return 1
    print(f"LEF PINS PASS ({arguments.macro}): outline and {len(lines) - 1} shapes of {len(pins)} pins "
          f"equal {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
