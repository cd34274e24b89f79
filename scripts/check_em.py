#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# currents come from the sign-off run at the peak workload, and the limit asks for 1.25 times
# that power against half the technology's DC current density
POWER_SCALE = 1.25
DERATE = 0.5
NODE_REACH = 5.0
OUTLINE_BIN = 20.0
RAIL_OVERHANG = 0.25


class CheckError(Exception):
    pass


def lef_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS", "", text, flags=re.S)
    return text.replace(";", " ; ").split()


def read_technology(path):
    layers = []
    kinds = {}
    density = {}
    vias = {}
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "LAYER" and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            body = tokens[index + 2:end]
            if "TYPE" in body:
                kind = body[body.index("TYPE") + 1]
                if kind in ("ROUTING", "CUT"):
                    layers.append(name)
                    kinds[name] = kind
            if "DCCURRENTDENSITY" in body:
                at = body.index("DCCURRENTDENSITY")
                if body[at + 1] != "AVERAGE":
                    raise CheckError(f"{name}: DCCURRENTDENSITY {body[at + 1]} is not read")
                try:
                    density[name] = float(body[at + 2])
                except ValueError:
                    raise CheckError(f"{name}: only a single DCCURRENTDENSITY value is read, not a table")
            index = end + 2
            continue
        if word == "VIA" and index + 1 < len(tokens) and (index == 0 or tokens[index - 1] == ";" or tokens[index - 2] == "END"):
            name = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            vias[name] = lef_via(tokens[index + 2:end], 1.0)
            index = end + 2
            continue
        index += 1
    if not layers:
        raise CheckError(f"{path}: no routing or cut layers")
    return layers, kinds, density, vias


def lef_via(body, scale):
    # cut layer, number of cuts and bounding box of a fixed via, in microns
    shapes = defaultdict(list)
    layer = None
    index = 0
    while index < len(body):
        if body[index] == "LAYER":
            layer = body[index + 1]
            index += 2
        elif body[index] == "RECT" and layer:
            values = [float(value) * scale for value in body[index + 1:index + 5]]
            shapes[layer].append(values)
            index += 5
        else:
            index += 1
    return shapes


