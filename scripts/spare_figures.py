#!/usr/bin/env python3
# ==============================================================================
# spare_figures.py : spare groups and their reach on one level
# ==============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

import design_views
from design_views import ViewError

# Kinds in the order of the report: instance name, label and master
KINDS = [
    ("inv", "inverter", re.compile(r"^INVx")),
    ("buf", "buffer", re.compile(r"^BUFx")),
    ("nand2", "NAND2", re.compile(r"^NAND2x")),
    ("nor2", "NOR2", re.compile(r"^NOR2x")),
    ("aoi22", "AOI22", re.compile(r"^AOI22x")),
    ("oai22", "OAI22", re.compile(r"^OAI22x")),
    ("xnor2", "XNOR2", re.compile(r"^XNOR2x")),
    ("flop", "scan flop", re.compile(r"^SDF")),
    ("tielo", "tie-low", re.compile(r"^TIELO")),
    ("tiehi", "tie-high", re.compile(r"^TIEHI")),
]
LABELS = {kind: label for kind, label, _ in KINDS}
MASTERS = {kind: master for kind, _, master in KINDS}
TIE_NETS = {"tielo": "low", "tiehi": "high"}

SPARE = re.compile(r"^spare_(\d+)_([a-z]+[0-9]*)_(\d+)$")
UNMEASURED_CLASSES = ("CORE SPACER", "CORE WELLTAP")
FAULTS_SHOWN = 12
BUCKET_UM = 14.0


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_layout(path):
    """Components with their places, and the pin connections of every net."""
    layout = {"units": None, "components": {}, "nets": {}}
    declared = {}
    section = None
    statement, start = [], 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["units"] = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    if layout["units"] is None:
                        raise ViewError(f"{path}:{number}: {words[0]} before UNITS")
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if not statement and words[:2] == ["END", section]:
                section = None
                continue
            if not statement:
                start = number
            statement.append(line.strip())
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            added = add_component(layout, text) if section == "COMPONENTS" else add_net(layout, text)
            if not added:
                raise ViewError(f"{path}:{start}: unparsed {section[:-1].lower()}: {text[:100]}")
    if layout["units"] is None:
        raise ViewError(f"{path}: no UNITS DISTANCE MICRONS")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in declared:
            raise ViewError(f"{path}: no {section} section")
        if len(layout[key]) != declared[section]:
            raise ViewError(f"{path}: {section} declares {declared[section]} but holds {len(layout[key])}")
    return layout


def add_component(layout, text):
    match = re.fullmatch(r"- (\S+) (\S+)((?: \+ .*)?) ;", text)
    place = match and re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW])\b", match.group(3))
    if not place:
        return False
    units = layout["units"]
    layout["components"][match.group(1).replace("\\", "")] = {
        "master": match.group(2),
        "x": int(place.group(1)) / units,
        "y": int(place.group(2)) / units,
        "orient": place.group(3),
    }
    return True


def add_net(layout, text):
    match = re.fullmatch(r"- (\S+)((?: \( \S+ \S+ \))*)(?: \+ .*)? ;", text, re.DOTALL)
    if not match:
        return False
    connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    layout["nets"][match.group(1).replace("\\", "")] = [(owner.replace("\\", ""), pin) for owner, pin in connections]
    return True


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def centre(component, macros):
    x1, y1, x2, y2 = box(component, macros)
    return (x1 + x2) / 2, (y1 + y2) / 2


# ------------------------------------------------------------------------------
# Groups and connections
# ------------------------------------------------------------------------------
def find_groups(layout, macros, faults):
    groups = defaultdict(dict)
    for name, component in layout["components"].items():
        view = macros.get(component["master"])
        if view is None or view["size"] is None:
            raise ViewError(f"{component['master']} ({name}) has no LEF view")
        match = SPARE.match(name)
        if not match:
            continue
        group, kind = f"spare_{match.group(1)}", match.group(2)
        if kind not in MASTERS:
            faults["group"].append(f"{name} is of no known kind")
        elif not MASTERS[kind].match(component["master"]):
            faults["group"].append(f"{name} is a {component['master']}, not a {LABELS[kind]}")
        groups[group][name] = kind
    if not groups:
        faults["group"].append("no spare groups")
    for group in sorted(groups):
        present = set(groups[group].values())
        for kind, label, _ in KINDS:
            if kind not in present:
                faults["group"].append(f"group {group} has no {label}")
    return groups


