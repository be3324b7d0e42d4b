# ============================================================================
# stream.py
# GDS of a routed block from its DEF and the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

# LEF paths are given absolute, because the technology file's own paths
# count from the DEF's folder and a miss drops the vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.joined_paths = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.top}")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# A later file replaces a cell of the same name, so a block's own GDS can
# follow the cell libraries that it also contains.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, merge)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} faults, no GDS written")

result.write(args.out)
print(f"stream: {args.out}, {result.cells()} cells")