def read_cell_pins(paths):
    # supply pin rectangles and size of each macro in the given LEFs, in microns
    cells = {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            if tokens[index] != "MACRO":
                index += 1
                continue
            name = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            body = tokens[index + 2:end]
            size = (0.0, 0.0)
            if "SIZE" in body:
                at = body.index("SIZE")
                size = (float(body[at + 1]), float(body[at + 3]))
            pins = defaultdict(list)
            at = 0
            while at < len(body):
                if body[at] == "PIN":
                    pin = body[at + 1]
                    close = at + 2
                    while close < len(body) and not (body[close] == "END" and body[close + 1] == pin):
                        close += 1
                    for layer, boxes in lef_via(body[at + 2:close], 1.0).items():
                        pins[pin].extend((layer, box) for box in boxes)
                    at = close + 2
                else:
                    at += 1
            cells[name] = (size, pins)
            index = end + 2
    return cells


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def place_box(box, origin, orientation, size):
    width, height = size
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        x, y = {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
        }[orientation]
        corners.append((origin[0] + x, origin[1] + y))
    (x0, y0), (x1, y1) = corners
    return [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]


def read_def(path, nets, cut_layers, cells):
    # rectangles of each supply net by layer, and its vias as (cut layer, cuts, box), in microns
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / float(units.group(1))

    via_shapes = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            via_shapes[words[1]] = def_via(words[2:], scale, cut_layers)

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no SPECIALNETS section")
    rects = {net: defaultdict(list) for net in nets}
    placed_vias = {net: [] for net in nets}
    instance_pins = defaultdict(list)
    for entry in section.group(1).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        for layer, box in special_wiring(words, scale):
            rects[net][layer].append(box)
        for name, x, y in special_vias(words, scale):
            placed_vias[net].append((name, x, y))
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        for instance, pin in connections:
            if instance != "PIN":
                instance_pins[instance.replace("\\", "")].append((net, pin))

    # supply pins of pads and macros, placed, and the outlines of the cells that the grid feeds by abutment
    outlines = defaultdict(list)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in cells:
            continue
        name = words[1].replace("\\", "")
        placement = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placement and name not in instance_pins and placement.group(3) in ORIENTATIONS:
            size = cells[words[2]][0]
            origin = (float(placement.group(1)) * scale, float(placement.group(2)) * scale)
            box = place_box([0.0, 0.0, size[0], size[1]], origin, placement.group(3), size)
            for column in range(int(box[0] // OUTLINE_BIN), int(box[2] // OUTLINE_BIN) + 1):
                for row in range(int(box[1] // OUTLINE_BIN), int(box[3] // OUTLINE_BIN) + 1):
                    outlines[column, row].append(box)
        if name not in instance_pins or not placement or placement.group(3) not in ORIENTATIONS:
            continue
        size, pins = cells[words[2]]
        origin = (float(placement.group(1)) * scale, float(placement.group(2)) * scale)
        for net, pin in instance_pins[name]:
            for layer, box in pins.get(pin, []):
                rects[net][layer].append(place_box(box, origin, placement.group(3), size))

    # block pins of the supply nets
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        if not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+\s+PORT", entry):
            placement = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not placement:
                continue
            origin = (float(placement.group(1)) * scale, float(placement.group(2)) * scale)
            for layer, *values in re.findall(r"LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = [float(value) * scale for value in values]
                rects[net.group(1)][layer].append(place_box(box, origin, placement.group(3), (0.0, 0.0)))
    return scale, via_shapes, rects, placed_vias, outlines


def in_cells(segment, outlines):
    # Both ends within cell outlines: the pin shapes of a standard cell run between its rails and reach
    # 0.22 um past the outline into the rail that it shares with the next row, and the pads' own supply
    # rails run from pad to pad through the ring.
    def held(x, y):
        for column in (int((x - RAIL_OVERHANG) // OUTLINE_BIN), int((x + RAIL_OVERHANG) // OUTLINE_BIN)):
            for row in (int((y - RAIL_OVERHANG) // OUTLINE_BIN), int((y + RAIL_OVERHANG) // OUTLINE_BIN)):
                if any(inside((x, y), box, RAIL_OVERHANG) for box in outlines.get((column, row), [])):
                    return True
        return False
    return all(held(x, y) for x, y in segment["points"])


def def_via(words, scale, cut_layers):
    shapes = defaultdict(list)
    if "VIARULE" in words:
        cut_size = [float(value) * scale for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
        spacing = [float(value) * scale for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
        bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        enclosure = [float(value) * scale for value in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
        rows, columns = 1, 1
        if "ROWCOL" in words:
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        width = columns * cut_size[0] + (columns - 1) * spacing[0]
        height = rows * cut_size[1] + (rows - 1) * spacing[1]
        for row in range(rows):
            for column in range(columns):
                x = -width / 2 + column * (cut_size[0] + spacing[0])
                y = -height / 2 + row * (cut_size[1] + spacing[1])
                shapes[cut].append([x, y, x + cut_size[0], y + cut_size[1]])
        shapes[bottom].append([-width / 2 - enclosure[0], -height / 2 - enclosure[1], width / 2 + enclosure[0], height / 2 + enclosure[1]])
        shapes[top].append([-width / 2 - enclosure[2], -height / 2 - enclosure[3], width / 2 + enclosure[2], height / 2 + enclosure[3]])
        return shapes
    index = 0
    while index < len(words):
        if words[index] == "RECT":
            layer = words[index + 1]
            numbers = [float(word) * scale for word in words[index + 2:index + 10] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            shapes[layer].append(numbers[:4])
            index += 2
        else:
            index += 1
    if not any(layer in cut_layers for layer in shapes):
        raise CheckError(f"a via in the DEF has no cut shapes: {' '.join(words[:6])}")
    return shapes


def points_of(words, start):
    # points of a DEF path from words[start], with '*' repeating the last value
    points = []
    index = start
    last = [None, None]
    while index < len(words) and words[index] == "(":
        values = []
        index += 1
        while words[index] != ")":
            values.append(words[index])
            index += 1
        index += 1
        x = last[0] if values[0] == "*" else float(values[0])
        y = last[1] if values[1] == "*" else float(values[1])
        last = [x, y]
        points.append((x, y))
    return points, index


def special_wiring(words, scale):
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
            layer = words[index + 1]
            try:
                width = float(words[index + 2]) * scale
            except ValueError:
                index += 1
                continue
            at = index + 3
            while at < len(words) and words[at] != "(":
                at += 1
            points, end = points_of(words, at)
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shapes.append((layer, [min(x0, x1) * scale - half, min(y0, y1) * scale - half,
                                       max(x0, x1) * scale + half, max(y0, y1) * scale + half]))
            index = end
            continue
        if word == "RECT" and index + 1 < len(words):
            layer = words[index + 1]
            points, end = points_of(words, index + 2)
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                shapes.append((layer, [min(x0, x1) * scale, min(y0, y1) * scale, max(x0, x1) * scale, max(y0, y1) * scale]))
            index = end
            continue
        index += 1
    return shapes


def special_vias(words, scale):
    # each via of a special net, as a point followed by a name, with DO BY STEP arrays expanded
    found = []
    index = 0
    while index < len(words):
        if words[index] == ")" and index + 1 < len(words) and re.match(r"[A-Za-z_]", words[index + 1]) \
                and words[index + 1] not in ("NEW", "RECT", "POLYGON", "VIA", "+") and words[index + 1] != "(":
            opening = index - 1
            while opening >= 0 and words[opening] != "(":
                opening -= 1
            values = words[opening + 1:index]
            numeric = len(values) >= 2 and all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in values[:2])
            if numeric and opening > 0:
                x, y = float(values[0]) * scale, float(values[1]) * scale
                name = words[index + 1]
                step = index + 2
                if step + 6 < len(words) and words[step] == "DO":
                    columns, rows = int(words[step + 1]), int(words[step + 3])
                    dx, dy = float(words[step + 5]) * scale, float(words[step + 6]) * scale
                    for row in range(rows):
                        for column in range(columns):
                            found.append((name, x + column * dx, y + row * dy))
                else:
                    found.append((name, x, y))
        index += 1
    return found


def read_segments(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        raise CheckError(f"{path}: no segments")
    header = [cell.strip().lower() for cell in rows[0]]
    if len(header) < 7 or "current" not in header[6]:
        raise CheckError(f"{path}: unexpected header {rows[0]}")
    width_column = next((index for index, name in enumerate(header) if name.startswith("width")), None)
    segments = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            segment = {
                "layers": (row[0].strip(), row[3].strip()),
                "points": ((float(row[1]), float(row[2])), (float(row[4]), float(row[5]))),
                "amperes": float(row[6]),
                "width": float(row[width_column]) if width_column is not None else None,
            }
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read {row}")
        if not all(math.isfinite(value) for value in (segment["amperes"], *segment["points"][0], *segment["points"][1])):
            raise CheckError(f"{path}:{number}: not a number in {row}")
        segments.append(segment)
    return segments


def read_pin_nodes(path):
    # where the solver joins each load's supply pin, which lies inside the cell, not on the grid
    if not path.is_file():
        return set()
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    try:
        return {(row["Layer"], round(float(row["X location"]), 3), round(float(row["Y location"]), 3)) for row in rows}
    except (KeyError, ValueError):
        raise CheckError(f"{path}: cannot read its pin locations")


def box_distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def inside(point, box, margin=0.002):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def wire_width(segment, boxes):
    (x0, y0), (x1, y1) = segment["points"]
    horizontal = abs(y1 - y0) <= abs(x1 - x0)
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    holding = [box for box in boxes if inside((x0, y0), box) and inside((x1, y1), box)]
    if not holding:
        holding = [box for box in boxes if inside(middle, box)]
    if not holding:
        return None
    return max(box[3] - box[1] if horizontal else box[2] - box[0] for box in holding)


def main():
    parser = argparse.ArgumentParser(description="supply electromigration against the derated DC limit")
    parser.add_argument("--ir", default="build/signoff/hakodate_clu/ir", help="folder of NET.current.csv")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/hakodate_clu.def")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    platform = "$FLOW_HOME/platforms/ihp-sg13g2/lef"
    sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    parser.add_argument("--cell-lef", nargs="*", default=[os.path.expandvars(path) for path in (
        f"{platform}/sg13g2_stdcell.lef", f"{platform}/sg13g2_io.lef", f"{platform}/bondpad_70x70.lef",
        f"{sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.lef", f"{sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.lef")],
        help="LEFs of cells, pads and macros whose supply pins join the grid")
    arguments = parser.parse_args()

    try:
        layers, kinds, density, lef_vias = read_technology(arguments.lef)
        cut_layers = {name for name in layers if kinds[name] == "CUT"}
        between = {}
        for index, name in enumerate(layers):
            if kinds[name] == "CUT" and 0 < index < len(layers) - 1:
                between[(layers[index - 1], layers[index + 1])] = name
        segments = {net: read_segments(Path(arguments.ir) / f"{net}.current.csv") for net in arguments.nets}
        pin_nodes = {net: read_pin_nodes(Path(arguments.ir) / f"{net}.voltage.csv") for net in arguments.nets}
        need_def = any(segment["width"] is None for rows in segments.values() for segment in rows)
        need_def = need_def or any(lower != upper for rows in segments.values() for segment in rows for lower, upper in [segment["layers"]])
        if need_def:
            if not Path(arguments.def_file).is_file():
                raise CheckError(f"{arguments.def_file}: missing")
            cells = read_cell_pins([path for path in arguments.cell_lef if Path(path).is_file()])
            _, def_vias, rects, placed, outlines = read_def(arguments.def_file, set(arguments.nets), cut_layers, cells)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 2

    # via instances by cut layer, with their cut counts and outlines
    via_table = {}
    for net in arguments.nets:
        entries = defaultdict(list)
        for name, x, y in placed[net]:
            shapes = def_vias.get(name) or lef_vias.get(name)
            if shapes is None:
                print(f"FAIL via {name} of {net} is defined in neither the DEF nor the LEF")
                return 2
            for layer, boxes in shapes.items():
                if layer not in cut_layers:
                    # the metal of a stacked via carries current between the cuts, so it counts as wire
                    rects[net][layer].extend([box[0] + x, box[1] + y, box[2] + x, box[3] + y] for box in boxes)
                    continue
                if layer in cut_layers:
                    outline = [min(box[0] for values in shapes.values() for box in values) + x,
                               min(box[1] for values in shapes.values() for box in values) + y,
                               max(box[2] for values in shapes.values() for box in values) + x,
                               max(box[3] for values in shapes.values() for box in values) + y]
                    entries[layer].append({"cuts": len(boxes), "box": outline, "amperes": 0.0, "at": (x, y)})
        via_table[net] = entries

    worst = {}
    over = []
    unmatched = []
    checked = 0
    cell_pins = 0
    for net, rows in segments.items():
        for segment in rows:
            lower, upper = segment["layers"]
            milliamperes = abs(segment["amperes"]) * 1e3 * POWER_SCALE
            ends = [(layer, round(x, 3), round(y, 3)) for layer, (x, y) in zip(segment["layers"], segment["points"])]
            if lower == upper and not segment["width"] and wire_width(segment, rects[net].get(lower, [])) is None \
                    and (any(end in pin_nodes[net] for end in ends) or in_cells(segment, outlines)):
                cell_pins += 1
                continue
            if lower == upper:
                if lower not in density:
                    unmatched.append(f"{net} {lower}: layer has no DCCURRENTDENSITY")
                    continue
                width = segment["width"] or wire_width(segment, rects[net].get(lower, []))
                if not width:
                    unmatched.append(f"{net} {lower} segment {segment['points']}: no wire of the net under it")
                    continue
                limit = DERATE * density[lower] * width
                record = (milliamperes / limit, lower, net, milliamperes, limit, f"{width:g} um wide", segment["points"][0])
                checked += 1
            else:
                cut = between.get((lower, upper)) or between.get((upper, lower))
                if cut is None:
                    unmatched.append(f"{net} {lower}-{upper}: no cut layer between them")
                    continue
                candidates = via_table[net].get(cut, [])
                ends = segment["points"]
                holding = [via for via in candidates if inside(ends[0], via["box"]) or inside(ends[1], via["box"])]
                if not holding and candidates:
                    # the solver may move a via's nodes onto the nearest crossing of the two grids
                    gap, nearest = min((min(box_distance(end, via["box"]) for end in ends), index) for index, via in enumerate(candidates))
                    holding = [candidates[nearest]] if gap <= NODE_REACH else []
                if not holding:
                    unmatched.append(f"{net} {cut} at {ends[0]}: no via of the net there")
                    continue
                # the solver may split one via array over several nodes, so each array sums its share
                nearest = min(holding, key=lambda via: math.dist(via["at"], ends[0]))
                nearest["amperes"] += abs(segment["amperes"])
                continue
            worst[lower] = max(worst.get(lower, record), record)
            if record[0] > 1.0:
                over.append(record)
        for cut, vias in via_table[net].items():
            if cut not in density:
                if any(via["amperes"] for via in vias):
                    unmatched.append(f"{net} {cut}: layer has no DCCURRENTDENSITY")
                continue
            for via in vias:
                if via["amperes"] == 0.0:
                    continue
                milliamperes = via["amperes"] * 1e3 * POWER_SCALE
                limit = DERATE * density[cut] * via["cuts"]
                record = (milliamperes / limit, cut, net, milliamperes, limit, f"{via['cuts']} cuts", via["at"])
                checked += 1
                worst[cut] = max(worst.get(cut, record), record)
                if record[0] > 1.0:
                    over.append(record)

    print(f"{'layer':<10} {'net':<5} {'mA x1.25':>10} {'limit mA':>10} {'use':>7}  size, place (um)")
    for layer in layers:
        if layer in worst:
            share, _, net, current, limit, size, (x, y) = worst[layer]
            print(f"{layer:<10} {net:<5} {current:10.4f} {limit:10.4f} {100 * share:6.1f}%  {size}, ({x:.3f}, {y:.3f})")
    for record in sorted(over, reverse=True)[:20]:
        share, layer, net, current, limit, size, (x, y) = record
        print(f"FAIL {net} {layer} at ({x:.3f}, {y:.3f}): {current:.4f} mA over {limit:.4f} mA ({100 * share:.1f}%, {size})")
    for text in unmatched[:20]:
        print(f"FAIL {text}")
    if len(unmatched) > 20:
        print(f"FAIL {len(unmatched) - 20} more segments could not be matched")
    if checked == 0:
        print("FAIL no segment was checked")
        return 1
    if over or unmatched:
        print(f"FAIL {len(over)} of {checked} segments over the derated limit, {len(unmatched)} not matched")
        return 1
    if cell_pins:
        print(f"note: {cell_pins} pieces of the cells' and pads' own supply pins are not grid wires and are left out")
    print(f"PASS {checked} segments within {DERATE:g} of DCCURRENTDENSITY at {POWER_SCALE:g} times the current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
