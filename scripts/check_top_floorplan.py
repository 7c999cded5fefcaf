#!/usr/bin/env python3
# ==============================================================================
# check_top_floorplan.py : placed top against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict, deque

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The die is sized for 52% at placement, by the plan's measure: top cells, taps
# and SRAMs over the core outside the tile footprints. Rounding of the die
# height to two rows and the repair estimate leave one point either way.
ASPECT = 1.5
UTILIZATION_LOW = 51.0
UTILIZATION_HIGH = 53.0
CHANNEL_MAX_UM = 12.0
TAP_DISTANCE_UM = 25.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
TAP_CLASS = "CORE WELLTAP"

NORTH_PINS = re.compile(r"^(rtr_.*|clk|rst_n|ring_clk|ring_rst_n)$")
SOUTH_PINS = re.compile(r"^ins_.*$")
WEST_PINS = re.compile(r"^(ring_in_.*|scan_in.*|scan_en)$")
EAST_PINS = re.compile(r"^(ring_out_.*|scan_out.*|scan_en_out)$")
EDGE_LAYERS = {"north": "M5", "south": "M5", "west": "M6", "east": "M6"}

MIRRORED_X = {"FS", "S"}

# Every release has four 256x128 SRAMs a bank, facing each other in pairs
# across two pin channels. The wide-memory derivative has two 256x256 SRAMs a
# bank, back to back on the column's centre line, with the channels outside.
SRAM = os.environ.get("TXE_SRAM_MACRO", "fakeram_256x128")
WIDE = SRAM == "fakeram7_256x256"
SRAMS_PER_BANK = 2 if WIDE else 4


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": "", "rects": []}
            elif pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "RECT":
                macros[macro]["pins"][pin]["rects"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "blockages": [], "supply_layers": set()}
    sections = defaultdict(list)
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        sections[section].append(line)

    units = design["units"]
    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)", text).group(1)
            design["components"][name] = {"master": master, "x": float(x) / units, "y": float(y) / units,
                                          "orient": orient, "status": status}
    for text in statements(sections["PINS"]):
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][name] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "special": "+ SPECIAL" in text,
        }
    for text in statements(sections["NETS"]):
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    for text in statements(sections["SPECIALNETS"]):
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", text))
    design["regions"] = {}
    for text in statements(sections["REGIONS"]):
        match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["regions"][match.group(1)] = tuple(float(value) / units for value in match.groups()[1:])
    for text in statements(sections["BLOCKAGES"]):
        match = re.search(r"- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match and "+ SOFT" not in text and "+ PARTIAL" not in text:
            design["blockages"].append(tuple(float(value) / units for value in match.groups()))
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second, margin=1e-4):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def grow(rect, dx, dy):
    return (rect[0] - dx, rect[1] - dy, rect[2] + dx, rect[3] + dy)


def pin_edge(component, macros):
    # The edge of a placed macro that holds its signal pins, from the LEF
    # shapes and the orientation (only N, FN, FS and S occur at the top).
    macro = macros[component["master"]]
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"].values():
        if pin["direction"] == "INOUT":
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            if y2 >= height - 1e-3:
                edges.add("north")
            elif y1 <= 1e-3:
                edges.add("south")
            elif x1 <= 1e-3:
                edges.add("west")
            elif x2 >= width - 1e-3:
                edges.add("east")
    if len(edges) != 1:
        return None
    edge = edges.pop()
    flip_y = component["orient"] in ("FS", "S")
    flip_x = component["orient"] in ("FN", "S")
    if flip_y and edge in ("north", "south"):
        edge = {"north": "south", "south": "north"}[edge]
    if flip_x and edge in ("east", "west"):
        edge = {"east": "west", "west": "east"}[edge]
    return edge


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.failures += 1


def check_outline(design, report):
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / design["units"], (y2 - y1) / design["units"]
    report.check(abs(width / height - ASPECT) < 0.005 and width > height,
                 f"die {width:.3f} x {height:.3f} um is {ASPECT}:1, long side east-west")
    return width, height


