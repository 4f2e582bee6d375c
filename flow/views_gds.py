import os
import re
import shutil
import sys

import klayout.db as db

design = os.environ["DESIGN"]
bank = os.environ["BANK"]
allow_empty = re.compile(os.environ["ALLOW_EMPTY"])
view_dir = os.environ["VIEW_DIR"]

top_layout = db.Layout()
top_layout.read(os.environ["TOP_GDS"])
bank_layout = db.Layout()
bank_layout.read(os.environ["BANK_GDS"])

# one stream: the top and every cell below it have layout, the SRAM (no layout in the kit) aside
errors = 0
top = top_layout.cell(design)
if top is None:
    print(f"error: no cell {design} in {os.environ['TOP_GDS']}")
    sys.exit(1)
for cell in top_layout.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

# the bank cell of the top is the bank's own final layout, shape for shape
merged = top_layout.cell(bank)
own = bank_layout.cell(bank)
if merged is None or own is None or merged.is_empty():
    print(f"error: {bank} is missing or empty in one of the two streams")
    sys.exit(1)
instances = sum(1 for instance in top.each_inst() if instance.cell_index == merged.cell_index())
layers = {}
for layout in (top_layout, bank_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), {})[id(layout)] = index
differing = 0
for key, indexes in sorted(layers.items()):
    regions = []
    for layout, cell in ((top_layout, merged), (bank_layout, own)):
        index = indexes.get(id(layout))
        regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        print(f"error: layer {key[0]}/{key[1]} of {bank} differs in {difference.count()} places from its own GDS")
        differing += 1
if differing or errors:
    sys.exit(1)

shutil.copyfile(os.environ["TOP_GDS"], os.path.join(view_dir, f"{design}.gds"))
shutil.copyfile(os.environ["BANK_GDS"], os.path.join(view_dir, f"{bank}.gds"))
print(f"{design}.gds: {top_layout.cells()} cells, {instances} instances of {bank}, which matches its own GDS "
      f"on {len(layers)} layers")
