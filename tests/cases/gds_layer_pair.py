#!/usr/bin/env python3
"""Writes small GDS files for the gds_layer_diff.py cases: before.gds, metal.gds with a Metal2
wire and a via instance moved, and base.gds with a cell that holds Activ moved as well."""
import os
import sys

import klayout.db as kdb


def write(path, wire_shift, via_shift, cell_shift):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    device = layout.create_cell("device")
    via = layout.create_cell("via1")
    device.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 1000, 400))
    device.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 500, 1000, 700))
    for layer in ((8, 0), (19, 0), (10, 0)):
        via.shapes(layout.layer(*layer)).insert(kdb.Box(-100, -100, 100, 100))
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(2000, wire_shift, 2200, 3000 + wire_shift))
    top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(kdb.Point(2100 + via_shift, 200))))
    top.insert(kdb.CellInstArray(device.cell_index(), kdb.Trans(kdb.Point(cell_shift, 5000))))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "before.gds"), 0, 0, 0)
write(os.path.join(folder, "metal.gds"), 480, 480, 0)
write(os.path.join(folder, "base.gds"), 480, 480, 480)
