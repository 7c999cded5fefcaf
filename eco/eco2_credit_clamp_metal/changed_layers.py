#!/usr/bin/env python3
# ==============================================================================
# changed_layers.py : wiring and via layers that an ECO changes
# ==============================================================================
"""Compares an ECO's DEF with its base's and lists the layers whose shapes
differ, that is the masks that the change costs. Only nets whose routing
text differs are taken apart. Each wire segment, via and patch of such a net
is counted on its layers: a via on its cut layer and, as an enclosure, on
the metal layers above and below it. A layer changes where the shapes of the
base and of the ECO do not cancel. Cells that were added, removed, moved or
changed in master cost the cells' own layers as well."""

import argparse
import collections
import re
import sys


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_tech(path):
    """Returns the routing and cut layers in their order, and the layers of
    each fixed via."""
    with open(path) as handle:
        text = handle.read()
    layers = []
    kinds = {}
    for name, kind in re.findall(r"^LAYER (\S+)\s+TYPE (ROUTING|CUT) ;", text, re.M):
        layers.append(name)
        kinds[name] = kind.lower()
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        vias[name] = [layer for layer in re.findall(r"^\s*LAYER (\S+) ;", body, re.M) if layer in kinds]
    return layers, kinds, vias


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def section(text, name):
    start = text.find("\n%s " % name)
    if start < 0:
        return ""
    return text[start:text.index("END %s" % name, start)]


