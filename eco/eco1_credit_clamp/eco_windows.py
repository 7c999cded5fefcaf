#!/usr/bin/env python3
# ==============================================================================
# eco_windows.py : DRC windows that an ECO's changes touch
# ==============================================================================
"""Lists the windows of sign-off's DRC grid that hold a cell added by the ECO
or a wire of a net whose routing differs from the base. With --not-drawn it
also writes those of them that no DRC draw reached."""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        name, master, x, y = match.groups()
        components[name] = (master, int(x), int(y))
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";\n"):
        found = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not found:
            continue
        start = block.find("+ ROUTED")
        nets[found.group(1)] = re.sub(r"\s+", " ", block[start:]) if start >= 0 else ""
    return units, die, components, nets


# Each routed statement is a layer and a list of points, where * repeats the
# coordinate before it. A via alone is a single point.
def segments(routing):
    result = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing):
        points = []
        previous = None
        for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            points.append((x, y))
            previous = (x, y)
        if len(points) == 1:
            result.append((points[0], points[0]))
        for first, second in zip(points, points[1:]):
            result.append((first, second))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEFs that give the new cells' sizes")
    parser.add_argument("--not-drawn", help="'column row' lines of the windows that no draw reached")
    parser.add_argument("--output", required=True, help="'column row' lines of the windows to check")
    arguments = parser.parse_args()

    units, die, base_components, base_nets = read_def(arguments.base)
    _, eco_die, eco_components, eco_nets = read_def(arguments.eco)
    if die != eco_die:
        sys.exit("FAIL the ECO's die %s differs from the base's %s" % (eco_die, die))

    sizes = {}
    for path in arguments.lef:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM - 1e-6)
    rows = math.ceil(height / WINDOW_UM - 1e-6)
    column_um = width / columns
    row_um = height / rows

    def windows_of(left, bottom, right, top):
        found = set()
        first_column = max(0, int((left - die[0] / units) // column_um))
        last_column = min(columns - 1, int((right - die[0] / units) // column_um))
        first_row = max(0, int((bottom - die[1] / units) // row_um))
        last_row = min(rows - 1, int((top - die[1] / units) // row_um))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                found.add((column, row))
        return found

    touched = set()
    added = [name for name in eco_components if name not in base_components]
    for name in added:
        master, x, y = eco_components[name]
        if master not in sizes:
            sys.exit("FAIL no LEF gives the size of %s (%s)" % (master, name))
        cell_width, cell_height = sizes[master]
        touched |= windows_of(x / units, y / units, x / units + cell_width, y / units + cell_height)

    rerouted = [name for name, routing in eco_nets.items() if base_nets.get(name) != routing]
    for name in rerouted:
        for (x1, y1), (x2, y2) in segments(eco_nets[name]) + segments(base_nets.get(name, "")):
            touched |= windows_of(min(x1, x2) / units, min(y1, y2) / units, max(x1, x2) / units, max(y1, y2) / units)

    ordered = sorted(touched, key=lambda cell: (cell[1], cell[0]))
    print("%d cells added, %d nets rerouted, %d of %d windows touched" % (len(added), len(rerouted), len(ordered), columns * rows))
    if arguments.not_drawn:
        with open(arguments.not_drawn) as handle:
            not_drawn = {tuple(int(value) for value in line.split()) for line in handle if line.strip()}
        ordered = [cell for cell in ordered if cell in not_drawn]
        print("%d of them were not drawn by sign-off's DRC" % len(ordered))
    with open(arguments.output, "w") as out:
        for column, row in ordered:
            out.write("%d %d\n" % (column, row))


if __name__ == "__main__":
    main()
