import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so every LEF is given here by its
# full path, in place of the technology's own list.
# The reader takes a relative LEF path from the DEF's folder, and a LEF that it does not find
# leaves its macros as empty dummies, placed as if they had no size, so a mirrored block lands
# outside its place with only a warning: every path is made absolute, and must exist.
missing = [path for path in args.lef + args.gds + [args.def_file] if not os.path.isfile(path)]
if missing:
    sys.exit(f"no such file: {' '.join(missing)}")
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cells from the DEF hold only their abstracts, so they are emptied and filled from the layouts
vias = re.compile(r"^(VIA|via)")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not vias.match(cell.name):
        cell.clear()
# A cell that several layouts hold (the kit's cells inside a hardened block) is taken whole from
# the last one, never added up.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, merge)

# every cell must have a layout, black boxes aside
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in args.black_box:
        continue
    if cell.is_empty() and not any(True for _ in cell.each_inst()):
        empty.append(cell.name)
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# only the design's cells stay, and exactly one top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# no time stamps, so that the same layout always gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")