def check_macros(design, macros, settings, report, width, height):
    components = design["components"]
    tiles = {int(re.search(r"u_tile(\d)", name).group(1)): name
             for name, component in components.items() if component["master"] == "txe_tile"}
    srams = {}
    for name, component in components.items():
        if component["master"] == SRAM:
            bank = int(re.search(r"u_bank(\d)", name).group(1))
            index = int(re.search(r"sram\\?\[(\d)", name).group(1))
            srams[(bank, index)] = name
    report.check(sorted(tiles) == list(range(8)), f"8 tiles u_tile0 to u_tile7 ({len(tiles)} found)")
    report.check(len(srams) == 2 * SRAMS_PER_BANK, f"{2 * SRAMS_PER_BANK} {SRAM} in two banks ({len(srams)} found)")
    if len(tiles) != 8 or len(srams) != 2 * SRAMS_PER_BANK:
        return None

    boxes = {name: box(components[name], macros) for name in list(tiles.values()) + list(srams.values())}
    for name, rect in boxes.items():
        inside = rect[0] >= 0 and rect[1] >= 0 and rect[2] <= width + 1e-6 and rect[3] <= height + 1e-6
        fixed = components[name]["status"] in ("FIXED", "FIRM")
        report.check(inside and fixed, f"{name} is fixed inside the die")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check(not clashes, f"macros overlap nothing {clashes[:2] if clashes else ''}")

    # Tiles: quads, rows, mirroring and pin edges
    tile_box = {k: boxes[tiles[k]] for k in range(8)}
    rows_y = sorted({round(tile_box[k][1], 3) for k in range(8)})
    report.check(len(rows_y) == 2, "tiles stand in two rows")
    for k in range(8):
        component = components[tiles[k]]
        north = k % 2 == 0
        orient_ok = component["orient"] in (MIRRORED_X if north else {"N"})
        report.check(orient_ok, f"u_tile{k} in the {'north' if north else 'south'} row is "
                     f"{'MX' if north else 'R0'} ({component['orient']})")
        edge = pin_edge(component, macros)
        report.check(edge == ("south" if north else "north"), f"u_tile{k} pins face the channel ({edge})")
        row_ok = (tile_box[k][1] == max(tile_box[j][1] for j in range(8))) == north
        report.check(row_ok, f"u_tile{k} is in the {'north' if north else 'south'} row")
    west_edge = max(tile_box[k][2] for k in range(4))
    east_edge = min(tile_box[k][0] for k in range(4, 8))
    columns = [sorted({round(tile_box[k][0], 3) for k in (2 * c, 2 * c + 1)}) for c in range(4)]
    report.check(all(len(column) == 1 for column in columns)
                 and [column[0] for column in columns] == sorted(column[0] for column in columns),
                 "tile k stands in column k/2 from the west")

    gaps = []
    for left, right in ((0, 2), (4, 6)):
        for k in (0, 1):
            gaps.append(tile_box[right + k][0] - tile_box[left + k][2])
    for k in range(0, 8, 2):
        gaps.append(tile_box[k][1] - tile_box[k + 1][3])
    report.check(all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps),
                 f"channels between tiles at most {CHANNEL_MAX_UM} um (widest {max(gaps):.3f})")

    # SRAMs: memory column, banks and pin edges facing the pin channels
    channel_y = (max(tile_box[k][3] for k in range(1, 8, 2)) + min(tile_box[k][1] for k in range(0, 8, 2))) / 2
    for (bank, index), name in sorted(srams.items()):
        rect = boxes[name]
        in_column = rect[0] >= west_edge and rect[2] <= east_edge
        north = rect[1] > channel_y
        report.check(in_column and north == (bank == 0),
                     f"{name} in the memory column, {'north' if bank == 0 else 'south'} of the spine")
        edge = pin_edge(components[name], macros)
        facing = ("west" if index == 0 else "east") if WIDE else ("east" if index % 2 == 0 else "west")
        report.check(edge == facing, f"{name} pin edge faces its pin channel ({edge})")
    if WIDE:
        centre = (west_edge + east_edge) / 2
        for bank in (0, 1):
            west, east = boxes[srams[(bank, 0)]], boxes[srams[(bank, 1)]]
            report.check(abs(east[0] - west[2]) < 1e-3, f"bank {bank} SRAMs abut back to back ({east[0] - west[2]:.3f} um)")
            report.check(abs(east[0] - centre) <= 0.054,
                         f"bank {bank} SRAMs meet on the column's centre line ({east[0]:.3f} against {centre:.3f} um)")
            channels = (west[0] - west_edge, east_edge - east[2])
            report.check(all(channel > 0 for channel in channels),
                         f"bank {bank} pin channels and edge strips are {channels[0]:.3f} and {channels[1]:.3f} um")
        check_regions(design, report)
        return boxes, tile_box
    for bank in (0, 1):
        order = sorted(range(4), key=lambda index: boxes[srams[(bank, index)]][0])
        report.check(order == [0, 1, 2, 3], f"bank {bank} SRAMs in order west to east")
        for left in (0, 2):
            gap = boxes[srams[(bank, left + 1)]][0] - boxes[srams[(bank, left)]][2]
            report.check(0 < gap <= CHANNEL_MAX_UM, f"bank {bank} pin channel {left // 2} is {gap:.3f} um")
    return boxes, tile_box


