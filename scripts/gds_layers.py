#!/usr/bin/env python3
"""A copy of a GDS with only the given layers, hierarchy kept."""
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--keep", nargs="+", required=True, help="LAYER/DATATYPE")
arguments = parser.parse_args()

try:
    wanted = {tuple(int(part) for part in spec.split("/")) for spec in arguments.keep}
except ValueError:
    sys.exit("FAIL unread layer in %s" % " ".join(arguments.keep))
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit("FAIL %s: %s" % (arguments.gds, error))
found = set()
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) in wanted:
        found.add((info.layer, info.datatype))
    else:
        layout.delete_layer(index)
if missing := wanted - found:
    sys.exit("FAIL %s has no layer %s" % (arguments.gds, ", ".join("%d/%d" % spec for spec in sorted(missing))))
layout.cleanup()
layout.write(arguments.output)
print("%s: layers %s kept" % (arguments.output, " ".join("%d/%d" % spec for spec in sorted(found))))
