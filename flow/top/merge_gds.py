#!/usr/bin/env python3
"""Stream the top's DEF to GDS with the kit's cells and the slice's own layout."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="vrc_top")
    parser.add_argument("--tech", required=True, help="technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="cell library layout")
    parser.add_argument("--block-gds", action="append", default=[], help="hardened block layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Give the LEF files with full paths and stop on a missing one. The reader looks for them from the
    # DEF's folder and, where one is missing, goes on with sizeless macros and without the routing vias.
    lef_files = [os.path.abspath(path) for path in args.lef]
    if missing := [path for path in lef_files if not os.path.isfile(path)]:
        sys.exit(f"merge: no LEF file {missing[0]}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: {args.def_file} has no cell {args.top}")

    # Every placed cell drops its LEF shapes and takes its drawn layout
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # The block's layout holds the same library cells, which it replaces rather than doubles
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.block_gds:
        layout.read(path, block_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # The SRAMs inside the slice have no drawn layout and stay black boxes
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not cell.name.startswith("fake"):
            print(f"merge: {cell.name} has no layout")
            faults += 1
    merged.write(args.out)
    print(f"merge: {args.out} holds {merged.cells()} cells, {faults} without layout")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
