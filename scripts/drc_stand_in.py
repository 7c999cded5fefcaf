#!/usr/bin/env python3
# ==============================================================================
# drc_stand_in.py : kit deck on the windows that no draw reached
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

import latchup_windows

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235
LIBRARY_CELL_UM = 5.0


# ------------------------------------------------------------------------------
# Black-box pins
# ------------------------------------------------------------------------------
# A macro without layout is checked as its LEF pins, drawn on the metal's
# drawing layer. Only rectangles occur in the SRAM's LEF.
def lef_pins(path, macro):
    text = open(path).read()
    start = text.find("MACRO %s" % macro)
    end = text.find("END %s" % macro, start)
    if start < 0 or end < 0:
        sys.exit("FAIL macro %s not found in %s" % (macro, path))
    body = text[start:end]
    pins = []
    for pin in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", body, re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((layer, db.DBox(*[float(value) for value in words[1:5]])))
    if not pins:
        sys.exit("FAIL no pin shape of %s in %s" % (macro, path))
    return pins


# ------------------------------------------------------------------------------
# One window
# ------------------------------------------------------------------------------
# Like the sign-off windows, a window keeps whole every shape and every
# library cell that touches its box, so that no cut edge and no half cell
# makes a marker, and it holds the die boundary. Hardened blocks and the
# grid's long via rows are opened down to their shapes.
def copy_touching(layout, cell, trans, box, window, top, targets):
    local = box.transformed(trans.inverted())
    for index, target in targets:
        shapes = cell.shapes(index)
        for shape in shapes.each_touching(local):
            top.shapes(target).insert(shape, trans)
    for instance in cell.each_touching_inst(local):
        child = layout.cell(instance.cell_index)
        placement = trans * instance.cplx_trans
        small = child.bbox().width() < LIBRARY_CELL_UM / layout.dbu and \
                child.bbox().height() < LIBRARY_CELL_UM / layout.dbu
        if child.child_cells() == 0 and small:
            for index, target in targets:
                shapes = child.begin_shapes_rec(index)
                while not shapes.at_end():
                    top.shapes(target).insert(shapes.shape(), placement * shapes.trans())
                    shapes.next()
        else:
            copy_touching(layout, child, placement, box, window, top, targets)


def write_window(layout, box, pins, layer_of_metal, path, layers=None):
    window = db.Layout()
    window.dbu = layout.dbu
    top = window.create_cell(layout.top_cell().name)
    targets = [(index, window.layer(layout.get_info(index))) for index in layout.layer_indexes()
               if layers is None or layout.get_info(index).layer in layers]
    search = box.to_itype(layout.dbu)
    copy_touching(layout, layout.top_cell(), db.ICplxTrans(), search, window, top, targets)
    for index, target in targets:
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            top.shapes(target).insert(layout.top_cell().bbox_per_layer(index))
    for layer, shape in pins if layers is None else []:
        if shape.overlaps(box) or shape.touches(box):
            top.shapes(window.layer(layer_of_metal[layer], 0)).insert(shape)
    window.write(path)


# A category of the deck without a name takes the rule from its description.
# The deck's output call of LIG.LISD.S.7 lacks a comma, so its name and
# description come as one string ("LIG.LISD.S.7LIG.LISD.S.7 : ..."): the
# rule is cut at " : " and, where it is one name twice, halved. Only markers
# that touch the window count: the deck reads a wider clip, so that its cut
# edges make no marker inside.
def marker_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    return None


