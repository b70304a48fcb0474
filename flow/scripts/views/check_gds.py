#!/usr/bin/env python3
# ============================================================================
# check_gds.py
# GDS read back for the SRAM layouts and fill
# ============================================================================

import argparse
import sys

import klayout.db as db

SRAMS = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": 4,
    "sky130_sram_1kbyte_1rw1r_32x256_8": 4,
    "sky130_sram_1kbyte_1rw1r_8x1024_8": 1,
}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="sukhona_zgw")
args = parser.parse_args()

failures = []
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"check gds: FAIL: no cell {args.top} in {args.gds}")
if [cell.name for cell in layout.top_cells()] != [args.top]:
    failures.append("top cells are " + ", ".join(cell.name for cell in layout.top_cells()))

# Instances of each cell below the top, counted flat
placed = {}
for index in top.called_cells():
    placed[index] = 0
iterator = top.begin_instances_rec()
while not iterator.at_end():
    index = iterator.inst_cell().cell_index()
    placed[index] = placed.get(index, 0) + 1
    iterator.next()


def shapes_below(cell):
    """Shapes of a cell and the cells it calls, each cell counted once"""
    cells = [cell.cell_index()] + list(cell.called_cells())
    return sum(layout.cell(index).shapes(layer).size() for index in cells for layer in layout.layer_indexes())


print(f"check gds: {args.gds}, top {args.top}, {len(top.called_cells())} cells below it")
for name, expected in SRAMS.items():
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    count = placed.get(cell.cell_index(), 0)
    shapes = shapes_below(cell)
    print(f"check gds: {name}: {count} placed, {shapes} shapes in its layout")
    if count != expected:
        failures.append(f"{name} placed {count} times, not {expected}")
    if shapes == 0:
        failures.append(f"{name} has no layout")

fill = {layout.cell(index).name: count for index, count in placed.items()
        if layout.cell(index).name.startswith("sky130_fd_sc_hd__fill")}
print("check gds: fill cells " + ", ".join(f"{name} {count}" for name, count in sorted(fill.items())))
if not fill:
    failures.append("no fill cell")
for name in fill:
    if shapes_below(layout.cell(name)) == 0:
        failures.append(f"{name} has no layout")

for failure in failures:
    print(f"check gds: FAIL: {failure}")
if failures:
    sys.exit(f"check gds: FAIL, {len(failures)} problems")
print("check gds: PASS")
