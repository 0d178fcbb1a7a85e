import os
import sys

import pya

# The LEF and map paths in a .lyt count from the DEF's folder, and a DEF streamed from another
# folder then loses its vias with warnings only. Every path is made absolute here.
technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.abspath(in_def), options)
top_index = layout.cell(top).cell_index()

# cells from their own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(os.path.abspath(path))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

missing = []
for cell in merged.each_cell():
    if cell.name != top and not cell.name.startswith("VIA_") and cell.is_empty():
        if cell.name.startswith("RM_IHPSG13_") and "BITKIT" in cell.name:
            continue
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

merged.write(out)
print("wrote " + out)
