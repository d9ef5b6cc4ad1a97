import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# READ THE DEF
# The technology file's LEF paths count from its own folder, so the LEF files are given
# here whole; a DEF read without them loses its vias with only a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds merge: no cell {arguments.top} in {arguments.def_file}")

# The cells keep only their names from the LEF; their shapes come from the kit's layouts.
# The via cells that the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# TOP CELL ALONE
result = db.Layout()
result.dbu = layout.dbu
merged = result.create_cell(arguments.top)
merged.copy_tree(top)

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != merged.cell_index():
        if allowed and allowed.match(cell.name):
            print(f"gds merge: {cell.name} has no layout and stays empty")
        else:
            print(f"gds merge: ERROR {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.cell_index() != merged.cell_index() and cell.parent_cells() == 0:
        print(f"gds merge: ERROR orphan cell {cell.name}")
        errors += 1

# CHECKS
# Every placed instance of the DEF is an instance in the GDS, and the wiring came along
instances = sum(1 for _ in merged.each_inst())
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"gds merge: {instances} instances in {arguments.top}, {vias} via cells, {result.cells()} cells")
with open(arguments.def_file) as text:
    placed = 0
    for line in text:
        if line.startswith("COMPONENTS"):
            placed = int(line.split()[1])
            break
if placed and instances < placed:
    print(f"gds merge: ERROR the DEF places {placed} components, the GDS has {instances} instances")
    errors += 1
if vias == 0:
    print("gds merge: ERROR no via cells; the LEF files were not read")
    errors += 1

if errors:
    sys.exit(f"gds merge: {errors} errors")
result.write(arguments.out)
print(f"gds merge: wrote {arguments.out}")