# The wide-memory derivative holds each bank's address and control registers
# in a region in the spine, and each SRAM's read and write data registers in
# a region over its pin channel. A register placed outside its region means
# that the placer did not hold it there.
WIDE_REGIONS = [
    (f"bank{bank}_control", re.compile(rf"^u_bank{bank}\.()(?:enable_q|write_q|row_q\\?\[\d\\?\])\$"), None, 10)
    for bank in (0, 1)
] + [
    (f"bank{bank}_channel{index}", re.compile(rf"^u_bank{bank}\.(?:read_data|write_data_q)\\?\[(\d+)\\?\]\$"), index, 512)
    for bank in (0, 1) for index in (0, 1)
]


def check_regions(design, report):
    for name, pattern, half, count in WIDE_REGIONS:
        region = design["regions"].get(name)
        report.check(region is not None, f"region {name} in the layout")
        if region is None:
            continue
        members = outside = 0
        for instance, component in design["components"].items():
            match = pattern.match(instance)
            if not match or (half is not None and int(match.group(1)) // 256 != half):
                continue
            members += 1
            x, y = component["x"], component["y"]
            if not (region[0] - 1e-3 <= x <= region[2] + 1e-3 and region[1] - 1e-3 <= y <= region[3] + 1e-3):
                outside += 1
        report.check(members == count and outside == 0,
                     f"region {name} holds its {count} registers ({members} found, {outside} outside)")


def check_cells(design, macros, settings, report, boxes, tile_box):
    components = design["components"]
    halo_x = float(settings.get("halo_x", 0))
    halo_y = float(settings.get("halo_y", 0))
    keepouts = [grow(rect, halo_x, halo_y) for rect in boxes.values()]

    # Hard blockages over the gaps between tile columns
    for left, right in ((0, 2), (4, 6)):
        for k in (0, 1):
            gap = (tile_box[left + k][2], tile_box[left + k][1], tile_box[right + k][0], tile_box[left + k][3])
            covered = any(b[0] <= gap[0] + 1e-3 and b[2] >= gap[2] - 1e-3 and b[1] <= gap[1] + 1e-3
                          and b[3] >= gap[3] - 1e-3 for b in design["blockages"])
            report.check(covered, f"hard blockage over the gap beside u_tile{left + k}")

    cells = []
    taps = defaultdict(list)
    tile_area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in tile_box.values())
    cell_area = sram_area = 0.0
    for name, component in components.items():
        macro = macros.get(component["master"])
        if macro is None:
            report.check(False, f"{component['master']} has no LEF")
            continue
        if macro["class"].startswith("BLOCK"):
            if component["master"] == SRAM:
                sram_area += macro["size"][0] * macro["size"][1]
            continue
        cell_area += macro["size"][0] * macro["size"][1]
        rect = box(component, macros)
        if macro["class"] == TAP_CLASS:
            taps[round(rect[1], 3)].append((rect[0] + rect[2]) / 2)
        else:
            cells.append((name, rect))

    in_keepout = [name for name, rect in cells if any(overlap(rect, keepout) for keepout in keepouts)]
    report.check(not in_keepout, f"no cell in a macro halo ({len(in_keepout)} found {in_keepout[:3]})")
    in_blockage = [name for name, rect in cells if any(overlap(rect, b) for b in design["blockages"])]
    report.check(not in_blockage, f"no cell in a hard blockage ({len(in_blockage)} found {in_blockage[:3]})")

    far = []
    for name, rect in cells:
        centre = (rect[0] + rect[2]) / 2
        row_taps = taps.get(round(rect[1], 3), [])
        if not row_taps or min(abs(centre - x) for x in row_taps) > TAP_DISTANCE_UM:
            far.append(name)
    report.check(not far, f"every cell within {TAP_DISTANCE_UM} um of a tap in its row ({len(far)} beyond)")

    empty_rows = []
    units = design["units"]
    for x, y, sites, step in design["rows"]:
        x1, x2, y1 = x / units, (x + sites * step) / units, y / units
        if not any(x1 <= tap < x2 for tap in taps.get(round(y1, 3), [])):
            empty_rows.append((x1, y1))
    report.check(not empty_rows, f"a tap in every row segment ({len(empty_rows)} without)")

    x1, y1, x2, y2 = [value / units for value in design["die"]]
    core = None
    if design["rows"]:
        core = (x2 - x1 - 2 * float(settings.get("core_margin", 0))) * (y2 - y1 - 2 * float(settings.get("core_margin", 0)))
    if core:
        utilization = 100.0 * (cell_area + sram_area) / (core - tile_area)
        report.check(UTILIZATION_LOW <= utilization <= UTILIZATION_HIGH,
                     f"top utilization {utilization:.1f}% (cells and taps {cell_area:.1f} um2, SRAMs "
                     f"{sram_area:.1f} um2, core outside tiles {core - tile_area:.1f} um2), target 52%")


