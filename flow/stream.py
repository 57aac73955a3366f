# GDS stream of the final block

import os
import re
import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: stream.py FINAL.def FINAL.gds")
definition, stream = sys.argv[1:]
top_name = os.environ["FLOW_TOP"]

# Read the DEF with the platform's layer map. The LEF paths are given in
# full, because the technology file names them relative to the DEF's
# folder and a missing LEF only costs the vias, with a warning.
technology = kdb.Technology()
technology.load(os.environ["FLOW_LAYER_MAP"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["FLOW_TECH_LEF"]] + os.environ["FLOW_LEFS"].split()
config.read_lef_with_def = False
options.lefdef_config = config
layout = kdb.Layout()
print(f"reading {definition}", flush=True)
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {definition}")

# Empty the LEF abstracts and fill them from the cells' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["FLOW_GDS"].split():
    print(f"merging {path}", flush=True)
    layout.read(path)

# Keep only the tree under the block
final = kdb.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# The SRAMs have no layout in the kit and stay black boxes. Any other
# empty cell is an error.
errors = 0
black_boxes = set()
for cell in final.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            black_boxes.add(cell.name)
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

final.write(stream)
instances = sum(1 for _ in final_top.each_inst())
print(f"wrote {stream}: {instances} instances, black boxes {' '.join(sorted(black_boxes))}")
