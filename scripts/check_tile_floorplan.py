#!/usr/bin/env python3
# ==============================================================================
# check_tile_floorplan.py : placed tile against floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The tile is sized for 58% once routed. The placed tile still lacks the clock
# tree and hold repair, which the floorplan allows 6 points for, so a placed
# utilization from 52% to 58% is on target.
UTILIZATION_LOW = 52.0
UTILIZATION_HIGH = 58.0
TAP_DISTANCE_UM = 30.0
TILE_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TAP_CLASS = "CORE WELLTAP"


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    directions = {}
    for path in paths:
        macro = layer = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                macros[site] = {"class": "SITE", "size": (float(words[1]), float(words[3])), "inputs": [], "outputs": []}
                site = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                pin = None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                direction = words[1].rstrip(";")
                if direction == "INPUT":
                    macros[macro]["inputs"].append(pin)
                elif direction == "OUTPUT":
                    macros[macro]["outputs"].append(pin)
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer:
                directions[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif macro and words[0] == "CLASS":
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros, directions


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set()}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                placed = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": words[2], "placed": placed}
    elif section == "PINS":
        pin = {"net": None, "use": "SIGNAL", "layers": [], "placed": None, "boxes": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["boxes"].append([float(words[index + k]) for k in (3, 4, 7, 8)])
            elif word in ("PLACED", "FIXED"):
                pin["placed"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = pin
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][name] = [(owner.replace("\\", ""), pin) for owner, pin in connections]
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])


def read_settings(path):
    text = open(path).read()
    settings = dict(re.findall(r"^set\s+(\w+)\s+(\S+)", text, re.MULTILINE))
    return settings


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_utilization(design, macros, faults):
    units = design["units"]
    core = 0.0
    for site, x, y, count, step in design["rows"]:
        core += count * step / units * macros[site]["size"][1]
    cells = 0.0
    for component in design["components"].values():
        view = macros.get(component["master"])
        if view is None:
            faults.append(f"no LEF view for {component['master']}")
            continue
        if view["class"].startswith("CORE SPACER"):
            continue
        width, height = view["size"]
        cells += width * height
    utilization = 100.0 * cells / core
    print(f"utilization        {utilization:6.2f} %  (target {UTILIZATION_LOW:.0f} to {UTILIZATION_HIGH:.0f} % placed, 58 % routed)")
    if not UTILIZATION_LOW <= utilization <= UTILIZATION_HIGH:
        faults.append(f"utilization {utilization:.2f} % is outside {UTILIZATION_LOW} to {UTILIZATION_HIGH} %")


def check_pins(design, directions, faults):
    units = design["units"]
    top = design["die"][3]
    signal = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            for layer in pin["layers"]:
                if layer not in TILE_LAYERS:
                    faults.append(f"supply pin {name} on {layer}")
            continue
        signal += 1
        if pin["placed"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        y = pin["placed"][1]
        edge = max(y + box[3] for box in pin["boxes"])
        if abs(edge - top) > 0.5:
            faults.append(f"pin {name} is not on the north edge (top at {edge / units:.3f} um, die top {top / units:.3f} um)")
        for layer in pin["layers"]:
            if layer not in TILE_LAYERS or directions.get(layer) != "VERTICAL":
                faults.append(f"pin {name} is on {layer}, not a vertical layer within M1 to M5")
    print(f"signal pins        {signal:6d}    (all on the north edge, vertical layers within M1 to M5)")


def check_layers(design, settings, faults):
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key)
        if value is None:
            faults.append(f"the flow settings have no {key}")
            continue
        low, high = value.split("-")
        if low not in TILE_LAYERS or high not in TILE_LAYERS:
            faults.append(f"{key} {value} leaves M1 to M5")
        print(f"{key:18s} {value:>6s}    (within M1 to M5)")
    for layer in sorted(design["special_layers"]):
        if layer not in TILE_LAYERS:
            faults.append(f"supply wires on {layer}")


