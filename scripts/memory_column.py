#!/usr/bin/env python3
# ==============================================================================
# memory_column.py : register places and SRAM straps of a placed top
# ==============================================================================
import argparse
import re
import statistics
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
STRIPE = re.compile(r"(?:ROUTED|NEW) M5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (?:\*|-?\d+) (-?\d+) \)")

# Register groups by instance name; the data registers are split by the
# half of the row that they carry
GROUPS = {
    "sequencer":       re.compile(r"^u_seq\."),
    "row buffer":      re.compile(r"^u_row\."),
    "bank0 C1":        re.compile(r"^u_bank0\.(?:enable_q|write_q|row_q)"),
    "bank1 C1":        re.compile(r"^u_bank1\.(?:enable_q|write_q|row_q)"),
}
DATA = re.compile(r"^u_bank(\d)\.(read_data|write_data_q)\\?\[(\d+)\\?\]")


def read_def(path):
    units = 1000.0
    components = {}
    stripes = defaultdict(list)
    net = None
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, float(x) / units, float(y) / units, orient)
        elif section == "SPECIALNETS":
            start = re.match(r"^\s+- (\S+)", line)
            if start:
                net = start.group(1)
            for width, x, y1, y2 in STRIPE.findall(line):
                stripes[net].append((float(x) / units, float(y1) / units, float(y2) / units))
    return units, components, stripes


def main():
    parser = argparse.ArgumentParser(description="Register places and SRAM straps of a placed top.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram", required=True, help="SRAM master name")
    parser.add_argument("--lef", required=True, help="the SRAM's LEF, for its size")
    arguments = parser.parse_args()

    size = re.search(rf"MACRO {arguments.sram}\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(arguments.lef).read(), re.S)
    if not size:
        print(f"FAIL no size of {arguments.sram} in {arguments.lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    _, components, stripes = read_def(arguments.def_file)
    srams = {name: value for name, value in components.items() if value[0] == arguments.sram}
    if not srams or not stripes.get("VDD"):
        print(f"FAIL no {arguments.sram} or no VDD straps on M5 in {arguments.def_file}")
        return 1

    print(f"{'group':<28}{'count':>6}{'median x':>10}{'median y':>10}{'min x':>9}{'max x':>9}")
    places = {}
    for label, pattern in GROUPS.items():
        cells = [value for name, value in components.items() if pattern.match(name)]
        places[label] = cells
    data = defaultdict(list)
    for name, value in components.items():
        match = DATA.match(name)
        if match:
            bank, kind, bit = match.groups()
            data[f"bank{bank} {kind.replace('_q', '')} {'bits 255:0' if int(bit) < 256 else 'bits 511:256'}"].append(value)
    places.update(sorted(data.items()))
    for label, cells in places.items():
        if not cells:
            print(f"FAIL no registers of {label}")
            return 1
        xs = [cell[1] for cell in cells]
        ys = [cell[2] for cell in cells]
        print(f"{label:<28}{len(cells):>6}{statistics.median(xs):>10.2f}{statistics.median(ys):>10.2f}"
              f"{min(xs):>9.2f}{max(xs):>9.2f}")

    sequencer = (statistics.median(c[1] for c in places["sequencer"]), statistics.median(c[2] for c in places["sequencer"]))
    for bank in (0, 1):
        cells = places[f"bank{bank} C1"]
        centre = (statistics.mean(c[1] for c in cells), statistics.mean(c[2] for c in cells))
        print(f"sequencer to bank{bank} C1, x plus y: {abs(centre[0] - sequencer[0]) + abs(centre[1] - sequencer[1]):.1f} um")

    print(f"{'SRAM':<36}{'orient':>7}{'x1':>9}{'x2':>9}{'VDD M5':>8}{'VSS M5':>8}")
    for name, (master, x, y, orient) in sorted(srams.items()):
        x2, y2 = x + width, y + height
        counts = []
        for net in ("VDD", "VSS"):
            counts.append(sum(1 for sx, sy1, sy2 in stripes[net]
                              if x < sx < x2 and min(sy1, sy2) < y2 and max(sy1, sy2) > y))
        print(f"{name:<36}{orient:>7}{x:>9.3f}{x2:>9.3f}{counts[0]:>8}{counts[1]:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
