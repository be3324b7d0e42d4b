# ============================================================================
# stream.py
# GDS of a routed block from its DEF and the cell layouts
# ============================================================================

import argparse
import os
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

# LEF paths are made absolute, because the reader counts a relative path
# from the DEF's folder, and a LEF it misses leaves only a warning: its
# vias are dropped, and its macros become empty dummies, which a flipped
# instance then places one macro height off.
missing = [path for path in args.lef + args.gds if not os.path.isfile(path)]
if missing:
    sys.exit(f"stream: missing input {', '.join(missing)}")
lef_files = [os.path.abspath(path) for path in args.lef]

# Every master that the DEF places must be a macro of one of the LEFs.
macros = set()
for path in lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
placed = set()
with open(args.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if found:
                placed.add(found.group(1))
unknown = sorted(placed - macros)
if unknown:
    more = f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""
    sys.exit(f"stream: no LEF macro for {', '.join(unknown[:5])}{more}")

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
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
