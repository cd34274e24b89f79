#!/usr/bin/env python3
"""Edge rates and delays of the output pads at the board load, from the I/O Liberty of each corner.

Every output port of the chip is listed with its pad cell, read from the RTL. The pad's arc
from c2p to pad is looked up in the NLDM tables at the board load and at one input slew, by
bilinear interpolation, for the pad cell in use and for the kit's other output strengths.
The script fails (exit 1) on a missing file, table or port, and on a Liberty group that it
cannot parse."""

import argparse
import glob
import os
import re
import sys

CORNERS = (
    ("slow", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
    ("typ", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ("fast", "sg13g2_io_fast_1p32V_3p6V_m40C.lib"),
)
COMPARED = ("sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
SLEW_SPAN = (0.1, 0.6)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name):
        values = self.attributes.get(name)
        return values[-1] if values else None

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\')


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        if match.group() != "\\":
            yield match.group(), line


def strip_comments(text):
    # keep the newlines of a block comment so that line numbers stay right
    return re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)


def unquote(value):
    return value[1:-1] if len(value) >= 2 and value[0] == value[-1] == '"' else value


def parse_liberty(path):
    if not os.path.isfile(path):
        raise LibertyError("%s: missing" % path)
    with open(path, encoding="utf-8", errors="strict") as stream:
        text = stream.read()
    if "/*" in re.sub(r"/\*.*?\*/", "", text, flags=re.S):
        raise LibertyError("%s: a comment is opened and never closed" % path)
    stream = list(tokens(strip_comments(text)))
    index = 0

    def expect(token, context):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("%s: file ends inside %s" % (path, context))
        if stream[index][0] != token:
            raise LibertyError("%s:%d: expected '%s' in %s, found '%s'"
                               % (path, stream[index][1], token, context, stream[index][0]))
        index += 1

    def arguments(context):
        nonlocal index
        expect("(", context)
        values = []
        while index < len(stream) and stream[index][0] != ")":
            if stream[index][0] != ",":
                values.append(unquote(stream[index][0]))
            index += 1
        expect(")", context)
        return values

    def body(group):
        nonlocal index
        context = "%s (%s) opened at line %d" % (group.kind, ", ".join(group.args), group.line)
        while True:
            if index >= len(stream):
                raise LibertyError("%s: file ends inside %s, so the group is not closed" % (path, context))
            word, line = stream[index]
            if word == "}":
                index += 1
                return
            if word in "(){}:;,":
                raise LibertyError("%s:%d: unexpected '%s' in %s" % (path, line, word, context))
            index += 1
            if index >= len(stream):
                raise LibertyError("%s: file ends inside %s, so the group is not closed" % (path, context))
            if stream[index][0] == ":":
                index += 1
                value = []
                while index < len(stream) and stream[index][0] not in (";", "}", "{"):
                    value.append(stream[index][0])
                    index += 1
                expect(";", "attribute %s at line %d" % (word, line))
                group.attributes.setdefault(word, []).append(unquote(" ".join(value)))
            elif stream[index][0] == "(":
                values = arguments("%s at line %d" % (word, line))
                if index < len(stream) and stream[index][0] == "{":
                    index += 1
                    child = Group(word, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    expect(";", "attribute %s at line %d" % (word, line))
                    group.attributes.setdefault(word, []).append(values)
            else:
                raise LibertyError("%s:%d: cannot parse '%s %s' in %s"
                                   % (path, line, word, stream[index][0], context))

    if not stream or stream[0][0] != "library":
        raise LibertyError("%s: no library group" % path)
    index = 1
    library = Group("library", arguments("library"), stream[0][1])
    expect("{", "library")
    body(library)
    if index != len(stream):
        raise LibertyError("%s:%d: text after the end of the library group" % (path, stream[index][1]))
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError("%s: cannot read the numbers '%s'" % (where, text))


def scale_to(text, units, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise LibertyError("%s: unit '%s' not known" % (where, text))
    return float(match.group(1)) * units[match.group(2).lower()]


class Corner:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.library = parse_liberty(path)
        where = "%s library" % os.path.basename(path)
        time_unit = self.library.attribute("time_unit")
        load_unit = self.library.attribute("capacitive_load_unit")
        if time_unit is None or load_unit is None:
            raise LibertyError("%s: no time_unit or capacitive_load_unit" % where)
        self.to_ns = scale_to(time_unit, {"ps": 1e-3, "ns": 1.0}, where)
        self.to_pf = scale_to("".join(load_unit), {"ff": 1e-3, "pf": 1.0}, where)
        self.thresholds = []
        for edge in ("rise", "fall"):
            lower = self.library.attribute("slew_lower_threshold_pct_" + edge)
            upper = self.library.attribute("slew_upper_threshold_pct_" + edge)
            if lower is None or upper is None:
                raise LibertyError("%s: no slew thresholds for %s" % (where, edge))
            self.thresholds.append((float(lower), float(upper)))
        derate = self.library.attribute("slew_derate_from_library")
        if derate is None or float(derate) != 1.0:
            raise LibertyError("%s: slew_derate_from_library is %s, not 1" % (where, derate))
        self.io_voltage = None
        for values in self.library.attributes.get("voltage_map", []):
            if len(values) == 2 and values[0] == "iovdd":
                self.io_voltage = float(values[1])
        if self.io_voltage is None:
            raise LibertyError("%s: no voltage_map for iovdd" % where)
        self.templates = {group.args[0]: group for group in self.library.children("lu_table_template")}

    def cell(self, name):
        cells = self.library.children("cell", name)
        if not cells:
            raise LibertyError("%s: no cell %s" % (self.path, name))
        return cells[0]

    def output_pad_cells(self):
        cells = []
        for cell in self.library.children("cell"):
            for pin in cell.children("pin"):
                if pin.attribute("is_pad") == "true" and pin.attribute("direction") == "output":
                    cells.append(cell.args[0])
        return cells

    def arc(self, cell_name):
        cell = self.cell(cell_name)
        where = "%s: cell %s" % (self.path, cell_name)
        pins = cell.children("pin", "pad")
        if not pins:
            raise LibertyError("%s has no pin pad" % where)
        pin = pins[0]
        timings = [timing for timing in pin.children("timing") if timing.attribute("related_pin") == "c2p"]
        if not timings:
            raise LibertyError("%s: pin pad has no timing arc from c2p" % where)
        tables = {}
        for kind in TABLES:
            groups = timings[0].children(kind)
            if not groups:
                raise LibertyError("%s: arc c2p to pad has no %s table" % (where, kind))
            tables[kind] = self.table(groups[0], "%s %s" % (where, kind))
        limit = pin.attribute("max_capacitance")
        return tables, float(limit) * self.to_pf if limit is not None else None

    def table(self, group, where):
        template = self.templates.get(group.args[0] if group.args else "")
        if template is None:
            raise LibertyError("%s: template %s not in the library" % (where, group.args))
        axes = {}
        for number in ("1", "2"):
            variable = template.attribute("variable_" + number)
            inline = group.attribute("index_" + number) or template.attribute("index_" + number)
            if variable is None or inline is None:
                raise LibertyError("%s: no variable_%s or index_%s" % (where, number, number))
            axes[variable] = numbers(" ".join(inline), where)
        if set(axes) != {"input_net_transition", "total_output_net_capacitance"}:
            raise LibertyError("%s: table variables %s" % (where, ", ".join(axes)))
        rows = [numbers(row, where) for row in (group.attribute("values") or [])]
        slews = [value * self.to_ns for value in axes["input_net_transition"]]
        loads = [value * self.to_pf for value in axes["total_output_net_capacitance"]]
        if template.attribute("variable_1") == "total_output_net_capacitance":
            rows = [list(column) for column in zip(*rows)] if rows else rows
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise LibertyError("%s: %d x %d values for %d slews and %d loads"
                               % (where, len(rows), len(rows[0]) if rows else 0, len(slews), len(loads)))
        return slews, loads, [[value * self.to_ns for value in row] for row in rows]


def segment(axis, value):
    if len(axis) < 2 or any(second <= first for first, second in zip(axis, axis[1:])):
        raise LibertyError("index %s is not rising" % axis)
    for low in range(len(axis) - 1):
        if value <= axis[low + 1]:
            break
    outside = value < axis[0] or value > axis[-1]
    return low, (value - axis[low]) / (axis[low + 1] - axis[low]), outside


def lookup(table, slew, load):
    slews, loads, rows = table
    row, across_slew, slew_outside = segment(slews, slew)
    column, across_load, load_outside = segment(loads, load)
    near = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * across_load
    far = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * across_load
    return near + (far - near) * across_slew, slew_outside, load_outside


def read_rtl(folder):
    modules = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*.v"))):
        with open(path, encoding="utf-8") as stream:
            text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            header = match.group(2).split(");", 1)[0]
            outputs = set(re.findall(r"\boutput\s+(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header))
            body = match.group(2)[len(header):]
            instances = []
            pattern = r"(?:\(\*[^*]*\*\)\s*)?\b(\w+)\s+(\w+)\s*\(((?:[^;]|\n)*?)\)\s*;"
            for instance in re.finditer(pattern, body):
                connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)))
                instances.append((instance.group(1), instance.group(2), connections))
            modules[match.group(1)] = (outputs, instances, path)
    return modules


def output_ports(modules, top, pad_cells):
    if top not in modules:
        raise LibertyError("top module %s not found in the RTL" % top)

    def pads(module, prefix):
        found = []
        for kind, name, connections in modules[module][1]:
            if kind in pad_cells:
                if "pad" not in connections:
                    raise LibertyError("%s%s (%s) has no pad connection" % (prefix, name, kind))
                found.append((prefix + name, kind, connections["pad"]))
            elif kind in modules:
                for path, cell, net in pads(kind, prefix + name + "."):
                    if net not in connections:
                        raise LibertyError("%s: pad net %s of %s leaves %s by no port" % (path, net, cell, kind))
                    found.append((path, cell, connections[net]))
        return found

    ports = []
    outputs = modules[top][0]
    for path, cell, net in pads(top, ""):
        if re.sub(r"\[.*", "", net) not in outputs:
            raise LibertyError("%s (%s) drives %s, which is not an output of %s" % (path, cell, net, top))
        ports.append((net, cell, path))
    if not ports:
        raise LibertyError("no output pad cell found under %s" % top)
    return ports


def rst_table(headers, rows):
    widths = [max(len(str(row[column])) for row in rows + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def port_list(names):
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        elif name not in singles:
            singles.append(name)
    words = singles[:]
    for bus, bits in buses.items():
        if sorted(bits) == list(range(min(bits), max(bits) + 1)):
            words.append("%s[%d:%d]" % (bus, max(bits), min(bits)))
        else:
            words.extend("%s[%d]" % (bus, bit) for bit in sorted(bits))
    return ", ".join(words)


def main():
    root = os.environ.get("PDK_ROOT")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib") if root else None
    parser = argparse.ArgumentParser(description=__doc__)
    for name, file_name in CORNERS:
        parser.add_argument("--" + name, default=os.path.join(kit, file_name) if kit else None,
                            help="I/O Liberty of the %s corner" % name)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--top", default="hakodate_clu")
    parser.add_argument("--load", type=float, default=10.0, help="board load in pF")
    parser.add_argument("--slew", type=float, default=0.2, help="input slew at c2p in ns")
    parser.add_argument("-o", "--output", help="file to write, in place of the standard output")
    args = parser.parse_args()

    try:
        corners = []
        for name, _ in CORNERS:
            path = getattr(args, name)
            if path is None:
                raise LibertyError("no %s Liberty given and PDK_ROOT not set" % name)
            corners.append(Corner(name, path))

        pad_cells = set(corners[0].output_pad_cells())
        ports = output_ports(read_rtl(args.rtl), args.top, pad_cells)
        used = []
        for _, cell, _ in ports:
            if cell not in used:
                used.append(cell)
        compared = [cell for cell in used if cell not in COMPARED] + list(COMPARED)

        rows = []
        notes = []
        spread = {"delay": 0.0, "transition": 0.0}
        over_limit = []
        table_reach = None
        for corner in corners:
            for cell in compared:
                tables, limit = corner.arc(cell)
                reach = min(tables[kind][1][-1] for kind in TABLES)
                table_reach = reach if table_reach is None else min(table_reach, reach)
                values = {}
                for kind in TABLES:
                    value, slew_outside, load_outside = lookup(tables[kind], args.slew, args.load)
                    values[kind] = value
                    if slew_outside or load_outside:
                        notes.append("%s %s %s: %s outside the table, extrapolated from its edge"
                                     % (corner.name, cell, kind, "load" if load_outside else "slew"))
                    span = [lookup(tables[kind], slew, args.load)[0] for slew in SLEW_SPAN]
                    group = "delay" if kind.startswith("cell") else "transition"
                    spread[group] = max(spread[group], abs(span[1] - span[0]))
                if limit is not None and args.load > limit:
                    over_limit.append(limit)
                users = port_list([port for port, pad, _ in ports if pad == cell]) or "comparison only"
                rows.append((corner.name, cell, users,
                             "%.3f" % values["rise_transition"], "%.3f" % values["fall_transition"],
                             "%.3f" % values["cell_rise"], "%.3f" % values["cell_fall"],
                             "%.2f" % limit if limit is not None else "none"))
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        print("FAIL %s" % error, file=sys.stderr)
        return 1

    files = [os.path.basename(corner.path) for corner in corners]
    lower, upper = corners[0].thresholds[0]
    lines = [".. Generated by scripts/pad_edge_rates.py from %s, %s and %s of the PDK's sg13g2_io library;"
             " do not edit by hand." % tuple(files), ""]
    lines += ["Hakodate-CLU output pads", "========================", ""]
    lines += ["Every output port of the chip and its pad cell, as instantiated in the RTL (%s):" % args.top, ""]
    lines += rst_table(["Port", "Pad cell", "Instance"], [(port, cell, path) for port, cell, path in ports])
    lines += [""]
    lines += ["The table below gives the arc from c2p to pad of each output pad at %.1f pF of board load and an"
              " input slew of %.2f ns at c2p, by bilinear interpolation in the NLDM tables of the corner's"
              " Liberty. Transitions are %g to %g %% of the I/O supply (%s V at slow, typical and fast)."
              % (args.load, args.slew, lower, upper,
                 ", ".join("%g" % corner.io_voltage for corner in corners)), ""]
    lines += ["Between input slews of %.1f and %.1f ns the delays move by at most %.3f ns and the transitions"
              " by at most %.3f ns at this load." % (SLEW_SPAN[0], SLEW_SPAN[1], spread["delay"], spread["transition"])]
    if notes:
        lines += [""] + ["Extrapolated: %s." % note for note in notes]
    else:
        lines += ["The load and the slew lie inside every table, so nothing is extrapolated."]
    lines += [""]
    lines += rst_table(["Corner", "Pad cell", "Ports", "Rise transition (ns)", "Fall transition (ns)",
                        "Rise delay (ns)", "Fall delay (ns)", "Max capacitance (pF)"], rows)
    if over_limit:
        rows_over = "every row" if len(over_limit) == len(rows) else "%d of %d rows" % (len(over_limit), len(rows))
        lines += ["", "The board load is above the max_capacitance of the pad pin in %s (%.2f to %.2f pF)."
                  " The delay and transition tables of every row reach %g pF or more."
                  % (rows_over, min(over_limit), max(over_limit), table_reach)]
    text = "\n".join(lines) + "\n"

    if args.output:
        with open(args.output, "w", encoding="utf-8") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    for row in rows:
        print("%-5s %-20s rise %s fall %s ns, delay %s / %s ns" % (row[0], row[1], row[3], row[4], row[5], row[6]),
              file=sys.stderr)
    print("PASS %d output ports, %d pad cells at %d corners, %.1f pF, %.2f ns input slew"
          % (len(ports), len(compared), len(corners), args.load, args.slew), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