def check_pins(design, report, width, height):
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in sorted(pins.items()):
        if NORTH_PINS.match(name):
            edge = "north"
        elif SOUTH_PINS.match(name):
            edge = "south"
        elif WEST_PINS.match(name):
            edge = "west"
        elif EAST_PINS.match(name):
            edge = "east"
        else:
            report.check(False, f"pin {name} belongs to no edge")
            continue
        x, y = pin["x"], pin["y"]
        actual = ("north" if abs(y - height) < 0.5 else "south" if y < 0.5 else
                  "west" if x < 0.5 else "east" if abs(x - width) < 0.5 else None)
        if actual != edge or pin["layer"] != EDGE_LAYERS[edge]:
            report.check(False, f"pin {name} on the {edge} edge on {EDGE_LAYERS[edge]} "
                         f"({actual}, {pin['layer']})")
    report.check(True, f"{len(pins)} signal pins checked for edge and layer")

    pairs = [("ring_in_data[%d]" % i, "ring_out_data[%d]" % i) for i in range(8)]
    pairs += [("ring_in_cmd[%d]" % i, "ring_out_cmd[%d]" % i) for i in range(2)]
    pairs += [("scan_in[%d]" % i, "scan_out[%d]" % i) for i in range(9)]
    pairs += [("scan_en", "scan_en_out")]
    apart = [(west, east) for west, east in pairs
             if west not in pins or east not in pins or pins[west]["y"] != pins[east]["y"]
             or pins[west]["layer"] != pins[east]["layer"]]
    report.check(not apart, f"ring and scan pins at identical offsets west and east ({apart[:2]})")

    supply = [pin for pin in design["pins"].values() if pin["special"]]
    report.check(supply and all(pin["layer"] == "M9" for pin in supply), "supply pins are the M9 straps")


