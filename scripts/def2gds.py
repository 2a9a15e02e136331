# GDS of a routed DEF with the cells' own layouts merged in.
#
# Run by KLayout: klayout -zz -r def2gds.py -rd def_file=D -rd tech_file=T.lyt -rd lef_files="L..."
#   -rd cell_gds="G..." -rd allow_empty=REGEX -rd out_file=OUT.gds
# Exits 1 if a cell other than those matching allow_empty has no layout, or a cell is left unplaced.
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# The technology file names its LEF relative to the DEF's folder; every LEF is given here in full
# instead, or the signal vias are lost with only a warning.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LEF views of the cells are emptied and the GDS layouts read over them; vias and DEF fill stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in cell_gds.split():
    layout.read(gds)

# Only the design's own tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"black box without layout: {cell.name}")
        else:
            print(f"ERROR cell without layout: {cell.name}")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR cell placed nowhere: {cell.name}")
        errors += 1

# The writer stamps every library and cell with the time of writing unless told not to, which would give
# each build of one layout its own checksum
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"wrote {out_file}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
