#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# the clk trunk is routed at twice the minimum width
WIDTH_FACTOR = 2.0
# The router narrows the last stretch into a cell pin to the pin's own width (TAPER).
# Such a stretch is pin access, not trunk wire, as long as it stays this short.
PIN_ACCESS_UM = 2.0

PASS_THROUGH = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv|dlygate\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")


class TrunkError(Exception):
    pass


def lef_text(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', '""', text)
    return re.sub(r"PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS", "", text, flags=re.S)


def read_technology(path):
    # minimum width of each routing layer, and the LEF's own non-default rules, in microns
    text = lef_text(path)
    widths = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        if re.search(r"\bTYPE\s+ROUTING\b", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if not width:
                raise TrunkError(f"{path}: layer {name} has no WIDTH")
            widths[name] = float(width.group(1))
    if not widths:
        raise TrunkError(f"{path}: no routing layers")
    rules = {}
    for name, body in re.findall(r"^\s*NONDEFAULTRULE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        rules[name] = {layer: float(width) for layer, width in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+([\d.]+)", body)}
    return widths, rules


def read_outputs(paths):
    # output pins of every cell, from the cell LEFs
    outputs = {}
    for path in paths:
        text = lef_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            outputs[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M)
                             if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    return outputs


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise TrunkError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / float(units.group(1))

    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            rules[words[1]] = {layer: float(width) * scale for layer, width in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}

    masters = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise TrunkError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise TrunkError(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+", 1)[0]
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", entry)
        nets[words[1].replace("\\", "")] = {"pins": pins, "rule": rule.group(1) if rule else None,
                                             "segments": routed_segments(words, scale)}
    return nets, masters, rules


def routed_segments(words, scale):
    # each wire of a net as (layer, from, to, tapered)
    segments = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            tapered = False
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word in ("TAPER", "TAPERRULE"):
                    tapered = True
                    index += 2 if word == "TAPERRULE" else 1
                    continue
                # a patch is a rectangle around the last point, not a point of the wire
                if word == "RECT":
                    index = words.index(")", index) + 1
                    continue
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = previous[0] if values[0] == "*" else float(values[0]) * scale
                    y = previous[1] if values[1] == "*" else float(values[1]) * scale
                    if previous is not None and (x, y) != previous:
                        segments.append((layer, previous, (x, y), tapered))
                    previous = (x, y)
                    index = close + 1
                    continue
                index += 1
            continue
        index += 1
    return segments


def trunk_nets(nets, masters, outputs, start_net):
    # nets from the pad through the buffers that every clk sink lies behind
    driver_of = {}
    loads = defaultdict(list)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            master = masters.get(instance)
            if master is None:
                continue
            if pin in outputs.get(master, set()):
                driver_of[instance, pin] = name
            else:
                loads[name].append((instance, pin))
    output_net = defaultdict(dict)
    for (instance, pin), name in driver_of.items():
        output_net[instance][pin] = name

    def passes(instance, pin):
        master = masters[instance]
        if PASS_THROUGH.match(master) and pin == "A":
            return next(iter(output_net[instance].values()), None)
        if CLOCK_GATE.match(master) and pin == "CLK":
            return output_net[instance].get("GCLK")
        return None

    sinks_below = {}

    def sinks(net, depth=0):
        if net in sinks_below:
            return sinks_below[net]
        if depth > 200:
            raise TrunkError(f"the clock tree is deeper than 200 levels at {net}")
        found = set()
        for instance, pin in loads.get(net, []):
            onward = passes(instance, pin)
            if onward:
                found |= sinks(onward, depth + 1)
            else:
                found.add((instance, pin))
        sinks_below[net] = found
        return found

    every_sink = sinks(start_net)
    if not every_sink:
        raise TrunkError(f"net {start_net} reaches no clock sink")
    path = [start_net]
    net = start_net
    while True:
        onward = [passes(instance, pin) for instance, pin in loads.get(net, [])]
        # the one buffer that every sink still lies behind continues the trunk
        shared = [name for name in onward if name and sinks(name) == every_sink]
        if len(shared) != 1 or shared[0] in path:
            break
        net = shared[0]
        path.append(net)
    return path, every_sink


def main():
    parser = argparse.ArgumentParser(description="width of the clk trunk in the routed layout")
    parser.add_argument("def_file", nargs="?", default="build/flow/final/hakodate_clu.def")
    platform = "$FLOW_HOME/platforms/ihp-sg13g2/lef"
    sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    parser.add_argument("--lef", default=os.path.expandvars(f"{platform}/sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", nargs="*", default=[os.path.expandvars(path) for path in (
        f"{platform}/sg13g2_stdcell.lef", f"{platform}/sg13g2_io.lef",
        f"{sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.lef", f"{sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.lef")])
    parser.add_argument("--pad", default="u_pad_clk.u_cell", help="the clk input pad")
    parser.add_argument("--pad-pin", default="p2c")
    arguments = parser.parse_args()

    try:
        minimum, lef_rules = read_technology(arguments.lef)
        outputs = read_outputs(arguments.cell_lef)
        if not Path(arguments.def_file).is_file():
            raise TrunkError(f"{arguments.def_file}: missing")
        nets, masters, def_rules = read_def(arguments.def_file)
        rules = {**lef_rules, **def_rules}
        start = next((name for name, net in nets.items() if (arguments.pad, arguments.pad_pin) in net["pins"]), None)
        if start is None:
            raise TrunkError(f"no net on {arguments.pad}/{arguments.pad_pin}")
        trunk, every_sink = trunk_nets(nets, masters, outputs, start)
    except (TrunkError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{len(every_sink)} clk sinks share {len(trunk)} trunk nets")
    problems = []
    for name in trunk:
        net = nets[name]
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        if net["rule"] and net["rule"] not in rules:
            problems.append(f"{name}: rule {net['rule']} is not defined")
        if not net["segments"]:
            problems.append(f"{name}: not routed")
            continue
        narrowest = None
        for layer, start_point, end_point, tapered in net["segments"]:
            if layer not in minimum:
                problems.append(f"{name}: wire on unknown layer {layer}")
                continue
            pin_access = tapered and abs(start_point[0] - end_point[0]) + abs(start_point[1] - end_point[1]) <= PIN_ACCESS_UM
            width = minimum[layer] if tapered and not pin_access else rule.get(layer, minimum[layer])
            need = WIDTH_FACTOR * minimum[layer]
            share = width / need
            if narrowest is None or share < narrowest[0]:
                narrowest = (share, layer, width, need, start_point, end_point)
        if narrowest is None:
            continue
        share, layer, width, need, (x0, y0), (x1, y1) = narrowest
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b, _ in net["segments"])
        print(f"{name:<40} {net['rule'] or 'default':<16} {length:9.1f} um  narrowest {width:.3f} um on {layer} (need {need:.3f})")
        if share < 1.0 - 1e-9:
            problems.append(f"{name}: {width:.3f} um on {layer} from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), "
                            f"below {need:.3f} um")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS clk trunk at {WIDTH_FACTOR:g} times minimum width or more on every segment")
    return 0


if __name__ == "__main__":
    sys.exit(main())
