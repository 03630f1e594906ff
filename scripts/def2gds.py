"""Streams a routed DEF to GDS and merges the cells' own layouts into it."""
import os
import re
import sys

import klayout.db as db

tech = db.Technology()
tech.load(os.environ['DEF2GDS_TECH'])
options = tech.load_layout_options
# LEF paths are given whole, so the vias come out wherever the DEF lies.
options.lefdef_config.lef_files = os.environ['DEF2GDS_LEFS'].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ['DEF2GDS_DEF'], options)
top = os.environ['DEF2GDS_TOP']
top_index = layout.cell(top).cell_index()

# CELLS
# The DEF reader leaves each cell's LEF outline; the GDS libraries replace it.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith('VIA_'):
        cell.clear()
for library in os.environ['DEF2GDS_CELLS'].split():
    layout.read(library)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(os.environ.get('DEF2GDS_EMPTY', '^$'))
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print('cell %s has no layout' % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print('cell %s is not placed' % cell.name)
        errors += 1

result.write(os.environ['DEF2GDS_OUT'])
print('wrote %s: %d cells, %d errors' % (os.environ['DEF2GDS_OUT'], result.cells(), errors))
sys.exit(1 if errors else 0)
