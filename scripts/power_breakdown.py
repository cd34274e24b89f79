#!/usr/bin/env python3
"""Where the power of a final layout goes, from the per-instance table of power_table.tcl.

Groups (clock network, registers, combinational logic, each SRAM, pads), units of the
hierarchy, SRAM accesses, clock gates and their enables, the nets of most switching power,
the cells that the flow added by class and by the nets that they serve, and the clock tree's
structure. The flow's cells carry no hierarchy: each is charged to the units of the pins that
it drives, through other flow cells, in proportion to their number, so that the units add up
to the total. The tables are reStructuredText.
"""
import argparse
import collections
import re
import sys

sys.dont_write_bytecode = True
from cell_growth import CLASSES, classify  # noqa: E402

FLOW_CLASSES = [label for label, _ in CLASSES]
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clone_clk|clock_sram|tx_clock_buffer)")
CLOCK_CELLS = re.compile(r"^sg13g2_(slgcp|lgcp)_")
CLOCK_MUX = re.compile(r"u_(rx|spi|tx)_clock_mux")
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dllrq|dlhq|dlhrq)_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}


def read_table(path):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            sys.exit("FAIL %s: not a power table" % path)
        for line in text:
            fields = line.rstrip("\n").split("\t")
            clock = float(fields[5]) if len(fields) > 5 and fields[5] else None
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), clock)
    if not rows:
        sys.exit("FAIL %s: no rows" % path)
    return rows


def read_def(path):
    with open(path) as text:
        body = text.read()
    start, end = body.find("\nNETS "), body.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit("FAIL %s: no NETS section" % path)
    driver, loads, net_of_output = {}, collections.defaultdict(list), {}
    for statement in body[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*?)(\+|$)", statement, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            instance = instance.replace("\\", "")
            if instance != "PIN" and (pin in OUTPUTS or re.match(r"[AB]_DOUT", pin)):
                driver[net] = (instance, pin)
                net_of_output.setdefault(instance, net)
            else:
                loads[net].append((instance, pin))
    return driver, loads, net_of_output


def read_activity(path):
    activity = {}
    with open(path) as text:
        for line in text:
            match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit("FAIL %s: no pin activity" % path)
    return activity


def unit_of(name):
    if name.startswith("u_pad") or name.startswith("IO_"):
        return "pads"
    if name.startswith("u_core."):
        part = name.split(".")[1]
        return part[2:] if part.startswith("u_") else part
    if name.startswith("u_") and "." in name:
        return name.split(".")[0][2:]
    return None


def mw(value):
    return "%.3f" % (value * 1e3)


