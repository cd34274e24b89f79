#!/usr/bin/env python3
"""Space beside wide lines of one layer, from the rule's own words, without shielding."""
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--rule", default="TM2.bR")
parser.add_argument("--layer", default="134/0", help="LAYER/DATATYPE of the lines")
parser.add_argument("--exclude", default="27/0", help="LAYER/DATATYPE of regions where the rule does not apply")
parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide (um)")
parser.add_argument("--run", type=float, default=50.0, help="the rule applies over a parallel run longer than this (um)")
parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line (um)")
arguments = parser.parse_args()


def layer_spec(text):
    try:
        number, datatype = (int(part) for part in text.split("/"))
    except ValueError:
        sys.exit("FAIL unread layer %s" % text)
    return number, datatype


layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit("FAIL %s: %s" % (arguments.gds, error))
if len(layout.top_cells()) != 1:
    sys.exit("FAIL %s has %d top cells" % (arguments.gds, len(layout.top_cells())))
top = layout.top_cell()
dbu = layout.dbu


def region(spec):
    index = layout.find_layer(*layer_spec(spec))
    if index is None:
        return None
    return kdb.Region(top.begin_shapes_rec(index))


lines = region(arguments.layer)
if lines is None or lines.is_empty():
    sys.exit("FAIL %s has no shapes on %s" % (arguments.gds, arguments.layer))
excluded = region(arguments.exclude)
if excluded is not None:
    lines = lines - excluded
lines.merge()

# the wide parts: what survives shrinking by half the width and growing back
half = int(round(arguments.width / 2 / dbu))
wide = lines.sized(-half).sized(half)

# Shielding is off: with it, a wide line's own edge, which coincides with that of its wide part,
# hides every pair of wide lines from each other.
pairs = lines.separation_check(wide, int(round(arguments.space / dbu)), False, kdb.Metrics.Projection, None,
                               int(round(arguments.run / dbu)) + 1, None, False)

# each place is found from both sides; count it once
places = {}
for pair in pairs.each():
    box = pair.bbox()
    key = (box.left, box.bottom, box.right, box.top)
    if key not in places:
        first, second = pair.first, pair.second
        gap = pair.distance() * dbu
        run = min(first.length(), second.length()) * dbu
        places[key] = (box.center().x * dbu, box.center().y * dbu, gap, run)

print("%s on %s: %d wide parts, %d places under %.2f um beside a line wider than %.2f um over more than %.2f um"
      % (arguments.rule, arguments.layer, wide.count(), len(places), arguments.space, arguments.width, arguments.run))
for x, y, gap, run in sorted(places.values(), key=lambda place: (place[1], place[0]))[:20]:
    print("FAIL %s at (%.2f, %.2f): space %.2f um over %.2f um" % (arguments.rule, x, y, gap, run))
if places:
    sys.exit(1)
print("pass %s" % arguments.rule)
