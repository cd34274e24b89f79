#!/usr/bin/env python3
"""Cells that each layout stage adds to the synthesized netlist, by class."""
import argparse
import collections
import re
import sys

CLASSES = (
    ("clock tree buffers", r"^clkbuf_|^clkload|^clone_clk"),
    ("hold cells", r"^hold\d"),
    ("repair buffers, slew", r"^load_slew\d"),
    ("repair buffers, capacitance", r"^max_cap\d"),
    ("repair buffers, fanout", r"^fanout\d"),
    ("repair buffers, timing", r"^rebuffer\d|^split\d|^remap\d|^wire\d|^max_length\d"),
    ("port buffers", r"^input\d|^output\d"),
    ("antenna diodes", r"^ANTENNA"),
    ("SRAM clock buffers", r"^clock_sram"),
    ("scan-out muxes", r"^scan_"),
    ("spare cells", r"^spare_"),
    ("fill cells", r"^FILLER_|^IO_FILL"),
    ("taps", r"^TAP_|^PHY_"),
)


def components(path):
    cells = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        sys.exit("FAIL no COMPONENTS in %s" % path)
    return cells


def hold_loads(path, hold_cells):
    # the pin that each hold cell's chain ends on
    drivers, loads = {}, collections.defaultdict(list)
    with open(path) as text:
        body = text.read()
    nets = body[body.index("\nNETS"):body.index("\nEND NETS")]
    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*?)(\+|$)", statement, re.S)
        if not match:
            continue
        net = match.group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            instance = instance.replace("\\", "")
            if instance in hold_cells and pin == "X":
                drivers[instance] = net
            else:
                loads[net].append((instance, pin))
    kinds = collections.Counter()
    for cell in hold_cells:
        seen = set()
        pins = loads.get(drivers.get(cell), [])
        ends = set()
        stack = list(pins)
        while stack:
            instance, pin = stack.pop()
            if instance in hold_cells:
                if instance not in seen:
                    seen.add(instance)
                    stack.extend(loads.get(drivers.get(instance), []))
                continue
            ends.add(pin if instance != "PIN" else "port")
        if ends == {"SCD"}:
            kinds["scan data (SCD)"] += 1
        elif ends == {"D"}:
            kinds["functional data (D)"] += 1
        elif any(pin.startswith(("A_", "B_")) for pin in ends):
            kinds["SRAM inputs"] += 1
        else:
            kinds["other: " + " ".join(sorted(ends))[:40]] += 1
    return kinds


def classify(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized", help="netlist from synthesis")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF in flow order")
    arguments = parser.parse_args()

    with open(arguments.synthesized) as text:
        netlist = text.read()
    previous = {name.lstrip("\\"): master for master, name in
                re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)\w+)\s+(\S+)\s*\(", netlist, re.M)}
    if not previous:
        sys.exit("FAIL no cells in %s" % arguments.synthesized)
    print("synthesized cells: %d" % len(previous))

    table = collections.OrderedDict()
    for entry in arguments.stages:
        stage, path = entry.split("=", 1)
        cells = components(path)
        added = collections.Counter(classify(name) for name in cells if name not in previous)
        removed = sum(1 for name in previous if name not in cells)
        table[stage] = (added, removed, len(cells))
        previous = cells

    labels = [label for label, _ in CLASSES] + ["other"]
    stages = list(table)
    print("%-30s" % "class" + "".join("%11s" % stage for stage in stages))
    for label in labels:
        counts = [table[stage][0].get(label, 0) for stage in stages]
        if any(counts):
            print("%-30s" % label + "".join("%11d" % count for count in counts))
    print("%-30s" % "removed" + "".join("%11d" % table[stage][1] for stage in stages))
    print("%-30s" % "instances" + "".join("%11d" % table[stage][2] for stage in stages))

    final_cells = previous
    hold = {name for name in final_cells if classify(name) == "hold cells"}
    print("hold cells in the last stage by the pin they delay: %d" % len(hold))
    for kind, count in sorted(hold_loads(arguments.stages[-1].split("=", 1)[1], hold).items()):
        print("  %-40s %d" % (kind, count))


if __name__ == "__main__":
    main()
