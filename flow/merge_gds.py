# GDS of the final layout, from its DEF and the kit's cell layouts, in KLayout:
#   klayout -zz -r flow/merge_gds.py -rd design=DEF -rd out=GDS -rd tech=LYT -rd lefs="..." \
#     -rd cells="..." -rd top=acb -rd allow_empty=REGEX

import re
import sys

import pya

# The platform's technology file names its LEF files relative to the DEF's folder. Absolute
# paths are given instead, or the wiring would come out without its vias and only warn.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in the DEF")

# Cells keep only their names from the LEF, and take their layout from the kit's GDS. The vias
# that the DEF defines stay as they were read.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"merge_gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: error: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)

# No time stamps, so that the same DEF always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"merge_gds: wrote {out} with {merged.cells()} cells")
