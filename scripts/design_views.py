# ==============================================================================
# design_views.py : readers of LEF, DEF and gate netlists
# ==============================================================================

import re
from collections import defaultdict


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    """Macros and sites by name: class, size, and pins with direction, layers and rectangles."""
    macros = {}
    for path in paths:
        macro = pin = site = None
        in_port = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "SITE" and macro is None:
                    site = words[1]
                    macros[site] = {"class": "SITE", "size": None, "pins": {}}
                elif site and keyword == "SIZE":
                    macros[site]["size"] = (float(words[1]), float(words[3]))
                elif site and keyword == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif keyword == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
                elif pin and keyword == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif pin and keyword == "USE":
                    macros[macro]["pins"][pin]["use"] = words[1]
                elif pin and keyword == "PORT":
                    in_port = True
                elif pin and in_port and keyword == "LAYER":
                    layer = words[1]
                elif pin and in_port and keyword == "RECT":
                    rect = tuple(float(word) for word in words[1:5])
                    macros[macro]["pins"][pin]["shapes"].append((layer, rect))
                elif keyword == "END" and len(words) == 1:
                    in_port = False
                elif keyword == "END" and words[1] == pin:
                    pin = None
                    in_port = False
                elif keyword == "END" and words[1] == macro:
                    macro = None
    if not macros:
        raise ViewError(f"no MACRO in {', '.join(paths)}")
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def def_statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Units, die, rows, components and pins of a DEF, in microns."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}}
    sections = defaultdict(list)
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] == "ROW":
                    design["rows"].append(line)
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            sections[section].append(line)
    if design["units"] is None or design["die"] is None or len(design["die"]) != 4:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    units = design["units"]
    design["die"] = tuple(value / units for value in design["die"])

    rows = []
    for line in design["rows"]:
        words = line.replace(";", " ").split()
        # ROW name site x y orient DO nx BY ny STEP sx sy
        site, x, y, count_x, count_y = words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9])
        step_x = float(words[11]) if len(words) > 11 else 0.0
        rows.append({"site": site, "x": x / units, "y": y / units, "sites": count_x * count_y,
                     "step": step_x / units})
    design["rows"] = rows

    for text in def_statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)", text)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    for text in def_statements(sections["PINS"]):
        match = re.match(r"- (\S+)", text)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        use = re.search(r"\+ USE (\w+)", text)
        shapes = []
        # One pin may have several ports, each with its own shapes and place.
        for port in re.split(r"\+ PORT", text)[1:] or [text]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (float(value) for value in corners)
                rect = orient_rect((x1, y1, x2, y2), orient)
                shapes.append((layer, tuple(value / units for value in
                                            (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return design


def orient_rect(rect, orient):
    """A pin shape turned by its DEF orientation, about the pin's origin."""
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }
    if orient not in turned:
        raise ViewError(f"unknown orientation {orient}")
    return turned[orient]


# ------------------------------------------------------------------------------
# Gate netlists
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"unreadable netlist text near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """The bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(paths):
    """Modules of structural Verilog: ports, instances and pin connections by bit."""
    modules = {}
    for path in paths:
        with open(path) as source:
            stream = list(tokens(source.read()))
        position = 0
        while position < len(stream):
            kind, value = stream[position]
            if value != "module":
                raise ViewError(f"{path}: expected module, found {value!r}")
            module, position = parse_module(stream, position + 1, path)
            modules[module.name] = module
    return modules


def parse_module(stream, position, path):
    def take():
        nonlocal position
        if position >= len(stream):
            raise ViewError(f"{path}: netlist ends inside a module")
        position += 1
        return stream[position - 1][1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def expect(symbol):
        found = take()
        if found != symbol:
            raise ViewError(f"{path}: expected {symbol!r}, found {found!r} in {module.name}")

    def expression():
        # A connection as a list of bits, most significant first
        if peek() == "{":
            take()
            bits = []
            while True:
                bits += expression()
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ViewError(f"{path}: bad concatenation in {module.name}")
        word = take()
        if re.match(r"\d", word) or "'" in word:
            width = int(word.split("'")[0]) if "'" in word and word.split("'")[0] else 1
            return [f"const:{word}"] * width
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    module = Module(take())
    if peek() == "(":
        take()
        while peek() != ")":
            word = take()
            if word != ",":
                module.ports.append(word)
        take()
    expect(";")

    while True:
        word = take()
        if word == "endmodule":
            return module, position
        if word in DECLARATIONS:
            bounds = None
            if peek() == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                bounds = (high, low)
            while True:
                name = take()
                if bounds:
                    module.ranges[name] = bounds
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                separator = take()
                if separator == ";":
                    break
        elif word == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            module.assigns += list(zip(left, right))
        else:
            master = word
            if peek() == "#":
                raise ViewError(f"{path}: parameterised instance of {master} in {module.name}")
            name = take()
            expect("(")
            pins = {}
            while peek() != ")":
                if peek() == ",":
                    take()
                    continue
                expect(".")
                pin = take()
                expect("(")
                pins[pin] = [] if peek() == ")" else expression()
                expect(")")
            take()
            expect(";")
            module.instances[name] = (master, pins)
