#!/usr/bin/env python3
# ==============================================================================
# latchup_windows.py : latch-up distance on wide clips of DRC windows
# ==============================================================================
# Run with a Python that has the klayout module ($PYTHON_EXE).
import argparse
import sys

import klayout.db as db

# Sign-off's DRC windows, as in drc_stand_in.py
WINDOW_UM = 10.0

# Front-end layers of the kit's GDS map
NWELL, GATE, ACTIVE, NSELECT, PSELECT = 1, 7, 11, 12, 13


# ------------------------------------------------------------------------------
# Rule
# ------------------------------------------------------------------------------
# The kit's latch-up rule (ACTIVE.LUP.1 of its design rules): the active of a
# MOS device lies within 30 um of a bulk contact in the same well or
# substrate, that is an NMOS within 30 um of P+ active outside the n-well and
# a PMOS within 30 um of N+ active inside it. Each device is judged alone
# here: a device that no grown contact touches is a marker. That is stricter
# than the deck, which passes a merged patch of devices that holds one
# contact anywhere, and it is several times faster.
def markers(layout, cell, box, distance):
    def region(layer):
        index = layout.find_layer(layer, 0)
        if index is None:
            return db.Region()
        return db.Region(cell.begin_shapes_rec_touching(index, box))

    nwell, gate, active = region(NWELL), region(GATE), region(ACTIVE)
    nselect, pselect = region(NSELECT), region(PSELECT)
    devices = active.interacting(gate)
    grow = int(round(distance / layout.dbu))
    found = db.Region()
    for kind, contacts in ((devices & nselect, (active & pselect) - nwell),
                           (devices & pselect, active & nselect & nwell)):
        found += kind.not_interacting(contacts.sized(grow))
    return found, devices.count()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--windows", required=True, help="file of 'column row' lines")
    parser.add_argument("--clip", type=float, default=31.0, help="um read around each window")
    parser.add_argument("--halo", type=float, default=0.6, help="um around a window in which markers count")
    parser.add_argument("--distance", type=float, default=30.0, help="um from a device to its bulk contact")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns = int(-(-die.width() // WINDOW_UM))
    rows = int(-(-die.height() // WINDOW_UM))
    width = die.width() / columns
    height = die.height() / rows

    windows = []
    for line in open(args.windows):
        words = line.split()
        if len(words) != 2:
            sys.exit("FAIL unparsed window line: %s" % line.rstrip())
        windows.append((int(words[0]), int(words[1])))
    if not windows:
        sys.exit("FAIL no window listed in %s" % args.windows)

    failed = 0
    for column, row in windows:
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit("FAIL window %d %d is not on the die's %d x %d windows" % (column, row, columns, rows))
        window = db.DBox(die.left + column * width, die.bottom + row * height,
                         die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        found, devices = markers(layout, top, window.enlarged(args.clip, args.clip).to_itype(layout.dbu),
                                 args.distance)
        counted = found.interacting(db.Region(window.enlarged(args.halo, args.halo).to_itype(layout.dbu)))
        print("window %d %d: %d devices within %.0f um, %d latch-up markers in the window" % (
            column, row, devices, args.clip, counted.count()))
        if devices == 0:
            print("FAIL window %d %d: no device read, so nothing was judged" % (column, row))
            failed += 1
        elif counted.count():
            print("FAIL window %d %d: ACTIVE.LUP.1 %d" % (column, row, counted.count()))
            failed += 1

    print("%d windows judged for latch-up on a clip %.0f um wider, %d with markers or nothing read" % (
        len(windows), args.clip, failed))
    print("LATCH-UP %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