def check_chain(design, macros, faults):
    components = design["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    loads = defaultdict(list)
    drives = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                loads[net].append(("PIN", pin))
            elif pin in ("QN", "Q", "Y"):
                drives[(owner, pin)] = net
            else:
                loads[net].append((owner, pin, components[owner]["master"]))

    def reach(net, pin_name):
        # Sinks of the pin kind, behind the buffers and inverters (any cell
        # with the one input A and the one output Y) that repair may have
        # put on the net.
        found = []
        for load in loads.get(net, []):
            if load[0] == "PIN":
                if load[1] == pin_name:
                    found.append(("PIN", load[1]))
                continue
            owner, pin, master = load
            view = macros[master]
            if pin == pin_name and owner in flops:
                found.append((owner, pin))
            elif view["inputs"] == ["A"] and view["outputs"] == ["Y"] and pin == "A":
                found += reach(drives.get((owner, "Y")), pin_name)
        return found

    if "scan_in" not in design["pins"] or "scan_en" not in design["pins"]:
        faults.append("no scan_in or scan_en pin")
        return
    chain = []
    seen = set()
    net = design["pins"]["scan_in"]["net"]
    while True:
        steps = reach(net, "SI") + reach(net, "scan_out")
        if len(steps) != 1:
            faults.append(f"scan chain forks or stops after {len(chain)} flops (net {net}, {len(steps)} next steps)")
            return
        owner, pin = steps[0]
        if owner == "PIN":
            break
        if owner in seen:
            faults.append(f"scan chain loops at {owner}")
            return
        seen.add(owner)
        chain.append(owner)
        net = drives.get((owner, "QN"))
    missing = len(flops) - len(chain)
    print(f"scan chain         {len(chain):6d}    flops from scan_in to scan_out, {missing} scan flops outside it")
    if missing:
        faults.append(f"{missing} scan flops are not on the chain")
    enabled = {owner for owner, pin in reach(design["pins"]["scan_en"]["net"], "SE")}
    if enabled != flops:
        faults.append(f"{len(flops - enabled)} scan flops have no scan_en on SE")


def check_taps(design, macros, faults):
    units = design["units"]
    taps = defaultdict(list)
    cells = []
    for name, component in design["components"].items():
        view = macros.get(component["master"], {"class": "", "size": (0.0, 0.0)})
        if component["placed"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, orient = component["placed"]
        centre = x / units + view["size"][0] / 2
        if view["class"] == TAP_CLASS:
            taps[y].append(centre)
        elif not view["class"].startswith("CORE SPACER"):
            cells.append((name, y, centre))
    far = 0
    for name, y, centre in cells:
        nearest = min((abs(centre - tap) for tap in taps.get(y, [])), default=float("inf"))
        if nearest > TAP_DISTANCE_UM:
            far += 1
            if far <= 5:
                faults.append(f"{name} is {nearest:.1f} um from the nearest tap in its row")
    print(f"cells beyond taps  {far:6d}    (every cell within {TAP_DISTANCE_UM:.0f} um of a tap in its row)")
    if far > 5:
        faults.append(f"{far} cells in all are beyond {TAP_DISTANCE_UM:.0f} um of a tap")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    lef = os.path.join(arguments.platform, "lef")
    macros, directions = read_lef([
        os.path.join(lef, "asap7_tech_1x_201209.lef"),
        os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef, "asap7sc7p5t_28_R_1x_220121a.lef"),
        os.path.join(lef, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    ])
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    if design["die"] is None or not design["rows"] or not design["components"]:
        sys.exit(f"FAIL {arguments.def_file}: no die, rows or components")

    faults = []
    check_utilization(design, macros, faults)
    check_pins(design, directions, faults)
    check_layers(design, settings, faults)
    check_chain(design, macros, faults)
    check_taps(design, macros, faults)

    for fault in faults:
        print(f"  fault: {fault}")
    if faults:
        print(f"FAIL {arguments.def_file}: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS {arguments.def_file}")


if __name__ == "__main__":
    main()
