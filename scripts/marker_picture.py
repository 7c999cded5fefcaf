#!/usr/bin/env python3
# ==============================================================================
# marker_picture.py : placed layout with a marker report drawn over it
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

import check_top_floorplan as floorplan

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_markers(path):
    with open(path) as handle:
        text = handle.read()
    boxes = [tuple(float(value) for value in match.groups()) for match in BOX.finditer(text)]
    if "bbox" in text and len(boxes) != text.count("bbox"):
        raise ValueError(f"{path}: {text.count('bbox') - len(boxes)} marker boxes not read")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw a marker report over a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    macros = floorplan.read_lef(arguments.lef)
    design = floorplan.read_def(arguments.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    die_layer = layout.layer(1000, 0)
    cell_layer = layout.layer(1002, 0)
    macro_layer = layout.layer(1003, 0)
    x1, y1, x2, y2 = (value / design["units"] for value in design["die"][:4])
    top.shapes(die_layer).insert(db.DBox(x1, y1, x2, y2))
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise ValueError(f"{component['master']} has no LEF")
        layer = macro_layer if macro["class"].startswith("BLOCK") else cell_layer
        top.shapes(layer).insert(db.DBox(*floorplan.box(component, macros)))

    boxes = read_markers(arguments.markers)
    marker_layer = layout.layer(1001, 0)
    # A gcell is about 3 pixels wide in the picture, so each marker is drawn
    # 1.5 um larger on every side.
    for x1, y1, x2, y2 in boxes:
        top.shapes(marker_layer).insert(db.DBox(x1 - 1.5, y1 - 1.5, x2 + 1.5, y2 + 1.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for source, color, pattern in (("1000/0", 0x7080a0, 1), ("1002/0", 0x607090, 0), ("1003/0", 0xc0c0c0, 1),
                                   ("1001/0", 0xff3030, 0)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    height = int(arguments.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(arguments.output, arguments.width, height)
    print(f"{len(boxes)} markers drawn into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
