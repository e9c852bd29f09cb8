"""Stream a level's DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF files are given in full, because the technology file names them relative to the DEF
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
layout = db.Layout()
layout.read(args.def_file, options)

# Cells from the DEF keep their name and lose the LEF shapes, then take the GDS
top_index = layout.cell(args.design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.design).copy_tree(layout.cell(args.design))

# The SRAM views of the kit have no layout, so their cells stay empty and are black boxes at sign-off
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} left empty")
        else:
            print(f"merge: {cell.name} has no layout")
            errors += 1
    elif cell.name != args.design and cell.parent_cells() == 0:
        print(f"merge: {cell.name} is not placed")
        errors += 1

merged.write(args.out)
print(f"merge: {args.out} with {merged.cells()} cells, {errors} faults")
sys.exit(1 if errors else 0)
