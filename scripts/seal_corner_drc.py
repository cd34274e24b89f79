#!/usr/bin/env python3
"""The kit's extra rule set on the four die corners of a GDS, seal ring, pad corner and fill included."""
import argparse
import collections
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="hakodate_clu")
parser.add_argument("--out", required=True)
parser.add_argument("--deck", required=True, help="sg13g2_maximal.drc")
parser.add_argument("--window", type=float, default=340.0, help="checked square at each corner, um")
parser.add_argument("--halo", type=float, default=20.0, help="extra layout cut beyond the window, um")
parser.add_argument("--timeout", type=float, default=1200.0, help="seconds for each corner's run")
parser.add_argument("switches", nargs=argparse.REMAINDER, help="-rd switches of the deck, after --")
arguments = parser.parse_args()
switches = [word for word in arguments.switches if word != "--"]
os.makedirs(arguments.out, exist_ok=True)

layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit("FAIL %s has no cell %s" % (arguments.gds, arguments.top))
die = top.dbbox()
size, halo = arguments.window, arguments.halo
if die.width() < 2 * (size + halo) or die.height() < 2 * (size + halo):
    sys.exit("FAIL die %s is too small for %.0f um corner windows" % (die, size))

# windows
# Each corner is cut with a halo on its two inner sides and flattened. The cut itself makes
# markers (clipped fill tiles, vias and wires), so markers wholly in the halo are not counted.
corners = collections.OrderedDict()
for name, left, bottom in (("lower_left", True, True), ("lower_right", False, True),
                           ("upper_left", True, False), ("upper_right", False, False)):
    x = die.left if left else die.right - size
    y = die.bottom if bottom else die.top - size
    window = kdb.DBox(x, y, x + size, y + size)
    cut = kdb.DBox(window.left - (0 if left else halo), window.bottom - (0 if bottom else halo),
                   window.right + (halo if left else 0), window.top + (halo if bottom else 0))
    corners[name] = (window, cut)

for name, (window, cut) in corners.items():
    clipped = layout.clip(top.cell_index(), cut)
    part = kdb.Layout()
    part.dbu = layout.dbu
    part_top = part.create_cell(arguments.top)
    part_top.copy_tree(layout.cell(clipped))
    part_top.flatten(True)
    options = kdb.SaveLayoutOptions()
    options.write_context_info = False
    part.write(os.path.join(arguments.out, name + ".gds"), options)
    layout.delete_cell(clipped)

# deck runs, one thread each, all corners at once
runs = {}
for name in corners:
    folder = os.path.join(arguments.out, name)
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "sg13g2_maximal.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", arguments.deck, "-rd", "threads=1", "-rd", "run_mode=deep"] + switches + [
        "-rd", "input=" + os.path.abspath(os.path.join(arguments.out, name + ".gds")),
        "-rd", "report=" + os.path.abspath(report), "-rd", "log=" + os.path.abspath(os.path.join(folder, "deck.log"))]
    log = open(os.path.join(folder, "stdout.log"), "w")
    runs[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True), log,
                  time.time())

deadline = time.time() + arguments.timeout
running = dict(runs)
while running:
    time.sleep(2)
    for name, (process, log, start) in list(running.items()):
        status = process.poll()
        if status is None and time.time() > deadline:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
        if status is not None:
            log.close()
            runs[name] = (status, time.time() - start)
            del running[name]

failed = []


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


# verdict
total = 0
print("%-12s %-26s %8s %8s %6s" % ("corner", "window (um)", "markers", "in halo", "time"))
for name, (window, cut) in corners.items():
    status, seconds = runs[name]
    folder = os.path.join(arguments.out, name)
    stdout = open(os.path.join(folder, "stdout.log")).read()
    stated = re.search(r"Number of DRC errors for maximum rule set: (\d+)", stdout)
    if status != 0 or stated is None:
        failed.append("%s: deck run ended with %s and no error total" % (name, status))
        continue
    if not re.search(r"^Rule M2\.c1: \d+ error", stdout, re.M):
        failed.append("%s: the extra rules did not run (no M2.c1 line)" % name)
        continue
    try:
        root = ElementTree.parse(os.path.join(folder, "sg13g2_maximal.lyrdb")).getroot()
    except (OSError, ElementTree.ParseError) as error:
        failed.append("%s: %s" % (name, error))
        continue
    items = root.find("items")
    if items is None:
        failed.append("%s: marker database has no items section" % name)
        continue
    counted, in_halo = collections.Counter(), 0
    first = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        cell = (item.findtext("cell") or "").strip()
        value = item.findtext("values/value") or ""
        coordinates = numbers(value.split(":", 1)[-1])
        if len(coordinates) < 2:
            failed.append("%s: unread marker of %s: %s" % (name, rule, value[:80]))
            continue
        xs, ys = coordinates[0::2], coordinates[1::2]
        box = kdb.DBox(min(xs), min(ys), max(xs), max(ys))
        # the window is flat, so a marker held by another cell is counted wherever it lies
        outside = (box.left >= window.right or box.right <= window.left or
                   box.bottom >= window.top or box.top <= window.bottom)
        if outside and cell in ("", arguments.top):
            in_halo += 1
            continue
        counted[rule] += 1
        first.setdefault(rule, "(%.3f, %.3f)" % (box.left, box.bottom))
    if in_halo + sum(counted.values()) != int(stated.group(1)):
        failed.append("%s: %d markers read, the deck stated %s" % (name, in_halo + sum(counted.values()),
                                                                 stated.group(1)))
    total += sum(counted.values())
    print("%-12s %-26s %8d %8d %5.0fs" % (name, "(%g,%g;%g,%g)" % (window.left, window.bottom, window.right, window.top),
                                         sum(counted.values()), in_halo, seconds))
    for rule, count in sorted(counted.items()):
        print("FAIL %s %s: %d markers, first at %s" % (name, rule, count, first[rule]))

for reason in failed:
    print("FAIL " + reason)
if failed or total:
    print("seal corner drc: FAIL, %d markers in the windows, %d problems with the runs" % (total, len(failed)))
    sys.exit(1)
print("seal corner drc: pass, no marker in the four corner windows")
