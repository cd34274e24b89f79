#!/usr/bin/env python3
"""The kit's 2P SRAM placed twice under one top, upright and mirrored about x as on the die,
cut to the given layers: the smallest layout on which the extra rule set's deep mode marks M2.c1."""
import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("macro_gds")
parser.add_argument("output")
parser.add_argument("--macro", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--keep", nargs="+", required=True, help="layer/datatype")
options = parser.parse_args()

layout = kdb.Layout()
layout.read(options.macro_gds)
keep = {tuple(int(part) for part in spec.split("/")) for spec in options.keep}
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in keep:
        layout.delete_layer(index)
macro = layout.cell(options.macro)
top = layout.create_cell(options.top)
# sorter_ram_3 upright and queue_ram_1 mirrored, at their places on the die
top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DTrans.R0, kdb.DVector(410.0, 1263.99))))
top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DTrans.M0, kdb.DVector(410.0, 1705.33))))
layout.write(options.output)
