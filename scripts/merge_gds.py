#!/usr/bin/env python3
"""GDS of a routed layout, merged from its DEF and the cells' GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are made absolute, because KLayout counts those of a .lyt
    # from the DEF's folder and would drop the vias without an error.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.paths_relative_to_cwd = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge: read {args.def_file}, top cell {top.name}")

    # Empty the cells' LEF views, keeping the vias
    # They are left as ghost cells, which the first layout that holds them
    # fills. A cell that a block's own layout holds again, such as a standard
    # cell, is then not drawn twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    # Read the cells' layouts
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)
        print(f"merge: read {path}")

    # Copy the design's tree alone into the output
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # Check for cells without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"merge: ERROR {cell.name} has no layout")
            errors += 1
    for cell in merged.top_cells():
        if cell.cell_index() != merged_top.cell_index():
            print(f"merge: ERROR {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    merged.write(args.out)
    print(f"merge: wrote {args.out}, {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
