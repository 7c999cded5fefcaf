#!/usr/bin/env python3
# ==============================================================================
# ir_map.py : static IR drop map of the memory column
# ==============================================================================
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import memory_column  # noqa: E402

PIXELS_PER_UM = 4
SCALE = [(0.0, (40, 40, 160)), (0.5, (40, 170, 80)), (0.8, (230, 200, 40)), (1.0, (220, 40, 40))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(first, second))
    return SCALE[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_drops(path, supply):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drops.append((float(row["X location"]), float(row["Y location"]), supply - float(row["Voltage"])))
    if not drops:
        raise ValueError(f"no voltages in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="IR drop map of the memory column, one panel a layout.")
    parser.add_argument("--panel", nargs=5, action="append", required=True,
                        metavar=("NAME", "DEF", "VOLTAGE_CSV", "SRAM", "SRAM_LEF"))
    parser.add_argument("--x-range", nargs=2, type=float, default=(75.0, 196.0))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--halo", type=float, default=1.08, help="SRAM halo in x, in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    x1, x2 = arguments.x_range
    panels = []
    top = 0.0
    for name, def_file, voltages, sram, lef in arguments.panel:
        _, components, stripes = memory_column.read_def(def_file)
        size = re.search(rf"MACRO {sram}\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S)
        if not size or not stripes.get("VDD"):
            print(f"FAIL {name}: no size of {sram} or no VDD straps")
            return 1
        width, height = float(size.group(1)), float(size.group(2))
        srams = [(x, y, x + width, y + height) for master, x, y, _ in components.values() if master == sram]
        drops = [drop for drop in read_drops(voltages, arguments.supply) if x1 <= drop[0] <= x2]
        straps = [(x, min(a, b), max(a, b)) for x, a, b in stripes["VDD"] if x1 <= x <= x2]
        over_sram = sum(1 for x, a, b in straps if any(s[0] < x < s[2] and a < s[3] and b > s[1] for s in srams))
        in_halo = sum(1 for x, a, b in straps
                      if any(s[0] - arguments.halo <= x <= s[0] or s[2] <= x <= s[2] + arguments.halo
                             for s in srams if a < s[3] and b > s[1]))
        peak = max(drop for _, _, drop in drops)
        top = max(top, peak)
        print(f"{name}: {len(drops)} cell supply pins, largest drop {1000 * peak:.2f} mV "
              f"({100 * peak / arguments.supply:.3f}%), {len(straps)} M5 VDD straps, {over_sram} over SRAMs, "
              f"{len(straps) - over_sram - in_halo} over rows, {in_halo} in an SRAM's halo")
        panels.append((name, drops, srams, straps, max(y for _, y, _ in drops)))

    gap = 8
    panel_width = int((x2 - x1) * PIXELS_PER_UM)
    panel_height = int(max(panel[4] for panel in panels) * PIXELS_PER_UM) + 2
    width = len(panels) * panel_width + (len(panels) - 1) * gap
    pixels = [(0, 0, 0)] * (width * panel_height)

    def put(px, py, value):
        if 0 <= px < width and 0 <= py < panel_height:
            pixels[(panel_height - 1 - py) * width + px] = value

    for index, (name, drops, srams, straps, _) in enumerate(panels):
        left = index * (panel_width + gap)
        for x, y, drop in drops:
            px, py = left + int((x - x1) * PIXELS_PER_UM), int(y * PIXELS_PER_UM)
            for dx in range(2):
                for dy in range(2):
                    put(px + dx, py + dy, colour(drop / top))
        for sx1, sy1, sx2, sy2 in srams:
            for px in range(int((max(sx1, x1) - x1) * PIXELS_PER_UM), int((min(sx2, x2) - x1) * PIXELS_PER_UM)):
                put(left + px, int(sy1 * PIXELS_PER_UM), (150, 150, 150))
                put(left + px, int(sy2 * PIXELS_PER_UM) - 1, (150, 150, 150))
            for sx in (sx1, sx2):
                if x1 <= sx <= x2:
                    for py in range(int(sy1 * PIXELS_PER_UM), int(sy2 * PIXELS_PER_UM)):
                        put(left + int((sx - x1) * PIXELS_PER_UM), py, (150, 150, 150))
        for x, a, b in straps:
            for py in range(int(a * PIXELS_PER_UM), int(b * PIXELS_PER_UM), 2):
                put(left + int((x - x1) * PIXELS_PER_UM), py, (255, 255, 255))
    write_png(arguments.output, pixels, width, panel_height)
    print(f"map of {', '.join(panel[0] for panel in panels)} written to {arguments.output}, "
          f"colour from no drop (blue) to {1000 * top:.2f} mV (red)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
