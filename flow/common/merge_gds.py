# GDS of a level: its DEF with the kit's layouts in place of the cells' LEF views
#
# klayout -b -r flow/common/merge_gds.py -rd tech_file=LYT -rd layer_map=MAP -rd lef_files="..."
#   -rd gds_files="..." -rd def_file=DEF -rd top_cell=NAME -rd gds_out=GDS

import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
# The technology names no LEF files, and any that it named would count from the DEF's folder.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)

# The LEF views go, and the kit's layouts fill the cells of the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Only the level's own tree is written, so library cells that it doesn't use stay out.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)

# The banks' layouts hold a few empty cells of their own, so only the cells that the
# level places itself must have a layout.
placed = {merged.cell(index) for index in merged.top_cell().each_child_cell()}
empty = sorted(cell.name for cell in placed if cell.is_empty())
if empty:
    print("merge_gds: no layout for " + " ".join(empty))
    sys.exit(1)
# No time stamps, so that the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_out, save_options)
print(f"merge_gds: {merged.cells()} cells written to {gds_out}")
