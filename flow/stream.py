"""Stream the final DEF to GDS with the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The reader takes a relative LEF path from the DEF's folder, so every LEF
# is named by its absolute path. The kit's map puts pin shapes on datatype
# 16 and pin names on the label datatype 5, which extraction needs for every
# port.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.read_all_layers = False
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_net_names = False
config.produce_inst_names = False
config.produce_pin_names = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file}: no top cell {args.top}")

# Cell abstracts from the LEF give way to the layouts. Vias stay as the DEF
# made them.
placeholders = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        placeholders.add(cell.name)

for gds in args.gds:
    layout.read(gds)

empty = sorted(name for name in placeholders if layout.cell(name).is_empty()
               and layout.cell(name).child_cells() == 0)
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
missing = [name for name in empty if name in used]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Only the design's own tree goes out, without the libraries' other cells
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
result.write(args.out)
print(f"{args.out}: {len(used)} cell types placed")
