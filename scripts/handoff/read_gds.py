#!/usr/bin/env python3
"""GDS read-back"""

import sys

import klayout.db as kdb


def fail(text):
    print(f"read_gds: FAIL, {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: read_gds.py GDS DESIGN")
path, design = sys.argv[1:]

# Read the layout
layout = kdb.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"cannot read {path}: {error}")

# Check the top cell
top_cells = layout.top_cells()
names = [cell.name for cell in top_cells]
if len(top_cells) != 1:
    fail(f"{path} has {len(top_cells)} top cells ({', '.join(names)}), not one")
top = top_cells[0]
if top.name != design:
    fail(f"the top cell of {path} is {top.name}, not {design}")
box = top.dbbox()
if box.empty():
    fail(f"the top cell {top.name} holds no shape")

# Count cells, empty cells and layers
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() or (cell.child_cells() == 0 and cell.bbox().empty()))
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print(f"read_gds: {path}: top cell {top.name}, {layout.cells()} cells, {len(empty)} empty")
print(f"read_gds: empty cells {' '.join(empty) if empty else 'none'}")
print(f"read_gds: {len(layers)} layers {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
print(f"read_gds: top cell box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
      f"database unit {layout.dbu} um")
print(f"read_gds: PASS, {path}")
