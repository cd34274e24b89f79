#!/usr/bin/env python3
"""Writes three small GDS files for the gds_same.py cases: a.gds, b.gds with the same cell,
instance and shapes written a second later (other time stamps), and c.gds with one shape
moved by 5 nm."""
import os
import sys
import time

import klayout.db as kdb


def write(path, shift):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    leaf = layout.create_cell("leaf")
    metal = layout.layer(8, 0)
    leaf.shapes(metal).insert(kdb.Box(0, 0, 1000, 200))
    top.shapes(metal).insert(kdb.Box(2000 + shift, 0, 2500 + shift, 3000))
    top.insert(kdb.CellInstArray(leaf.cell_index(), kdb.Trans(kdb.Point(0, 5000))))
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = True
    layout.write(path, options)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "a.gds"), 0)
time.sleep(1.1)
write(os.path.join(folder, "b.gds"), 0)
write(os.path.join(folder, "c.gds"), 5)
