#!/usr/bin/env python3
"""Utilization of the free core and of the floorplan regions in a placed or final DEF.

Spare cells for metal-only ECOs count as standard cells, and their share is printed apart.
The script fails (exit 1) on a DEF that is missing or that it can't read."""

import argparse
import glob
import os
import re
import sys

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

TARGET = 0.54

# regions in core coordinates (um), as (x0, y0, x1, y1) boxes; the west column and the channels
# keep their place, and the bank field, the lower arm and the north strip follow the core's east
# edge, against which the 64x64 macros stand, and the notch at two thirds of the width
SUMS_MACRO_WIDTH = 784.48


def regions(core_width):
    notch_x = core_width * 2.0 / 3.0
    macro_x = core_width - SUMS_MACRO_WIDTH
    return {
        "west strip": [(0, 0, 50, 1780)],
        "channels": [(50, 220, 735, 340), (50, 780, 735, 900), (50, 1340, 735, 1460)],
        "bank field and lower arm": [(755, 677, core_width, 1380), (755, 0, notch_x, 593), (755, 593, macro_x, 677)],
        "north strip": [(735, 1464, core_width, 1780), (50, 1680, 735, 1780)],
    }


# spare cells, named by the placement step that adds them
SPARE = re.compile(r"^spare_")

# cells that are not logic
PHYSICAL = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|sg13g2_antennanp|sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad_)")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def default_lefs():
    return [os.path.join(PLATFORM_DIR, "lef", name)
            for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
        sorted(glob.glob(os.path.join(SRAM_LEF_DIR, "*.lef")))


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the floorplan checks read."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.special_shapes = []
        self.wire_shapes = []
        self.routed_layers = set()
        text = open(path).read()
        self._header(text)
        self._components(text)
        self._blockages(text)
        self._nets(text)
        self._special_nets(text)

    def _section(self, text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def _header(self, text):
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if match:
            self.units = int(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if match:
            self.die = tuple(int(value) / self.units for value in match.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x), int(step_x) / self.units))

    def _components(self, text):
        for statement in self._section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name = unescape(words[1])
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    entry["status"] = word
                    entry["x"] = int(words[index + 2]) / self.units
                    entry["y"] = int(words[index + 3]) / self.units
                    entry["orient"] = words[index + 5]
                elif word == "HALO":
                    entry["halo"] = [int(value) / self.units for value in words[index + 1:index + 5]]
            self.components[name] = entry

    def _blockages(self, text):
        for statement in self._section(text, "BLOCKAGES").split(";"):
            words = statement.split()
            if len(words) < 2:
                continue
            numbers = [int(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
            box = tuple(numbers[-4:])
            if words[1] == "LAYER":
                self.blockages.append(("routing", words[2], box))
            elif words[1] == "PLACEMENT":
                kind = "soft" if "SOFT" in words else "placement"
                self.blockages.append((kind, None, box))

    def _nets(self, text):
        for statement in self._section(text, "NETS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.nets[name] = [(unescape(component), pin) for component, pin in pins]
            for layer, box, width in self._shapes(statement, True):
                self.routed_layers.add(layer)
                self.wire_shapes.append((name, layer, box))

    def _special_nets(self, text):
        for statement in self._section(text, "SPECIALNETS").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for layer, box, width in self._shapes(statement, False):
                self.special_shapes.append((unescape(words[1]), layer, box, width))

    def _shapes(self, statement, extend):
        shapes = []
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            tokens = part.split()
            if len(tokens) < 2:
                continue
            layer = tokens[0]
            width = int(tokens[1]) / self.units if re.fullmatch(r"\d+", tokens[1]) else 0.0
            points = []
            last = (0, 0)
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                x = last[0] if match.group(1) == "*" else int(match.group(1)) / self.units
                y = last[1] if match.group(2) == "*" else int(match.group(2)) / self.units
                last = (x, y)
                points.append(last)
            if points:
                half = width / 2
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                # special wires end flush, signal wires run half a width past their end points
                along = half if extend else 0.0
                across_x = half if len(set(xs)) == 1 else along
                across_y = half if len(set(ys)) == 1 else along
                shapes.append((layer, (min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y),
                               width))
        return shapes

    def core(self):
        heights = sorted({row[1] for row in self.rows})
        pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        return (min(row[0] for row in self.rows), heights[0],
                max(row[0] + row[2] * row[3] for row in self.rows), heights[-1] + pitch)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def notch_box(core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    return (core[0] + width * 2 / 3, core[1], core[2], core[1] + height / 3)


def blocked_boxes(design, sizes, classes, core):
    boxes = [notch_box(core)]
    for component in design.components.values():
        if classes.get(component["master"]) == "BLOCK" and component["x"] is not None:
            box = box_of(component, sizes)
            halo = component["halo"] or [0, 0, 0, 0]
            boxes.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    return boxes


def free_area(area_box, blocked):
    # the blocked boxes never overlap one another: macros keep apart and the notch holds none
    area = (area_box[2] - area_box[0]) * (area_box[3] - area_box[1])
    return area - sum(overlap(area_box, box) for box in blocked)


class DefError(Exception):
    pass


def measure(def_path, lefs=None):
    sizes, classes = read_lef_sizes(lefs or default_lefs())
    try:
        design = Def(def_path)
    except (OSError, UnicodeDecodeError) as error:
        raise DefError("%s: %s" % (def_path, error.strerror if isinstance(error, OSError) else error))
    with open(def_path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(def_path) - 4096))
        if not re.search(rb"^END DESIGN\s*$", stream.read(), re.M):
            raise DefError("%s: no END DESIGN, so the file is cut short" % def_path)
    if design.die is None or not design.rows:
        raise DefError("%s: no DIEAREA or no ROW statements" % def_path)
    if len(set(row[1] for row in design.rows)) < 2:
        raise DefError("%s: fewer than two row heights" % def_path)
    unknown = sorted({component["master"] for component in design.components.values()
                      if component["master"] not in classes})
    if unknown:
        raise DefError("%s: masters without a LEF: %s" % (def_path, " ".join(unknown[:5])))
    core = design.core()
    blocked = blocked_boxes(design, sizes, classes, core)

    cells = []
    for name, component in design.components.items():
        master = component["master"]
        if component["x"] is None or classes.get(master) != "CORE" or PHYSICAL.match(master):
            continue
        box = box_of(component, sizes)
        centre = ((box[0] + box[2]) / 2 - core[0], (box[1] + box[3]) / 2 - core[1])
        cells.append((name, master, centre, (box[2] - box[0]) * (box[3] - box[1])))

    if not cells:
        raise DefError("%s: no placed standard cells" % def_path)
    core_free = free_area(core, blocked)
    cell_area = sum(cell[3] for cell in cells)
    spares = [cell for cell in cells if SPARE.match(cell[0])]
    result = {"core": core, "free_area": core_free, "cell_area": cell_area, "cells": len(cells),
              "utilization": cell_area / core_free, "regions": {},
              "spare_cells": len(spares), "spare_area": sum(cell[3] for cell in spares)}

    for region, boxes in regions(core[2] - core[0]).items():
        area = 0.0
        count = 0
        used = 0.0
        for box in boxes:
            absolute = (core[0] + box[0], core[1] + box[1], core[0] + box[2], core[1] + box[3])
            area += free_area(absolute, blocked)
            for name, master, centre, cell in cells:
                if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                    count += 1
                    used += cell
        result["regions"][region] = {"free_area": area, "cells": count, "cell_area": used,
                                     "utilization": used / area if area else 0.0}
    return result


def print_line(label, result):
    print("%-26s %10.3f %8d %11.1f%%" % (label, result["free_area"] / 1e6, result["cells"],
                                        100 * result["utilization"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--placed", help="placed DEF, whose free core figure follows as a second line")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's")
    args = parser.parse_args()

    try:
        result = measure(args.def_file, args.lef)
        placed = measure(args.placed, args.lef) if args.placed else None
    except DefError as error:
        print("FAIL %s" % error)
        return 1
    print("%-26s %10s %8s %12s" % ("region", "free mm2", "cells", "utilization"))
    for region, figures in result["regions"].items():
        print("%-26s %10.3f %8d %11.1f%%" % (region, figures["free_area"] / 1e6, figures["cells"],
                                            100 * figures["utilization"]))
    print_line("free core", result)
    if placed:
        print_line("free core at placement", placed)
    for label, figures in (("", result), (" at placement", placed)):
        if figures:
            print("spare cells%s: %d, %.0f um2, %.2f%% of the free core and %.2f%% of the cell area, counted above"
                  % (label, figures["spare_cells"], figures["spare_area"],
                     100 * figures["spare_area"] / figures["free_area"],
                     100 * figures["spare_area"] / figures["cell_area"]))
    print("target %.0f%% of the free core" % (100 * TARGET))
    return 0


if __name__ == "__main__":
    sys.exit(main())
