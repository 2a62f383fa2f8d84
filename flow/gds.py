import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEF")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE ROUTED DESIGN
# The technology file names its LEF relative to the DEF's folder; a DEF read
# from elsewhere would lose its vias with a warning only, so the LEF files are
# given whole.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# MERGE THE CELLS' LAYOUTS
# Every cell but the top and the vias loses its LEF shapes and takes its
# layout from the GDS files by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

# CHECKS
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(args.out, save)
print(f"wrote {args.out}: {merged.cells()} cells")
