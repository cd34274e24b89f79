#!/usr/bin/env python3
"""Spacing of the wires of nets with a non-default rule to other nets' wires, from a routed DEF.

Each routed segment of a net that carries the rule is compared with the segments of every other
net on the same layer (signal and supply wiring alike). Wires are taken at the layer's width from
the technology LEF, or at a segment's own width where the DEF gives one; vias, pins and the cells'
own metal are not read. The check fails if a gap is below the rule's spacing (its factor times the
layer's minimum spacing, from the LEF) on a segment longer than a pin-access jog (--jog), or if no
net carries the rule. Gaps under the rule on jogs are counted and their smallest gap is given.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--lef", required=True, help="technology LEF, for widths and spacings")
parser.add_argument("--rule", required=True, help="name of the non-default rule")
parser.add_argument("--factor", type=float, default=2.0, help="the rule's spacing as a multiple of the layer's")
parser.add_argument("--jog", type=float, default=1.0, help="longest segment, in um, taken as a jog into a pin")
arguments = parser.parse_args()

# layer widths and minimum spacings from the technology LEF
width = {}
spacing = {}
layer = None
for line in open(arguments.lef):
    found = re.match(r"\s*LAYER\s+(\S+)", line)
    if found:
        layer = found.group(1)
    found = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
    if found and layer and layer not in width:
        width[layer] = float(found.group(1))
    found = re.match(r"\s*SPACING\s+([0-9.]+)\s*;", line)
    if found and layer and layer not in spacing:
        spacing[layer] = float(found.group(1))
    # a spacing table's first row gives the spacing of minimum-width wires at any parallel run
    found = re.match(r"\s*WIDTH\s+0\.0+\s+([0-9.]+)", line)
    if found and layer and layer not in spacing:
        spacing[layer] = float(found.group(1))

units = None
segments = collections.defaultdict(list)  # layer -> [(net, x0, y0, x1, y1)] in um, as boxes
ruled = set()
section = None
net = None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
with open(arguments.def_file) as source:
    for line in source:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        if text.startswith(("NETS", "SPECIALNETS")) and not text.startswith("END"):
            section = text.split()[0]
            continue
        if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        if text.startswith("- "):
            net = text.split()[1]
        if "NONDEFAULTRULE " + arguments.rule in text:
            ruled.add(net)
        found = re.search(r"(?:ROUTED|NEW|FIXED|SHIELD \S+)\s+(\S+)\s+(?:(\d+)\s+)?(?:\+ SHAPE \S+\s+)?(?:TAPER\s+)?(\(.*)", text)
        if not found or units is None:
            continue
        name, given, rest = found.group(1), found.group(2), found.group(3)
        if name not in width or "RECT" in rest:
            continue
        points = point.findall(rest)
        if len(points) < 2:
            continue
        half = (float(given) / units if given else width[name]) / 2.0
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else float(x) / units
            y = previous[1] if y == "*" else float(y) / units
            if previous is not None:
                x0, x1 = sorted((previous[0], x))
                y0, y1 = sorted((previous[1], y))
                if section == "SPECIALNETS" and x1 - x0 > 0 and y1 == y0:
                    box = (x0, y0 - half, x1, y1 + half)  # flush ends along x
                elif section == "SPECIALNETS" and y1 - y0 > 0 and x1 == x0:
                    box = (x0 - half, y0, x1 + half, y1)  # flush ends along y
                else:
                    box = (x0 - half, y0 - half, x1 + half, y1 + half)
                segments[name].append((net,) + box + (max(x1 - x0, y1 - y0),))
            previous = (x, y)

if units is None:
    sys.exit("FAIL %s: no units; not a DEF" % arguments.def_file)
missing = [name for name in segments if name not in spacing]
if missing:
    sys.exit("FAIL no spacing in the LEF for %s" % ", ".join(sorted(missing)))
if not ruled:
    print("FAIL no net carries the rule %s" % arguments.rule)
    sys.exit(1)

failed = 0
BIN = 20.0
for name, boxes in sorted(segments.items()):
    required = arguments.factor * spacing.get(name, 0.0)
    grid = collections.defaultdict(list)
    for index, box in enumerate(boxes):
        for bx in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
            for by in range(int(box[2] // BIN), int(box[4] // BIN) + 1):
                grid[(bx, by)].append(index)
    worst = None
    jogs = []
    for box in boxes:
        if box[0] not in ruled:
            continue
        seen = set()
        for bx in range(int((box[1] - required) // BIN), int((box[3] + required) // BIN) + 1):
            for by in range(int((box[2] - required) // BIN), int((box[4] + required) // BIN) + 1):
                for index in grid.get((bx, by), []):
                    if index in seen:
                        continue
                    seen.add(index)
                    other = boxes[index]
                    if other[0] == box[0]:
                        continue
                    dx = max(other[1] - box[3], box[1] - other[3], 0.0)
                    dy = max(other[2] - box[4], box[2] - other[4], 0.0)
                    if dx > 0 and dy > 0:
                        gap = (dx * dx + dy * dy) ** 0.5
                    else:
                        gap = max(dx, dy)
                    if gap < required - 1e-6 and box[5] <= arguments.jog:
                        jogs.append(gap)
                    elif gap < required - 1e-6 and (worst is None or gap < worst[0]):
                        worst = (gap, box[0], other[0], box[1], box[2])
    count = sum(1 for box in boxes if box[0] in ruled)
    if count == 0:
        continue
    jog_note = (", %d gaps under the rule on pin-access jogs of %.1f um or less, the smallest %.3f um"
                % (len(jogs), arguments.jog, min(jogs))) if jogs else ""
    if worst:
        failed += 1
        print("FAIL %-8s %4d segments of ruled nets, gap %.3f um < %.3f um between %s and %s near (%.2f, %.2f)"
              % (name, count, worst[0], required, worst[1], worst[2], worst[3], worst[4]) + jog_note)
    else:
        print("pass %-8s %4d segments of ruled nets, every gap to other wires at least %.3f um%s"
              % (name, count, required, jog_note))
print("%d nets carry %s; %d layers with a gap under the rule" % (len(ruled), arguments.rule, failed))
sys.exit(1 if failed else 0)
