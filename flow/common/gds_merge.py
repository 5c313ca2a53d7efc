"""Stream a routed DEF to GDS with the cells' layouts merged in.

Usage: gds_merge.py TOP DEF OUT.gds --lef LEF... --gds GDS... [--empty REGEX]
"""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="")
args = parser.parse_args()

# DEF WITH ABSOLUTE LEF PATHS
# The technology's own LEF list counts from the DEF's folder, so it is
# replaced here by the absolute paths given.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: {args.top} not in {args.def_file}")

# CELL LAYOUTS
# Cells made from LEF are emptied, then each GDS file overwrites the cells it
# holds, so that a cell drawn in several files (a standard cell inside a
# hardened block, say) keeps its name and is drawn once.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)

# CHECKS
allowed = re.compile(args.empty) if args.empty else None
errors = 0
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout, as allowed")
        else:
            print(f"gds_merge: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds_merge: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds_merge: {errors} errors")
merged.write(args.out)
print(f"gds_merge: wrote {args.out} with {merged.cells()} cells")
