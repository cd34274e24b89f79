#!/usr/bin/env python3
"""Markers of the kit's DRC run by rule and by the placed cell that holds them."""
import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
parser.add_argument("gds")
parser.add_argument("--allow", nargs="*", default=[],
                    help="RULE:MASTER pairs that stand as shipped inside a kit cell")
parser.add_argument("--extra", help="folder of the extra rule set's own run (rules.log, its marker database)")
parser.add_argument("--extra-deck", help="the extra rule set's deck, whose rules are counted")
parser.add_argument("--places", metavar="RULE", help="list every marker of RULE in its own cell and on the top")
arguments = parser.parse_args()

reports = sorted(glob.glob(os.path.join(arguments.run_dir, "*.lyrdb")))
if not reports:
    sys.exit("FAIL no marker database in %s" % arguments.run_dir)

# run time of each part, from the line with which the deck ends its own log (the runner merges
# the parts' marker databases into one)
part_logs = sorted(path for path in glob.glob(os.path.join(arguments.run_dir, "*.log"))
                   if not os.path.basename(path).startswith(("run.log", "drc_run_")))
if not part_logs:
    sys.exit("FAIL no part logs in %s" % arguments.run_dir)
for log in part_logs:
    seconds = None
    for line in open(log, errors="replace"):
        found = re.search(r"completed in ([0-9.]+) seconds", line)
        if found:
            seconds = float(found.group(1))
    if seconds is None:
        sys.exit("FAIL %s has no run time; the part did not end" % log)
    print("part %-44s %8.1f s" % (os.path.basename(log)[:-len(".log")], seconds))

# the extra rule set: finished, or how far it came
extra_failed = 0
if arguments.extra:
    deck_rules = []
    for line in open(arguments.extra_deck):
        deck_rules += [name for name in re.findall(r'output\("([^"]+)"', line) if name not in deck_rules]
    stamp = r"(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d)"
    start = None
    done = []
    rules_log = os.path.join(arguments.extra, "rules.log")
    if not os.path.exists(rules_log):
        sys.exit("FAIL %s is missing" % rules_log)
    for line in open(rules_log, errors="replace"):
        found = re.match(stamp + r" start", line)
        if found and start is None:
            start = found.group(1)
        found = re.match(stamp + r" Rule (\S+): (\d+) error", line)
        if found:
            done.append((found.group(1), found.group(2), int(found.group(3))))
    if start is None:
        sys.exit("FAIL %s has no start line" % rules_log)
    import datetime
    def minutes(stamp_text):
        begin = datetime.datetime.strptime(start, "%Y-%m-%d %H:%M:%S")
        return (datetime.datetime.strptime(stamp_text, "%Y-%m-%d %H:%M:%S") - begin).total_seconds() / 60.0
    extra_report = os.path.join(arguments.extra, "sg13g2_maximal.lyrdb")
    finished = os.path.exists(extra_report) and any("completed in" in line for line in
                                                    open(os.path.join(arguments.extra, "rules.log"), errors="replace"))
    marked = [(rule, count) for _, rule, count in done if count]
    print("extra rules: %d of %d rules printed, %d markers, %s" % (
        len(done), len(deck_rules), sum(count for _, count in marked),
        "finished after %.1f min" % minutes(done[-1][0]) if finished and done else
        "NOT FINISHED: the last rule printed, %s, at %.1f min; the next is %s" % (
            done[-1][1] if done else "none", minutes(done[-1][0]) if done else 0.0,
            deck_rules[len(done)] if len(done) < len(deck_rules) else "none")))
    for rule, count in marked:
        print("extra rule %-22s %6d markers" % (rule, count))
    if finished:
        reports.append(extra_report)
    else:
        extra_failed = 1

layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
placed = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        placed.append((instance.dbbox(), name))


def holder(point):
    # the macro or pad under a marker, else the core
    for box, name in placed:
        if box.contains(point):
            return name
    return "core"


