#!/usr/bin/env python3
# ============================================================================
# views_gds_empty_sram.py
# GDS copy with one SRAM layout emptied
# ============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell("sky130_sram_1kbyte_1rw1r_8x1024_8")
cell.prune_subcells()
cell.clear_shapes()
layout.write(target)
print(f"views_gds_empty_sram: {cell.name} emptied in {target}")