def pin_nets_of(layout):
    pin_nets = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
    return pin_nets


# A spare that an ECO has taken drives one of the ECO's new nets, named with
# its prefix. Its pins are the ECO's, so it is counted apart and left out of
# the connection checks and of the reach.
def find_used(layout, macros, groups, prefix):
    used = {}
    if not prefix:
        return used
    pin_nets = pin_nets_of(layout)
    for members in groups.values():
        for name, kind in members.items():
            pins = macros[layout["components"][name]["master"]]["pins"]
            for pin, view in pins.items():
                net = pin_nets.get((name, pin))
                if view["direction"].upper() == "OUTPUT" and net is not None and net.startswith(prefix):
                    used[name] = net
    return used


def check_connections(layout, macros, groups, faults, used):
    pin_nets = pin_nets_of(layout)

    for group, members in sorted(groups.items()):
        ties = {f"{group}_low", f"{group}_high"}
        for tie in sorted(ties):
            for owner, pin in layout["nets"].get(tie, []):
                if owner not in members:
                    faults["tie"].append(f"net {tie} reaches {owner}/{pin} outside its group")

        for name, kind in sorted(members.items()):
            if name in used:
                continue
            pins = macros[layout["components"][name]["master"]]["pins"]
            for pin, view in sorted(pins.items()):
                direction, use = view["direction"].upper(), view["use"].upper()
                net = pin_nets.get((name, pin))
                if use in ("POWER", "GROUND"):
                    continue
                if kind in TIE_NETS:
                    if direction == "OUTPUT" and net != f"{group}_{TIE_NETS[kind]}":
                        faults["tie"].append(f"{name}/{pin} is on {net or 'no net'}, not {group}_{TIE_NETS[kind]}")
                elif use == "CLOCK":
                    if net is None:
                        faults["input"].append(f"{name}/{pin} has no clock")
                elif direction == "INPUT" and net not in ties:
                    others = [f"{owner}/{other}" for owner, other in layout["nets"].get(net, []) if owner != name]
                    where = f"{net} with {' '.join(others[:2])}{' ...' if len(others) > 2 else ''}" if others else net
                    faults["input"].append(f"{name}/{pin} is on {where or 'no net'}, not on {group}'s tie nets")
                elif direction == "OUTPUT" and net is not None and len(layout["nets"][net]) > 1:
                    faults["output"].append(f"{name}/{pin} drives net {net}")


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
class NearestGrid:
    """Points in square buckets, searched ring by ring outwards."""

    def __init__(self, points, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for point in points:
            self.cells[self.key(point[0], point[1])].append(point)
        columns = [i for i, _ in self.cells]
        rows = [j for _, j in self.cells]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def key(self, x, y):
        return math.floor(x / self.bucket), math.floor(y / self.bucket)

    def nearest(self, x, y):
        column, row = self.key(x, y)
        low_column, high_column, low_row, high_row = self.bounds
        last = max(column - low_column, high_column - column, row - low_row, high_row - row)
        best = None
        for ring in range(last + 1):
            # Every point beyond this ring is at least (ring - 1) buckets away
            if best is not None and best[0] <= ((ring - 1) * self.bucket) ** 2:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for point in self.cells.get((i, j), ()):
                        distance = (point[0] - x) ** 2 + (point[1] - y) ** 2
                        if best is None or distance < best[0]:
                            best = (distance, point)
        return math.sqrt(best[0]), best[1]


def measure_reach(layout, macros, groups, used):
    spare_names = {name for members in groups.values() for name in members}
    places = defaultdict(list)
    for members in groups.values():
        for name, kind in members.items():
            if kind in LABELS and name not in used:
                places[kind].append((*centre(layout["components"][name], macros), name))

    measured = []
    for name, component in layout["components"].items():
        view = macros[component["master"]]
        if name in spare_names or not view["class"].startswith("CORE") or view["class"] in UNMEASURED_CLASSES:
            continue
        measured.append((name, *centre(component, macros)))
    if not measured:
        raise ViewError("no standard cells to measure")

    figures = {}
    for kind in LABELS:
        if not places[kind]:
            continue
        grid = NearestGrid(places[kind], BUCKET_UM)
        largest, total = (-1.0, None), 0.0
        for name, x, y in measured:
            distance, _ = grid.nearest(x, y)
            total += distance
            if distance > largest[0]:
                largest = (distance, (name, x, y))
        figures[kind] = {"largest": largest[0], "cell": largest[1], "mean": total / len(measured)}
    return len(measured), places, figures


def group_spans(layout, macros, groups):
    """Largest width and height of a group's cells, in um."""
    widest = tallest = 0.0
    for members in groups.values():
        boxes = [box(layout["components"][name], macros) for name in members]
        widest = max(widest, max(shape[2] for shape in boxes) - min(shape[0] for shape in boxes))
        tallest = max(tallest, max(shape[3] for shape in boxes) - min(shape[1] for shape in boxes))
    return widest, tallest


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count a level's spare groups and measure their reach.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance to each kind, um")
    parser.add_argument("--used", default="", help="prefix of the nets of an ECO that has taken spares")
    parser.add_argument("--reach-reported", action="store_true",
                        help="print the reach of the spares left without judging it, after an ECO")
    arguments = parser.parse_args()

    faults = defaultdict(list)
    try:
        macros = design_views.read_lef(arguments.lef)
        layout = read_layout(arguments.def_file)
        groups = find_groups(layout, macros, faults)
        used = find_used(layout, macros, groups, arguments.used)
        check_connections(layout, macros, groups, faults, used)
        measured, places, figures = measure_reach(layout, macros, groups, used) if groups else (0, {}, {})
    except (OSError, ValueError, ViewError) as fault:
        print(f"FAIL spare figures of {arguments.def_file}: {fault}")
        print("SPARE FIGURES FAIL")
        return 1

    print(f"{'layout':<18}{arguments.def_file}")
    print(f"{'groups':<18}{len(groups):>8}")
    print(f"{'spare cells':<18}{sum(len(members) for members in groups.values()):>8}")
    if arguments.used:
        print(f"{'spares used':<18}{len(used):>8}, on the nets {arguments.used}*")
    print(f"{'cells measured':<18}{measured:>8}")
    if groups:
        widest, tallest = group_spans(layout, macros, groups)
        print(f"{'largest span':<18}{widest:>8.2f} x {tallest:.2f} um of a group")
    print(f"{'reach':<18}{arguments.reach:>8.2f} um, centre to centre")
    print()
    if arguments.used:
        print("The figures below count the spares left.")
    print(f"{'kind':<11}{'spares':>7}{'largest_um':>12}{'mean_um':>10}  farthest cell (x, y um)")
    for kind, label, _ in KINDS:
        count = len(places.get(kind, []))
        figure = figures.get(kind)
        if figure is None:
            print(f"{label:<11}{count:>7}{'-':>12}{'-':>10}  -")
            continue
        name, x, y = figure["cell"]
        print(f"{label:<11}{count:>7}{figure['largest']:>12.2f}{figure['mean']:>10.2f}  {name} ({x:.2f}, {y:.2f})")
        if figure["largest"] > arguments.reach and not arguments.reach_reported:
            faults["reach"].append(f"{label} {figure['largest']:.2f} um from {name}, over {arguments.reach:.2f} um")
    print()

    checks = [
        ("group", "every group holds every kind", "faults in the groups"),
        ("tie", "every tie net holds its own group alone", "faults on the tie nets"),
        ("input", "every spare input is on its group's tie nets", "spare inputs off their group's tie nets"),
        ("output", "every spare output is open", "spare outputs in use"),
        ("reach", "every kind within reach", "kinds out of reach"),
    ]
    if arguments.reach_reported:
        checks = checks[:-1]
        print(f"NOTE the reach of the spares left is reported, not judged: the {arguments.reach:.0f} um limit "
              "holds for the spares as placed, before an ECO takes some")
    for key, description, more in checks:
        if not faults[key]:
            print(f"PASS {description}")
            continue
        for fault in faults[key][:FAULTS_SHOWN]:
            print(f"FAIL {'reach of ' if key == 'reach' else ''}{fault}")
        if len(faults[key]) > FAULTS_SHOWN:
            print(f"FAIL {len(faults[key]) - FAULTS_SHOWN} more {more}")
    passed = not any(faults.values())
    print(f"SPARE FIGURES {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
