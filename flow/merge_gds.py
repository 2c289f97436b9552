# ----------------------------------------------------------------------------
# merge_gds.py : GDS from the routed DEF and the cell layouts
# ----------------------------------------------------------------------------
import os
import sys

import pya

def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
technology_file = os.environ["LAYER_MAP"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_layouts = os.environ["CELL_GDS"].split()

# read the DEF with the kit's layer map; the LEF list is given here because the technology file names its
# LEF relative to the folder of the DEF
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# put the cell layouts in place of the abstracts
cells = pya.Layout()
for path in cell_layouts:
    cells.read(path)
replaced = 0
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = cells.cell(cell.name)
    if source is None:
        empty.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# the register files have no layout in the kit and stay as their abstracts' outlines
unknown = [name for name in empty if not name.startswith("fakeregfile_") and not name.startswith("VIA")
           and "_via" not in name.lower() and not name.startswith(top.name)]
if unknown:
    print("merge_gds: cells without layout: " + " ".join(sorted(unknown)[:10]))
    sys.exit(1)

layout.write(gds_file)
print(f"merge_gds: {replaced} cells from the kit, {len(empty)} kept as read, written {gds_file}")
