# GDS merge of the routed design

import os
import re
import sys

import klayout.db as db

design_def = os.environ["FINISH_DEF"]
output_gds = os.environ["FINISH_GDS"]
lef_files = os.environ["FINISH_LEFS"].split()
gds_files = os.environ["FINISH_CELL_GDS"].split()
layer_map = os.environ["FINISH_MAP"]
top_name = os.environ["FINISH_TOP"]
allow_empty = re.compile(os.environ.get("FINISH_ALLOW_EMPTY", "^$"))

# Read the DEF with absolute LEF paths, so that no via is lost to a relative path
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files
config.dbu = 0.001
config.produce_net_names = True
config.produce_inst_names = True
config.produce_cell_outlines = False
config.produce_fills = True
config.produce_labels = True
config.produce_lef_labels = True
print(f"Reading {design_def} with {len(lef_files)} LEF files")
layout = db.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {design_def}")

# Replace the LEF views of the cells by their drawn layouts
placed = sorted({layout.cell(index).name for index in top.each_child_cell()})
lef_cells = [name for name in placed if not name.startswith("VIA_")]
for name in lef_cells:
    layout.cell(name).clear()
for path in gds_files:
    print(f"Reading {path}")
    layout.read(path)

# Every placed cell must now have a layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and not allow_empty.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty))}")

# Drop cells that nothing places, keep the design's top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write without time stamps, so that a rebuild gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
print(f"Writing {output_gds}: {len(lef_cells)} cell kinds in {top_name}")
layout.write(output_gds, save_options)
