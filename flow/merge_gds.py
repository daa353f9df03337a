# GDS merge of the routed layout with the cells' and SRAMs' layouts

import os
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Give every LEF by its full path, since the technology's own list counts from the DEF's folder
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files.split()
lefdef.macro_layout_files = gds_files.split()
if lefdef.map_file:
    lefdef.map_file = os.path.join(os.path.dirname(tech_file), lefdef.map_file)

layout = pya.Layout()
layout.read(in_def, options)

# Report the cells that have no layout
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print(f"merge: top cell {top.name}, {layout.cells()} cells, {len(empty)} without layout")
for name in empty:
    print(f"merge: no layout for {name}")

layout.write(out_gds)
print(f"merge: wrote {out_gds}")
