#!/usr/bin/env python3
# Read back the GDS

import re
import sys

import klayout.db as db

gds_path, lef_path = sys.argv[1:3]


def fail(message):
    print(f"readback: FAIL {message}")
    sys.exit(1)


# Read the die size from the abstract
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", open(lef_path).read())
if not size:
    fail(f"{lef_path} gives no size")
width, height = float(size.group(1)), float(size.group(2))

# Read the layout as the chip's assembly would
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["rop_slice"]:
    fail(f"{gds_path}: top cells {tops}, expected rop_slice alone")
top = layout.top_cell()
box = top.dbbox()
print(f"readback: {gds_path}, top cell rop_slice, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")

# Check that the layout fills the abstract's outline and stays inside it
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fail(f"{gds_path}: extent {box} differs from the abstract's outline 0 0 {width} {height}")

# List the register files, which have no layout in the kit and stay empty cells for the chip to fill
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name.startswith("fake"))
print(f"readback: empty macro cells, to be replaced by the macros' own layout: {', '.join(empty)}")
print("readback: PASS GDS")
