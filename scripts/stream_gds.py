# Stream the final DEF to GDS

import os
import re
import sys

import pya

platform = os.path.abspath(platform)
top_name = "chinle_ptw"
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x34.lef",
]
gds_files = [
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]

# The fakeram macros ship an abstract only, so their cells stay empty.
allowed_empty = re.compile(r"fakeram")

# Read the DEF with the kit's layer map
# The technology file names its LEF relative to the flow's own folders, so
# the list is replaced by absolute paths to avoid losing the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"stream_gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"stream_gds: error: {def_file} has no cell {top_name}")
    sys.exit(1)

# Replace the LEF abstracts by the cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    print(f"stream_gds: merging {name}")
    layout.read(os.path.join(platform, name))

# Keep the top and what it uses
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# Check the cells
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not allowed_empty.search(cell.name):
        print(f"stream_gds: error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream_gds: error: cell {cell.name} is not used by the top")
        errors += 1
if errors:
    print(f"stream_gds: {errors} errors, no GDS written")
    sys.exit(1)

# Write without time stamps
# GDS records the creation and change dates of the library and of every
# cell, so two builds of one layout would differ in those bytes alone.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
stream.write(out_file, save_options)
print(f"stream_gds: wrote {out_file} with {stream.cells()} cells")