def read_markers(report, window):
    database = rdb.ReportDatabase("")
    database.load(report)
    counts = {}
    for category in database.each_category():
        rule = (category.name().strip() or category.description).split(" : ")[0].strip()
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
        for item in database.each_item_per_category(category.rdb_id()):
            boxes = [marker_box(value) for value in item.each_value()]
            if any(box is None for box in boxes) or not boxes:
                sys.exit("FAIL unread marker of %s in %s" % (rule, report))
            if any(box.overlaps(window) or box.touches(window) for box in boxes):
                counts[rule] = counts.get(rule, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--windows", required=True, help="file of 'column row' lines")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--stock-run", required=True, action="append",
                        help="sign-off run folder whose drc passed, so that every rule of its markers is stock")
    parser.add_argument("--black-box", default="fakeram_256x128")
    parser.add_argument("--black-box-lef", required=True)
    parser.add_argument("--metal-layers", default="M1:19,M2:20,M3:30,M4:40,M5:50,M6:60,M7:70,M8:80,M9:90")
    parser.add_argument("--halo", type=float, default=0.6, help="um around a window in which markers count")
    parser.add_argument("--clip", type=float, default=3.0, help="um around a window that the deck reads")
    parser.add_argument("--wide-rules", default="", help="rules that reach beyond the clip, e.g. ACTIVE.LUP.1")
    parser.add_argument("--wide-clip", type=float, default=31.0, help="um around a window for those rules")
    parser.add_argument("--wide-layers", default="1,7,11,12,13", help="GDS layers that those rules read")
    parser.add_argument("--wide-latchup", action="store_true",
                        help="judge ACTIVE.LUP.1 on the wider clip by scripts/latchup_windows.py, not the deck")
    parser.add_argument("--reuse", action="store_true", help="keep the reports that an earlier run left in --work")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    layer_of_metal = {name: int(number) for name, number in
                      (pair.split(":") for pair in args.metal_layers.split(","))}
    stock = set()
    for run in args.stock_run:
        report = json.load(open(os.path.join(run, "report.json")))
        drc = report.get("checks", {}).get("drc")
        if drc is None or drc.get("status") != "pass" or drc["figures"]["drc_violations"]["value"] != 0:
            sys.exit("FAIL the drc check of %s did not pass with no violation" % run)
        for line in open(os.path.join(run, "drc", "violations.txt")):
            if line.strip():
                stock.add(line.split()[0])
    if not stock:
        sys.exit("FAIL no stock rule read from %s" % " ".join(args.stock_run))
    print("stock rules: %s" % " ".join(sorted(stock)))

    layout = db.Layout()
    layout.read(args.gds)
    die = layout.top_cell().dbbox()
    columns = int(-(-die.width() // WINDOW_UM))
    rows = int(-(-die.height() // WINDOW_UM))
    width = die.width() / columns
    height = die.height() / rows

    # Pins of every placement of the black box
    macro = layout.cell(args.black_box)
    if macro is None:
        sys.exit("FAIL cell %s not in %s" % (args.black_box, args.gds))
    local = lef_pins(args.black_box_lef, args.black_box)
    pins = []
    for instance in macro.each_parent_inst():
        placement = instance.dinst().cplx_trans
        for layer, shape in local:
            pins.append((layer, shape.transformed(placement)))

    windows = []
    for line in open(args.windows):
        words = line.split()
        if len(words) != 2:
            sys.exit("FAIL unparsed window line: %s" % line.rstrip())
        windows.append((int(words[0]), int(words[1])))
    if not windows:
        sys.exit("FAIL no window listed in %s" % args.windows)

    os.makedirs(args.work, exist_ok=True)
    jobs = []
    for column, row in windows:
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit("FAIL window %d %d is not on the die's %d x %d windows" % (column, row, columns, rows))
        box = db.DBox(die.left + column * width, die.bottom + row * height,
                      die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        name = os.path.join(os.path.abspath(args.work), "window_%02d_%02d" % (column, row))
        if not (args.reuse and os.path.exists(name + ".lyrdb")):
            write_window(layout, box.enlarged(args.clip, args.clip), pins, layer_of_metal, name + ".gds")
        jobs.append((column, row, name, box.enlarged(args.halo, args.halo)))

    # The deck in its own process a window
    def run(job):
        column, row, name, window = job
        if args.reuse and os.path.exists(name + ".lyrdb"):
            return column, row, read_markers(name + ".lyrdb", window)
        command = ["klayout", "-b", "-r", args.deck, "-rd", "in_gds=%s.gds" % name,
                   "-rd", "report_file=%s.lyrdb" % name]
        with open(name + ".log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(name + ".lyrdb"):
            return column, row, None
        return column, row, read_markers(name + ".lyrdb", window)

    # The latch-up rule counts taps up to 30 um away, further than the clip
    # reaches. Given --wide-rules, a window whose only markers break them is
    # judged again on a clip 31 um wider that holds the front-end layers the
    # rule reads, and only those rules are judged there. Such a run takes 6
    # to 13 GB and 10 to 30 minutes a window, so it runs one at a time.
    wide_rules = set(args.wide_rules.split(",")) if args.wide_rules else set()
    wide_layers = {int(layer) for layer in args.wide_layers.split(",")}
    results = {}
    with ThreadPoolExecutor(args.jobs) as pool:
        for column, row, counts in pool.map(run, jobs):
            results[(column, row)] = counts
    # The deck on a wide clip took over an hour and 25 GB for one window and
    # had not reached the latch-up rule, so --wide-latchup judges that rule
    # alone on the wider clip of the whole layout instead.
    wide_jobs = []
    for column, row, name, window in jobs:
        counts = results[(column, row)]
        judged = {rule for rule in (counts or {}) if rule not in stock}
        if counts is not None and judged and judged <= wide_rules and args.wide_latchup:
            if judged != {"ACTIVE.LUP.1"}:
                sys.exit("FAIL --wide-latchup judges ACTIVE.LUP.1 alone, not %s" % ", ".join(sorted(judged)))
            box = window.enlarged(-args.halo, -args.halo)
            found, devices = latchup_windows.markers(layout, layout.top_cell(),
                                                     box.enlarged(args.wide_clip, args.wide_clip).to_itype(layout.dbu), 30.0)
            count = found.interacting(db.Region(window.to_itype(layout.dbu))).count() if devices else None
            if count is None:
                results[(column, row)] = None
                continue
            kept = {rule: value for rule, value in counts.items() if rule not in wide_rules}
            if count:
                kept["ACTIVE.LUP.1"] = count
            results[(column, row)] = kept
            print("window %d %d: ACTIVE.LUP.1 judged again by the latch-up script on a clip %.0f um wider, "
                  "%d devices, %d markers of it" % (column, row, args.wide_clip, devices, count))
        elif counts is not None and judged and judged <= wide_rules:
            box = window.enlarged(-args.halo, -args.halo)
            write_window(layout, box.enlarged(args.wide_clip, args.wide_clip), pins, layer_of_metal,
                         name + "_wide.gds", wide_layers)
            wide_jobs.append((column, row, name + "_wide", window))
    with ThreadPoolExecutor(1) as pool:
        for column, row, counts in pool.map(run, wide_jobs):
            first = results[(column, row)]
            if counts is None:
                results[(column, row)] = None
                continue
            kept = {rule: count for rule, count in first.items() if rule not in wide_rules}
            kept.update({rule: count for rule, count in counts.items() if rule in wide_rules})
            results[(column, row)] = kept
            print("window %d %d: %s judged again on a clip %.0f um wider, %d markers of it" % (
                column, row, ", ".join(sorted(wide_rules)), args.wide_clip,
                sum(count for rule, count in counts.items() if rule in wide_rules)))

    failed = 0
    stock_total = 0
    for column, row, name, window in jobs:
        counts = results[(column, row)]
        if counts is None:
            print("FAIL window %d %d: the deck did not finish, see its log" % (column, row))
            failed += 1
            continue
        judged = {rule: count for rule, count in counts.items() if rule not in stock}
        stock_total += sum(count for rule, count in counts.items() if rule in stock)
        if judged:
            print("FAIL window %d %d: %s" % (column, row, ", ".join(
                "%s %d" % (rule, count) for rule, count in sorted(judged.items()))))
            failed += 1

    print("%d windows checked by the deck, %d with markers beyond the stock rules, %d stock markers" % (
        len(jobs), failed, stock_total))
    print("DRC STAND-IN %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