def check_layers(design, settings, report):
    def top_of(layers):
        return max(int(number) for number in re.findall(r"M(\d+)", layers))
    signal = settings.get("signal_layers", "")
    clock = settings.get("clock_layers", "")
    report.check(signal and top_of(signal) <= TOP_SIGNAL_LAYER and clock and top_of(clock) <= TOP_SIGNAL_LAYER,
                 f"signal and clock routing within M1 to M{TOP_SIGNAL_LAYER} ({signal}, {clock})")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if not pin["special"]}
    report.check(all(int(layer[1:]) <= TOP_SIGNAL_LAYER for layer in pin_layers if layer),
                 f"signal pins within M1 to M{TOP_SIGNAL_LAYER}")
    report.check(SUPPLY_LAYERS <= design["supply_layers"],
                 f"power grid reaches M8 and M9 ({sorted(design['supply_layers'])})")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def check_chains(design, macros, report, spares=None):
    components = design["components"]
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            loads[net].append((instance, pin))

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        macro = macros.get(components[instance]["master"], {"pins": {}})
        return macro["pins"].get(pin, {}).get("direction", "")

    def repeater(instance):
        return re.match(r"(BUF|INV|HB|CKINV|CKBUF)", components[instance]["master"]) is not None

    def output_net(instance):
        for pin in ("Y", "GCLK", "Q"):
            if (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None

    def reach(net, wanted):
        # Loads reached from a net through buffers and inverters
        found, queue, seen = [], deque([net]), {net}
        while queue:
            for instance, pin in loads[queue.popleft()]:
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    if instance == "PIN":
                        found.append((instance, pin))
                    continue
                if repeater(instance):
                    following = output_net(instance)
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
                elif wanted(instance, pin):
                    found.append((instance, pin))
        return found

    def clock_flops(port):
        flops, queue, seen = set(), deque([design["pins"][port]["net"]]), set()
        while queue:
            for instance, pin in loads[queue.popleft()]:
                if instance == "PIN":
                    continue
                master = components[instance]["master"]
                following = None
                if (master.startswith("SDF") or master.startswith("DLL")) and pin == "CLK":
                    flops.add(instance)
                elif master.startswith("ICG") and pin == "CLK":
                    following = pin_net.get((instance, "GCLK"))
                elif repeater(instance):
                    following = output_net(instance)
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
        return flops

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    # Revision B's spare flops stand in no chain and are left out of the
    # chain checks.
    spare_flops = {name for name in scan_flops if spares and fnmatch.fnmatchcase(name, spares)}
    if spares:
        report.check(bool(spare_flops), f"spare flops {spares} found ({len(spare_flops)})")
    scan_flops -= spare_flops
    domains = {"clk": clock_flops("clk"), "ring_clk": clock_flops("ring_clk")}
    chained = defaultdict(int)

    # A chain ends in a lock-up latch, open while its clock is low, whose
    # output reaches the chain's scan output. Other latches, such as those on
    # ring_out, are functional loads and no chain step.
    def chain_step_to(port_out):
        def chain_step(instance, pin):
            master = components[instance]["master"]
            if master.startswith("DLL") and pin == "D":
                latch_out = pin_net.get((instance, "Q"))
                return latch_out is not None and ("PIN", port_out) in reach(latch_out, lambda i, p: False)
            return (master.startswith("SDF") and pin == "SI") or (master == "txe_tile" and pin == "scan_in")
        return chain_step

    for k in range(9):
        port_in, port_out = f"scan_in[{k}]", f"scan_out[{k}]"
        net = design["pins"].get(port_in, {}).get("net")
        flops, tiles, latches, problem, last = [], [], [], None, None
        while problem is None:
            following = [load for load in reach(net, chain_step_to(port_out)) if load[0] != "PIN" or load[1] == port_out]
            if len(following) != 1:
                problem = f"{len(following)} successors after {last or port_in}"
                break
            instance, pin = following[0]
            if instance == "PIN":
                if pin != port_out:
                    problem = f"ends on {pin}"
                break
            if instance in flops or instance in tiles:
                problem = f"loops at {instance}"
                break
            if components[instance]["master"] == "txe_tile":
                tiles.append(instance)
                net = pin_net.get((instance, "scan_out"))
            elif components[instance]["master"].startswith("DLL"):
                if latches:
                    problem = f"a second latch {instance}"
                    break
                latches.append(instance)
                net = pin_net.get((instance, "Q"))
            else:
                if latches:
                    problem = f"{instance} after the lock-up latch"
                    break
                flops.append(instance)
                net = pin_net.get((instance, "QN"))
            last = instance
            if net is None:
                problem = f"{instance} has no scan output net"
        for flop in flops:
            chained[flop] += 1
        domain = "ring_clk" if k == 8 else "clk"
        wrong_clock = [flop for flop in flops if flop not in domains[domain]]
        expected_tiles = [] if k == 8 else [f"u_tile{k}"]
        report.check(problem is None and tiles == expected_tiles and not wrong_clock and flops,
                     f"chain {k}: {port_in} to {port_out} through {tiles or 'no tile'} and {len(flops)} "
                     f"flops on {domain}" + (f": {problem}" if problem else "")
                     + (f", {len(wrong_clock)} on another clock" if wrong_clock else ""))
        if flops:
            report.check("first_stage" not in flops[-1], f"chain {k} does not end on a synchronizer's first stage")
        report.check(len(latches) == 1 and latches[0] in domains[domain],
                     f"chain {k} ends in one lock-up latch on {domain} ({', '.join(latches) or 'none'})")

    report.check(not any(chained[flop] for flop in spare_flops),
                 f"no spare flop in a chain ({sum(1 for flop in spare_flops if chained[flop])} found)")
    missing = sorted(flop for flop in scan_flops if chained[flop] != 1)
    report.check(not missing, f"every scan flop in exactly one chain ({len(scan_flops)} scan flops, "
                 f"{len(missing)} not, such as {missing[:2]})")

    enable = design["pins"]["scan_en"]["net"]
    enabled = {instance for instance, pin in reach(enable, lambda instance, pin: pin == "SE")}
    report.check(scan_flops <= enabled, f"scan_en reaches every scan flop ({len(scan_flops - enabled)} not)")
    outputs = reach(enable, lambda instance, pin: False)
    report.check(("PIN", "scan_en_out") in outputs, "scan_en reaches scan_en_out through buffers")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold the placed top to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--spares", help="name pattern of spare flops, which stand in no chain")
    arguments = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.settings)
        width, height = check_outline(design, report)
        placed = check_macros(design, macros, settings, report, width, height)
        if placed:
            check_cells(design, macros, settings, report, *placed)
        check_pins(design, report, width, height)
        check_layers(design, settings, report)
        check_chains(design, macros, report, arguments.spares)
    except (OSError, KeyError, ValueError, TypeError, AttributeError) as fault:
        report.check(False, f"check could not run: {fault!r}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