def deepest_cell(point):
    # the deepest cell of the layout under a marker
    probe = kdb.DBox(point, point).enlarged(0.001, 0.001).to_itype(layout.dbu)
    deepest, depth = top.name, -1
    iterator = kdb.RecursiveInstanceIterator(layout, top, probe)
    while not iterator.at_end():
        if len(iterator.path()) > depth:
            deepest, depth = layout.cell(iterator.inst_cell().cell_index()).name, len(iterator.path())
        iterator.next()
    return deepest


# A deep-mode run keeps a marker in the cell where it was found, in that cell's coordinates,
# and lists each cell variant with a reference to a parent, often the top itself. Such a
# marker is carried up to the die through the first reference at each level, and then
# belongs to the macro or pad under it, like any other.
def cell_references(root, report):
    references = {}
    cells = root.find("cells")
    for cell in cells if cells is not None else []:
        name = cell.findtext("name") or ""
        variant = cell.findtext("variant") or ""
        refs = [(ref.findtext("parent") or "", ref.findtext("trans") or "") for ref in cell.findall("references/ref")]
        references[(name, variant)] = refs
        references.setdefault((name, None), refs)
    return references


def to_die(point, cell, references, top_name, report):
    name, _, variant = cell.partition(":")
    path = [name]
    key = (name, variant) if (name, variant) in references else (name, None)
    while name != top_name:
        refs = references.get(key)
        if not refs:
            sys.exit("FAIL %s: no reference from cell %s towards %s" % (report, cell, top_name))
        parent, trans = refs[0]
        try:
            point = kdb.DCplxTrans.from_s(trans) * point
        except RuntimeError:
            sys.exit("FAIL %s: unread placement %r of %s" % (report, trans, name))
        name, _, variant = parent.partition(":")
        key = (name, variant) if (name, variant) in references else (name, None)
        path.append(name)
        if len(path) > 64:
            sys.exit("FAIL %s: no way from cell %s to %s" % (report, cell, top_name))
    return point, path


counts = collections.Counter()
where = {}
places = []
for report in reports:
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit("FAIL %s: %s" % (report, error))
    items = root.find("items")
    if items is None:
        sys.exit("FAIL %s has no items section" % report)
    references = cell_references(root, report)
    top_name = root.findtext("top-cell") or top.name
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        value = item.findtext("values/value") or ""
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value)
        if len(numbers) < 2:
            sys.exit("FAIL %s: unread marker of %s: %s" % (report, rule, value[:80]))
        point = kdb.DPoint(float(numbers[0]), float(numbers[1]))
        cell = item.findtext("cell") or top_name
        corners = [float(number) for number in numbers[:len(numbers) // 2 * 2]]
        local = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
        deepest = None
        if cell.partition(":")[0] != top_name:
            point, path = to_die(point, cell, references, top_name, report)
            deepest = path[0]
        master = holder(point)
        counts[(rule, master)] += 1
        if (rule, master) not in where:
            where[(rule, master)] = (point, deepest or deepest_cell(point))
        if rule == arguments.places:
            places.append((rule, cell, local, point))

allowed = set(arguments.allow)
failed = 0
for (rule, master), count in sorted(counts.items()):
    verdict = "allowed" if "%s:%s" % (rule, master) in allowed else "FAIL"
    failed += verdict == "FAIL"
    point, deepest = where[(rule, master)]
    print("%-8s %-22s %6d in %-36s first at (%.2f, %.2f) in %s" % (verdict, rule, count, master, point.x, point.y,
                                                                     deepest))
for rule, cell, local, point in places:
    print("place    %-22s in %s (%.2f, %.2f; %.2f, %.2f), on the top at (%.2f, %.2f)"
          % (rule, cell, *local, point.x, point.y))
print("%d reports, %d rule and cell pairs with markers, %d not allowed" % (len(reports), len(counts), failed))
if extra_failed:
    print("FAIL the extra rule set did not finish")
sys.exit(1 if failed or extra_failed else 0)
