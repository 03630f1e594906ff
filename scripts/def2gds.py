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

# MIRRORED BLOCKS
# A block placed FS in the DEF came out with its origin at the DEF's point,
# so that it lay one block height below its place. Each block instance that
# lies so is moved up by its height, and any other misplaced one is an error.
blocks = set()
for lef in os.environ['DEF2GDS_LEFS'].split():
    for macro in re.split(r'^MACRO ', open(lef).read(), flags=re.M)[1:]:
        kind = re.search(r'^\s*CLASS (\S+)', macro, re.M)
        if kind and kind.group(1) == 'BLOCK':
            blocks.add(macro.split()[0])
text = open(os.environ['DEF2GDS_DEF']).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
places = {}
for master, x, y in re.findall(r'^\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)', components, re.M):
    if master in blocks:
        places.setdefault(master, []).append((int(x) / units, int(y) / units))


def at(box_x, box_y, points):
    return any(abs(x - box_x) < 1e-3 and abs(y - box_y) < 1e-3 for x, y in points)


errors = 0
moved = 0
for inst in list(result.cell(top).each_inst()):
    name = inst.cell.name
    if name not in places or inst.cell.bbox().empty():
        continue
    box = inst.dbbox()
    if at(box.left, box.bottom, places[name]):
        continue
    if at(box.left, box.top, places[name]):
        inst.transform(db.DTrans(db.DVector(0, box.height())))
        moved += 1
        continue
    print('block %s at %.3f %.3f is not at any of its DEF places' % (name, box.left, box.bottom))
    errors += 1
print('moved %d mirrored block instances to their DEF places' % moved)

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
