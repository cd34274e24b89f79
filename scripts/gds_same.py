#!/usr/bin/env python3
"""Whether two GDS files hold the same cells, instances and shapes (their time stamps aside)."""
import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: gds_same.py A.gds B.gds")
layouts = []
for path in sys.argv[1:]:
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("FAIL %s: %s" % (path, error))
    layouts.append(layout)
same = kdb.LayoutDiff().compare(layouts[0], layouts[1], kdb.LayoutDiff.Silent | kdb.LayoutDiff.SmartCellMapping)
print("%s %s and %s" % ("same layout:" if same else "FAIL different layout:", sys.argv[1], sys.argv[2]))
sys.exit(0 if same else 1)
