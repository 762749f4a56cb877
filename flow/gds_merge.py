# GDS of niltava_me: the routed DEF with the kit's cell layouts in place of their LEF views
import os
import sys

import pya

lefs = [os.path.abspath(path) for path in os.environ["LAYOUT_LEFS"].split()]
cell_gds = os.environ["CELL_GDS"].split()

technology = pya.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, and a DEF read without it loses every via
# with only a warning, so the LEF paths are given in full here.
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
replaced = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or cell.name in replaced:
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# Every standard cell needs its layout. The SRAMs have none in the kit and keep their LEF pins as black boxes.
missing = set()
for index in top.called_cells():
    name = layout.cell(index).name
    if "_ASAP7_75t_" in name and name not in replaced:
        missing.add(name)
if missing:
    sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)[:10]))

# A merge without vias still writes a file, so look for them first.
via_layer = layout.find_layer(21, 0)
if via_layer is None or top.begin_shapes_rec(via_layer).at_end():
    sys.exit("gds_merge: no V1 shapes in the routed design")

layout.write(gds_file)
print(f"gds_merge: {len(replaced)} cell layouts, top cell {top.name}, written to {gds_file}")