def table(headers, rows, out):
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    for row in [headers] + rows:
        out.append("   * - " + str(row[0]))
        for cell in row[1:]:
            out.append("     - " + str(cell))
    out.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="power table at the typical corner (power_table.tcl)")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("activity", help="the sign-off's pin activity table")
    parser.add_argument("--slow", help="power table at the slow corner, for leakage")
    parser.add_argument("--period-ns", type=float, default=8.695)
    parser.add_argument("--report", help="the sign-off's report.json, whose power_mw is printed beside the total")
    arguments = parser.parse_args()

    power = read_table(arguments.power)
    signoff_mw = None
    if arguments.report:
        import json
        with open(arguments.report) as text:
            signoff_mw = json.load(text)["figures"]["power_mw"]
    driver, loads, net_of_output = read_def(arguments.def_file)
    activity = read_activity(arguments.activity)
    out = []

    def total(row):
        return row[1] + row[2] + row[3]

    # groups
    groups = collections.OrderedDict()
    for key in ("clock: tree cells and clock muxes", "clock: clock gates", "clock: register clock pins",
                "registers, but their clock pins", "combinational logic", "pads"):
        groups[key] = [0.0, 0.0, 0.0]
    srams = sorted(name for name, row in power.items() if row[0].startswith("RM_IHPSG13"))
    for name in srams:
        groups["SRAM " + name.split(".")[1][2:]] = [0.0, 0.0, 0.0]
    for name, (cell, internal, switching, leakage, clock) in power.items():
        if cell.startswith("RM_IHPSG13"):
            key = "SRAM " + name.split(".")[1][2:]
        elif unit_of(name) == "pads":
            key = "pads"
        elif CLOCK_TREE.search(name) or CLOCK_MUX.search(name):
            key = "clock: tree cells and clock muxes"
        elif CLOCK_CELLS.search(cell):
            key = "clock: clock gates"
        elif REGISTER.search(cell):
            if clock is None:
                sys.exit("FAIL no clock-only figure for register %s" % name)
            groups["clock: register clock pins"][0] += clock
            groups["registers, but their clock pins"][0] += internal - clock
            groups["registers, but their clock pins"][1] += switching
            groups["registers, but their clock pins"][2] += leakage
            continue
        else:
            key = "combinational logic"
        values = groups[key]
        values[0] += internal
        values[1] += switching
        values[2] += leakage
    grand = sum(sum(v) for v in groups.values())
    core = grand - sum(groups["pads"])
    rows = []
    for key, (internal, switching, leakage) in groups.items():
        rows.append([key, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
                     "%.1f%%" % (100.0 * (internal + switching + leakage) / grand)])
    rows.append(["core (all but the pads)", "", "", "", mw(core), "%.1f%%" % (100.0 * core / grand)])
    rows.append(["total", mw(sum(v[0] for v in groups.values())), mw(sum(v[1] for v in groups.values())),
                 mw(sum(v[2] for v in groups.values())), mw(grand), "100%"])
    out.append("Power by group, typical corner, in mW" +
               (" (the sign-off's power_mw: %.3f)" % signoff_mw if signoff_mw else ""))
    out.append("")
    table(["group", "internal", "switching", "leakage", "total", "share"], rows, out)

    # units: flow cells charged to the units that they drive
    memo = {}

    def share(instance, depth=0):
        if instance in memo:
            return memo[instance]
        unit = unit_of(instance)
        if unit is not None and not (CLOCK_TREE.search(instance) or classify(instance) != "other"):
            memo[instance] = {unit: 1.0}
            return memo[instance]
        if classify(instance) == "spare cells":
            memo[instance] = {"spare cells": 1.0}
            return memo[instance]
        memo[instance] = {"top": 1.0}
        net = net_of_output.get(instance)
        counts = collections.Counter()
        if net is not None and depth < 200:
            pins = [load for load in loads.get(net, []) if load[0] != instance]
            for load, _ in pins:
                if load == "PIN":
                    counts["pads"] += 1
                    continue
                for key, value in share(load, depth + 1).items():
                    counts[key] += value
        weight = sum(counts.values())
        memo[instance] = {key: value / weight for key, value in counts.items()} if weight else {"top": 1.0}
        return memo[instance]

    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, clock) in power.items():
        own = unit_of(name)
        if own is not None and classify(name) == "other" and not CLOCK_TREE.search(name):
            parts = {own: 1.0}
            column = 0
        else:
            if internal + switching + leakage == 0.0:
                continue
            parts = share(name)
            column = 1
        for unit, fraction in parts.items():
            values = units[unit]
            values[column] += fraction * (internal + switching + leakage)
            values[2] += fraction * (clock or 0.0)
            values[3] += fraction * leakage
            if column == 0 and REGISTER.search(cell):
                values[4] += 1
    rows = []
    for unit, (own, added, clock, leakage, registers) in sorted(units.items(), key=lambda item: -(item[1][0] + item[1][1])):
        rows.append([unit, mw(own), mw(added), mw(own + added), registers, mw(clock),
                     "%.1f%%" % (100.0 * (own + added) / grand)])
    rows.append(["total", mw(sum(v[0] for v in units.values())), mw(sum(v[1] for v in units.values())),
                 mw(sum(v[0] + v[1] for v in units.values())), sum(v[4] for v in units.values()),
                 mw(sum(v[2] for v in units.values())), "100%"])
    out.append("Power by unit, typical corner, in mW: the unit's own cells, the flow's cells charged to it "
               "(clock tree, repair, hold and port buffers, by the pins that they drive), its registers and "
               "their clock-pin power")
    out.append("")
    table(["unit", "own cells", "flow cells", "total", "registers", "register clock pins", "share"], rows, out)

    # SRAM accesses
    rows = []
    for name in srams:
        macro = name
        for port in ("A", "B"):
            men = activity.get("%s.%s_MEN" % (macro, port))
            if men is None:
                continue
            wen = activity.get("%s.%s_WEN" % (macro, port), (0.0, 0.0))
            ren = activity.get("%s.%s_REN" % (macro, port), (0.0, 0.0))
            rows.append([name.split(".")[1][2:], port, "%.3f" % men[1], "%.3f" % wen[1], "%.3f" % ren[1],
                         mw(total(power[name]))])
    out.append("SRAM ports: share of cycles with the enable (MEN), write (WEN) and read (REN) high, from "
               "their duty in the workload window, and the macro's power in mW")
    out.append("")
    table(["SRAM", "port", "MEN", "WEN", "REN", "macro power"], rows, out)

    # clock gates, grouped by name with the indices taken out
    registers = {name for name, row in power.items() if REGISTER.search(row[0])}
    gated = 0
    kinds = collections.OrderedDict()
    for name, row in sorted(power.items()):
        if not CLOCK_CELLS.search(row[0]):
            continue
        net = net_of_output.get(name)
        behind, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance in registers:
                    behind.add(instance)
                elif CLOCK_TREE.search(instance):
                    stack.append(net_of_output.get(instance))
        gated += len(behind)
        enable = activity.get(name + ".GATE")
        if enable is None:
            sys.exit("FAIL no activity for the enable of clock gate %s" % name)
        kind = re.sub(r"\[\d+\]", "[*]", re.sub(r"u_bank_\d", "u_bank_*", name))
        entry = kinds.setdefault(kind, [0, 0, 0.0, 1.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += len(behind)
        entry[2] = max(entry[2], enable[1])
        entry[3] = min(entry[3], enable[1])
        entry[4] += enable[1] * len(behind)
        entry[5] += total(row)
    rows = [[kind, count, registers_behind, "%.3f to %.3f" % (low, high),
             "%.3f" % (weighted / max(1, registers_behind)), mw(power_sum)]
            for kind, (count, registers_behind, high, low, weighted, power_sum) in kinds.items()]
    out.append("Clock gates by kind: gates, registers behind them, the enables' duty (share of time high) "
               "from lowest to highest and weighted by registers, and the gates' own power in mW; "
               "%d of %d registers (%.1f%%) are behind a gate" % (gated, len(registers), 100.0 * gated / max(1, len(registers))))
    out.append("")
    table(["gate", "gates", "registers", "enable duty", "weighted duty", "power"], rows, out)

    # nets of most switching power
    rows = []
    core_rows = [item for item in power.items() if unit_of(item[0]) != "pads"]
    for name, row in sorted(core_rows, key=lambda item: -item[1][2])[:20]:
        net = net_of_output.get(name, "?")
        rate = activity.get("%s.%s" % (name, driver.get(net, (None, "X"))[1]), (float("nan"), 0))[0]
        rows.append([net, name, row[0], len(loads.get(net, [])), "%.3f" % (rate * arguments.period_ns * 1e-9),
                     mw(row[2])])
    out.append("The 20 core nets of most switching power (charged to the driver; the pads' own outputs "
               "are left out): loads, transitions per clk cycle, switching power in mW")
    out.append("")
    table(["net", "driver", "cell", "loads", "transitions", "switching"], rows, out)

    # cells that the flow added, by class, and the nets that the repair buffers serve
    counts = collections.Counter(classify(name) for name in power)
    rows = [[label, counts[label], mw(sum(total(row) for name, row in power.items() if classify(name) == label))]
            for label in FLOW_CLASSES if counts[label]]
    out.append("Cells of the final layout by class, with their power in mW")
    out.append("")
    table(["class", "cells", "power"], rows, out)

    def root(instance):
        seen = set()
        while classify(instance).startswith("repair") or classify(instance) == "hold cells":
            if instance in seen:
                break
            seen.add(instance)
            net = input_net.get(instance)
            if net is None or net not in driver:
                return net or "?"
            instance = driver[net][0]
        return net_of_output.get(instance, "?")

    input_net = {}
    for net, pins in loads.items():
        for instance, pin in pins:
            if classify(instance).startswith("repair") and pin == "A":
                input_net[instance] = net
    serve = collections.Counter()
    kinds = collections.Counter()
    kind_power = collections.defaultdict(float)
    for name in power:
        label = classify(name)
        if label not in ("repair buffers, slew", "repair buffers, capacitance", "repair buffers, fanout"):
            continue
        source = root(name)
        serve[source] += 1
        sinks = set()
        stack, seen = [net_of_output.get(name)], set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if classify(instance).startswith("repair"):
                    stack.append(net_of_output.get(instance))
                else:
                    sinks.add((instance, pin))
        units_hit = collections.Counter(unit_of(instance) or "top" for instance, _ in sinks)
        pins = {pin for _, pin in sinks}
        if "scan_en" in source or pins <= {"SCE"}:
            kind = "scan enable tree"
        elif re.search(r"rst|reset", source) or pins <= {"RESET_B"}:
            kind = "reset trees"
        elif any(re.match(r"[AB]_", pin) for pin in pins) or \
                (source in driver and power.get(driver[source][0], ("",))[0].startswith("RM_IHPSG13")):
            kind = "SRAM buses"
        elif (unit_of(driver.get(source, ("",))[0]) or "") == "mbist":
            kind = "BIST"
        elif sum(value for key, value in units_hit.items() if key.startswith("bank")) > 0.5 * max(1, len(sinks)):
            kind = "broadcasts into the banks"
        elif len(units_hit) == 1:
            kind = "high-fanout nets inside one unit"
        else:
            kind = "other nets between units"
        kinds[kind] += 1
        kind_power[kind] += total(power[name])
    out.append("Placement repair buffers (slew, capacitance and fanout) by the kind of net that they serve, "
               "with their power in mW")
    out.append("")
    table(["kind", "buffers", "power"], [[kind, count, mw(kind_power[kind])] for kind, count in kinds.most_common()], out)
    out.append("The 20 source nets with the most placement repair buffers")
    out.append("")
    def described(net):
        if net in driver:
            return "%s (%s %s)" % (net, driver[net][0], driver[net][1])
        return "%s (no driver in the DEF)" % net

    table(["net", "buffers"], [[described(net), count] for net, count in serve.most_common(20)], out)

    # clock tree
    tree = [name for name in power if CLOCK_TREE.search(name)]
    masters = collections.Counter(power[name][0] for name in tree)
    fanout = collections.Counter()
    sinks_total = 0
    for name in tree:
        net = net_of_output.get(name)
        count = len(loads.get(net, []))
        fanout[count] += 1
        if name.startswith("clkbuf_leaf"):
            sinks_total += sum(1 for instance, _ in loads.get(net, []) if not CLOCK_TREE.search(instance))
    leaves = [name for name in tree if name.startswith("clkbuf_leaf")]
    out.append("Clock tree: %d cells (%s); %d leaf cells drive %d sinks, %.2f a leaf"
               % (len(tree), ", ".join("%d %s" % (count, master) for master, count in masters.most_common()),
                  len(leaves), sinks_total, sinks_total / max(1, len(leaves))))
    out.append("")
    table(["loads on the cell's output", "cells"], [[key, fanout[key]] for key in sorted(fanout)], out)

    if arguments.slow:
        slow = read_table(arguments.slow)
        leak = collections.defaultdict(float)
        for name, row in slow.items():
            if row[0].startswith("RM_IHPSG13"):
                key = "SRAMs"
            elif unit_of(name) == "pads":
                key = "pads"
            elif REGISTER.search(row[0]):
                key = "registers"
            elif CLOCK_TREE.search(name) or CLOCK_CELLS.search(row[0]):
                key = "clock network"
            else:
                key = "combinational logic"
            leak[key] += row[3]
        rows = [[key, "%.4f" % (value * 1e3)] for key, value in sorted(leak.items())]
        rows.append(["total", "%.4f" % (sum(leak.values()) * 1e3)])
        out.append("Leakage at the slow corner (1.08 V, 125 C), in mW")
        out.append("")
        table(["group", "leakage"], rows, out)

    print("\n".join(out))


if __name__ == "__main__":
    main()