def entries(body):
    """Maps each '- name ... ;' entry of a section to its text, spaces folded."""
    result = {}
    for block in body.split(";\n"):
        found = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if found:
            result[found.group(1)] = re.sub(r"\s+", " ", block.strip())
    return result


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    vias = {}
    for name, body in entries(section(text, "VIAS")).items():
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if found:
            vias[name] = list(found.groups())
        else:
            vias[name] = sorted(set(re.findall(r"\+ RECT (\S+)", body)))
    components = {}
    for name, body in entries(section(text, "COMPONENTS")).items():
        found = re.search(r"^- \S+ (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        components[name] = found.groups() if found else (body.split()[2], None, None, None)
    return {
        "vias": vias,
        "components": components,
        "nets": entries(section(text, "NETS")),
        "special": entries(section(text, "SPECIALNETS")),
        "pins": section(text, "PINS"),
        "blockages": section(text, "BLOCKAGES"),
        "fills": section(text, "FILLS"),
    }


# ------------------------------------------------------------------------------
# Routing shapes
# ------------------------------------------------------------------------------
POINT = re.compile(r"\( (\S+) (\S+)(?: (\S+))? \)")


def regular_shapes(text, via_layers):
    """Shapes of a regular net's routing as (layer, kind, geometry)."""
    shapes = []
    start = text.find("+ ROUTED")
    if start < 0:
        return shapes
    for statement in re.split(r"\+ ROUTED |\bNEW ", text[start:])[1:]:
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        layer = tokens[0]
        width = "default"
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                width = "taper"
            elif token == "TAPERRULE":
                width = tokens[index + 1]
                index += 1
            elif token == "RECT":
                shapes.append((layer, "patch", (point, tokens[index + 1])))
                index += 1
            elif token.startswith("("):
                x, y, extension = POINT.match(token).groups()
                new_point = (point[0] if x == "*" else x, point[1] if y == "*" else y)
                if point is not None and new_point != point:
                    shapes.append((layer, "wire", (width, min(point, new_point), max(point, new_point), extension)))
                point = new_point
            elif token in via_layers:
                for via_layer in via_layers[token]:
                    kind = "cut" if via_layer == via_layers[token][1] else "enclosure"
                    shapes.append((via_layer, kind, (token, point)))
                others = [name for name in (via_layers[token][0], via_layers[token][2]) if name != layer]
                layer = others[0] if others else layer
            else:
                sys.exit("FAIL unread routing token %r in %s" % (token, text[:60]))
            index += 1
    return shapes


def special_shapes(text, via_layers):
    """Shapes of a special net's routing, each statement taken whole on its
    layer, and on the layers of the via that it ends in."""
    shapes = []
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |\bNEW |\+ RECT |\+ POLYGON ", text)[1:]:
        tokens = statement.split()
        geometry = " ".join(tokens[1:])
        shapes.append((tokens[0], "special", geometry))
        if tokens[-1] in via_layers:
            for via_layer in via_layers[tokens[-1]]:
                if via_layer != tokens[0]:
                    shapes.append((via_layer, "special via", geometry))
    return shapes


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layer order and its vias")
    parser.add_argument("--output", help="file for the report, besides the standard output")
    arguments = parser.parse_args()

    layers, kinds, tech_vias = read_tech(arguments.tech_lef)
    base = read_def(arguments.base)
    eco = read_def(arguments.eco)

    # Each via as its bottom metal, cut and top metal
    via_layers = {}
    for source in (tech_vias, base["vias"], eco["vias"]):
        for name, stack in source.items():
            stack = sorted(set(stack), key=layers.index)
            if [kinds[layer] for layer in stack] != ["routing", "cut", "routing"]:
                sys.exit("FAIL via %s has the layers %s" % (name, " ".join(stack)))
            via_layers[name] = stack

    lines = ["base %s" % arguments.base, "eco  %s" % arguments.eco]

    # Cells
    both = set(base["components"]) & set(eco["components"])
    added = set(eco["components"]) - set(base["components"])
    removed = set(base["components"]) - set(eco["components"])
    moved = {name for name in both if base["components"][name][1:] != eco["components"][name][1:]}
    resized = {name for name in both if base["components"][name][0] != eco["components"][name][0]}
    lines.append("cells added %d, removed %d, moved %d, changed in master %d"
                 % (len(added), len(removed), len(moved), len(resized)))
    for name in ("pins", "blockages", "fills"):
        if base[name] != eco[name]:
            lines.append("%s differ" % name)

    # Shapes of the nets whose routing differs. A shape that leaves one net
    # and stands on another in the same place cancels, since the mask is the
    # same.
    readers = {"nets": regular_shapes, "special": special_shapes}
    balance = collections.Counter()
    nets_on = collections.defaultdict(set)
    changed = {}
    for group, reader in readers.items():
        changed[group] = sorted(name for name in set(base[group]) | set(eco[group])
                                if base[group].get(name) != eco[group].get(name))
        for name in changed[group]:
            before = collections.Counter(reader(base[group].get(name, ""), via_layers))
            after = collections.Counter(reader(eco[group].get(name, ""), via_layers))
            for shape in (after - before) + (before - after):
                nets_on[shape[0]].add(name)
            balance.update(after)
            balance.subtract(before)
    shapes_on = collections.Counter()
    kinds_on = collections.defaultdict(set)
    for shape, number in balance.items():
        if number:
            shapes_on[shape[0]] += abs(number)
            kinds_on[shape[0]].add(shape[1])
    unknown = sorted(layer for layer in shapes_on if layer not in kinds)
    if unknown:
        sys.exit("FAIL shapes on layers that the technology LEF does not name: %s" % " ".join(unknown))

    lines.append("nets whose routing differs %d, special nets %d" % (len(changed["nets"]), len(changed["special"])))
    lines.append("")
    lines.append("%-6s %-8s %8s %6s  %s" % ("layer", "type", "shapes", "nets", "changed as"))
    changed_layers = [name for name in layers if shapes_on[name]]
    for name in changed_layers:
        lines.append("%-6s %-8s %8d %6d  %s" % (name, kinds[name], shapes_on[name], len(nets_on[name]),
                                               ", ".join(sorted(kinds_on[name]))))
    lines.append("")
    lines.append("wiring and via layers changed: %s" % (" ".join(changed_layers) or "none"))
    lines.append("wiring and via layers unchanged: %s" % " ".join(name for name in layers if name not in changed_layers))
    if added or removed or moved or resized:
        lines.append("the cells that changed also change every layer of the cells themselves")

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(report)


if __name__ == "__main__":
    main()
