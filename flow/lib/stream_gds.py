# ==============================================================================
# stream_gds.py : GDS of a routed DEF with the kit's cells
# ==============================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="the kit's cell GDS")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--black-box", action="append", default=[], help="macros without layout, as patterns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Routed design
    # --------------------------------------------------------------------------
    # The layer map and reader settings are the platform's. Its LEF paths count
    # from the DEF's folder, so they are replaced by the absolute ones given;
    # a missing technology LEF would drop every via with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # --------------------------------------------------------------------------
    # Kit cells
    # --------------------------------------------------------------------------
    # The cells that the DEF reader made from LEF macros are emptied and take
    # the kit's layout under the same name, so they stay instances. Via cells
    # keep the shapes that the reader gave them.
    macros = set()
    for lef in args.lef:
        with open(lef) as source:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.MULTILINE))
    blocks = {entry.split("=", 1)[0] for entry in args.block}
    cells = {name for name in placed & macros if name not in blocks
             and not any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box)}

    kit = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        kit.update(cell.name for cell in library.each_cell())
    missing = sorted(cells - kit)
    if missing:
        sys.exit(f"stream_gds: no layout in the kit for {', '.join(missing)}")
    for name in cells:
        layout.cell(name).clear()

    # A macro without layout stays an empty cell, as the kit gives it. The pin
    # and supply shapes that the reader took from its LEF are no layout.
    for name in placed & macros:
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            layout.cell(name).clear()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # --------------------------------------------------------------------------
    # Hardened blocks
    # --------------------------------------------------------------------------
    # A block's own GDS takes the place of its abstract. Cells that the layout
    # already holds (the kit's cells and the vias) are kept and the block's
    # copies skipped, so every kit cell stays one instance of the kit's layout.
    for entry in args.block:
        name, path = entry.split("=", 1)
        if name not in placed:
            sys.exit(f"stream_gds: block {name} is not placed in {top.name}")
        abstract = layout.cell(name)
        abstract.name = f"{name}_abstract"
        skip = db.LoadLayoutOptions()
        skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, skip)
        block = layout.cell(name)
        if block is None or block.is_empty():
            sys.exit(f"stream_gds: {path} has no cell {name}")
        for instance in [instance for instance in top.each_inst() if instance.cell_index == abstract.cell_index()]:
            instance.cell_index = block.cell_index()
        layout.delete_cell(abstract.cell_index())

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    empty = sorted(name for name in placed if layout.cell(name).is_empty()
                   and not any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box))
    if empty:
        sys.exit(f"stream_gds: no layout in the kit for {', '.join(empty)}")

    layout.write(args.output)
    print(f"wrote {args.output}: {top.name}, {len(cells)} kit cells, {len(placed - cells)} vias")


if __name__ == "__main__":
    main()
