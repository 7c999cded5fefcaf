#!/usr/bin/env python3
# ==============================================================================
# edge_pins.py : west and east abutment pins of the top
# ==============================================================================

import argparse
import re
import sys

import design_views
from design_views import ViewError

LAYER = "M6"
EDGE_TOLERANCE_UM = 0.001

# Each input on the west edge meets the matching output of the western
# neighbour, so the pair must have the same shape at the same height.
PAIRS = [
    (re.compile(r"^ring_in_(\w+(\[\d+\])?)$"), "ring_out_{}"),
    (re.compile(r"^scan_in(\[\d+\])?$"), "scan_out{}"),
    (re.compile(r"^scan_en()$"), "scan_en_out{}"),
]
EXPECTED_PAIRS = 20


def pairs_of(pins):
    found = []
    for name in sorted(pins):
        for pattern, partner in PAIRS:
            match = pattern.match(name)
            if match:
                found.append((name, partner.format(match.group(1) or "")))
    return found


def check_pair(west, east, pins, die):
    faults = []
    for name, edge in ((west, "west"), (east, "east")):
        if name not in pins:
            return [f"{name} is missing"]
        shapes = pins[name]["shapes"]
        if len(shapes) != 1:
            return [f"{name} has {len(shapes)} shapes, one is expected"]
        layer, (x1, y1, x2, y2) = shapes[0]
        if layer != LAYER:
            faults.append(f"{name} is on {layer}, not {LAYER}")
        touches = abs(x1 - die[0]) < EDGE_TOLERANCE_UM if edge == "west" else abs(x2 - die[2]) < EDGE_TOLERANCE_UM
        if not touches:
            faults.append(f"{name} does not reach the {edge} edge ({x1:.3f} to {x2:.3f} um)")
    if faults:
        return faults
    _, (_, west_low, _, west_high) = pins[west]["shapes"][0]
    _, (_, east_low, _, east_high) = pins[east]["shapes"][0]
    if abs(west_low - east_low) > EDGE_TOLERANCE_UM or abs(west_high - east_high) > EDGE_TOLERANCE_UM:
        faults.append(f"{west} spans {west_low:.3f} to {west_high:.3f} um, "
                      f"{east} spans {east_low:.3f} to {east_high:.3f} um")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that abutment pins face each other across the top.")
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    try:
        design = design_views.read_def(arguments.def_file)
    except (OSError, ValueError, ViewError) as fault:
        print(f"FAIL edge pins: {fault}")
        return 1

    pins = design["pins"]
    pairs = pairs_of(pins)
    faults = []
    if len(pairs) != EXPECTED_PAIRS:
        faults.append(f"{len(pairs)} west pins with an east partner, {EXPECTED_PAIRS} expected")
    print(f"{'west':<18}{'east':<18}{'layer':<7}{'y low':>9}{'y high':>9}")
    for west, east in pairs:
        pair_faults = check_pair(west, east, pins, design["die"])
        faults += pair_faults
        if not pair_faults:
            layer, (_, low, _, high) = pins[west]["shapes"][0]
            print(f"{west:<18}{east:<18}{layer:<7}{low:>9.3f}{high:>9.3f}")
    for fault in faults:
        print(f"  fault: {fault}")
    print(f"{'FAIL' if faults else 'PASS'} edge pins: {len(pairs)} west and east pairs, {len(faults)} faults "
          f"(each pair on {LAYER} at one offset)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
