# =============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# =============================================================================
#
# Run as: klayout -zz -rd tech=LYT -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds"
#           -rd allow_empty=REGEX -rd top=NAME -rd def_in=IN.def -rd gds_out=OUT.gds
#           -r scripts/gds_merge.py

import re
import sys

import pya

# LEF paths in the kit's technology file count from the DEF's folder, so
# the reader gets them as absolute paths instead.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_in, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF abstracts are emptied and filled from the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"black box: {cell.name}")
        else:
            print(f"ERROR no layout for cell {cell.name}")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

merged.write(gds_out)
print(f"cells {merged.cells()}  errors {errors}")
sys.exit(1 if errors else 0)
