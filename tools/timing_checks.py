#!/usr/bin/env python3
"""Judge each violation in the simulator's timing-check report (-tchk_report) of a netlist run.

The report (times and limits in ps, the run's precision) names the instance, the check and its limit,
but not the pins. The pins are found in the delay file, whose timing check of that instance and kind
has the reported limit. A violation is allowed only where a timing check says nothing about the function:
  - a setup or hold check on the D pin of a synchronizer's first stage, which samples an asynchronous input;
  - a setup or hold check on a scan input (SCD, SCE) of a flop whose SCE pin is held low, through
    buffers and inverters, by a port that the testbench holds (--held scan_en=0).
Every other violation fails the run, and so does a report or input that cannot be read.

Where two data pins of one instance have checks of the reported kind and limit (the report cannot tell
SCD from D on a scan flop whose limits are equal), the pin is read from the run itself: --write-probe
writes a module for a second run of the same bench that logs every event on those instances' candidate
pins, as the pins see them after the delay file's interconnect delays, and --events reads that log. The
pin with an event at the violation's data event time is the one judged; with none or both, the
violation stays ambiguous and is judged on every candidate pin, so it is allowed only if all are.
Exit status: 0 all allowed, 1 a violation not allowed, 2 an input that cannot be read.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]

# the simulator's check names against the delay file's timing checks; a paired check gives two values
CHECK_KINDS = {
    "$setup": ("SETUP", ("SETUPHOLD", 0)),
    "$hold": ("HOLD", ("SETUPHOLD", 1)),
    "$recovery": ("RECOVERY", ("RECREM", 0)),
    "$removal": ("REMOVAL", ("RECREM", 1)),
    "$width": ("WIDTH", None),
    "$period": ("PERIOD", None),
}
DATA_CHECKS = ("$setup", "$hold")
SCAN_PINS = ("SCD", "SCE")
SCAN_ENABLE_PIN = "SCE"
# the register written first in a synchronizer wrapper (u_*_sync), in the netlist's flat names
FIRST_STAGE = re.compile(r"(^|\.)u_\w+_sync\.first_stage(\[\d+\])?\$")

# cells through which a held level passes unchanged or inverted: cell name, input pin, output pin, inverts
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_IOPadIn$"), "pad", "p2c", False),
]
MTM_INDEX = {"min": 0, "typ": 1, "max": 2}
EDGE_WORDS = {"posedge": "rise", "negedge": "fall", "": "any edge"}


class InputError(Exception):
    pass


def read_report(path):
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}:1: not a timing-check report (columns {' '.join(COLUMNS)} expected)")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} columns, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in ("t", "t_ref", "t_event", "limit", "short_by"):
                row[name] = int(row[name])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the times and limits")
        if row["check"] not in CHECK_KINDS:
            raise InputError(f"{path}:{number}: unknown check {row['check']}")
        row["line"] = number
        rows.append(row)
    return rows


def unescape(name):
    return name.replace("\\", "")


def parse_list(text):
    """One parenthesized SDF expression as nested lists of words."""
    stack = [[]]
    for token in re.findall(r"\(|\)|[^\s()]+", text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError("unbalanced")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced")
    return stack[0][0]


def port_of(spec):
    """(edge, pin) of a port in a timing check: D, (posedge D), (COND expr (posedge D))."""
    if isinstance(spec, str):
        return "", unescape(spec)
    if spec and spec[0] == "COND":
        return port_of(spec[-1])
    if len(spec) == 2 and spec[0] in ("posedge", "negedge"):
        return spec[0], unescape(spec[1])
    raise ValueError("port")


def is_value(item):
    return isinstance(item, list) and (not item or (len(item) == 1 and re.fullmatch(r"[-\d.:eE+]*", item[0]) is not None))


def pick(triple, mtm):
    parts = triple.split(":")
    if len(parts) == 1:
        text = parts[0]
    elif len(parts) == 3:
        text = parts[MTM_INDEX[mtm]]
    else:
        raise ValueError("value")
    return float(text) if text else None


def read_sdf(path, instances, mtm):
    """Timing checks of the named instances: {instance: [(kind, values, [(edge, pin), ...])]}, values in ps."""
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    scale = None
    checks = defaultdict(list)
    current = None
    in_checks = False
    with open(path) as sdf:
        for number, line in enumerate(sdf, start=1):
            text = line.strip()
            if scale is None and text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+([\d.]+)\s*(s|ms|us|ns|ps|fs)\)", text)
                if not match:
                    raise InputError(f"{path}:{number}: cannot read the time scale")
                unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                scale = float(match.group(1)) * unit
            elif text.startswith("(INSTANCE"):
                match = re.match(r"\(INSTANCE\s*(\S*)\s*\)$", text)
                current = unescape(match.group(1)) if match else None
                in_checks = False
            elif text.startswith("(TIMINGCHECK"):
                in_checks = True
            elif text.startswith("(CELL"):
                current = None
                in_checks = False
            elif in_checks and current in instances and text.startswith("("):
                pending = text
                while pending.count("(") > pending.count(")"):
                    more = sdf.readline()
                    if not more:
                        break
                    pending += " " + more.strip()
                try:
                    entry = parse_list(pending)
                    kind = entry[0]
                    ports = [port_of(item) for item in entry[1:] if not is_value(item)]
                    values = [pick(item[0] if item else "", mtm) for item in entry[1:] if is_value(item)]
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: cannot read the timing check")
                if scale is None:
                    raise InputError(f"{path}: timing checks before the time scale")
                checks[current].append((kind, [None if v is None else v * scale for v in values], ports))
    if scale is None:
        raise InputError(f"{path}: no time scale")
    return checks


def candidates(row, sdf_checks):
    """The delay file's checks of this instance whose kind and limit are the report's: [(data edge, data pin, ref edge, ref pin)]."""
    single, paired = CHECK_KINDS[row["check"]]
    found = []
    for kind, values, ports in sdf_checks:
        if kind == single:
            value = values[0] if values else None
        elif paired and kind == paired[0]:
            value = values[paired[1]] if len(values) > paired[1] else None
        else:
            continue
        if value is None or abs(value - row["limit"]) > 0.5:
            continue
        if kind in ("WIDTH", "PERIOD"):
            found.append((ports[0][0], ports[0][1], "", ""))
        else:
            found.append((ports[0][0], ports[0][1], ports[1][0], ports[1][1]))
    return found


def read_netlist(path, instances):
    """The pins' nets of the named instances, and each net driven by a pass cell: {net: (input net, inverts)}."""
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    text = Path(path).read_text()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
    pins = {}
    drivers = {}
    for match in statement.finditer(text):
        cell = match.group(1)
        name = unescape(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        nets = {pin: unescape(net) for pin, net in connection.findall(match.group(3)) if net}
        if name in instances:
            pins[name] = nets
        for pattern, pin_in, pin_out, inverts in PASS_CELLS:
            if pattern.match(cell) and pin_in in nets and pin_out in nets:
                drivers[nets[pin_out]] = (nets[pin_in], inverts)
    return pins, drivers


def held_level(net, drivers, held):
    """The level that a held port gives this net, through pass cells, or None."""
    level_inverted = False
    seen = set()
    while net not in held:
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        net, inverts = drivers[net]
        level_inverted ^= inverts
    return held[net] ^ int(level_inverted)


def read_events(path):
    """The probe's log: {(instance, pin): set of event times in ps}."""
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    events = defaultdict(set)
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{path}:{number}: {len(fields)} columns, 4 expected (t_ps instance pin value)")
        try:
            events[(fields[1], fields[2])].add(int(fields[0]))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the time")
    return events


def write_probe(path, scope, probed):
    """A module that logs each event on the listed pins: probed {instance: [pins]}."""
    lines = ["// Generated by tools/timing_checks.py --write-probe: logs the candidate pins of ambiguous",
             "// timing-check violations for a second run of the same bench.",
             "`timescale 1ns/1ps", "module tchk_probe;", "  integer log;",
             "  initial log = $fopen(\"pin_events.tsv\", \"w\");"]
    for name in sorted(probed):
        for pin in sorted(probed[name]):
            ref = f"{scope}.\\{name} .{pin}"
            lines.append(f'  always @({ref}) $fdisplay(log, "%0.0f\\t%s\\t%s\\t%b", $realtime * 1000.0, '
                         f'"{name}", "{pin}", {ref});')
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def judge(instance, check, pin, pins, drivers, held):
    """(allowed, reason) of one check on one data pin."""
    if check in DATA_CHECKS and pin == "D" and FIRST_STAGE.search(instance):
        return True, "first stage of a synchronizer"
    if check in DATA_CHECKS and pin in SCAN_PINS:
        enable = pins.get(instance, {}).get(SCAN_ENABLE_PIN)
        if enable is not None and held_level(enable, drivers, held) == 0:
            return True, "scan input, SCE held low by " + held_source(enable, drivers, held)
        return False, "scan input, but SCE is not held low"
    if check in DATA_CHECKS and pin == "D":
        return False, "data input of a register"
    return False, f"{check} on {pin}"


def held_source(net, drivers, held):
    while net not in held:
        net = drivers[net][0]
    return net


def describe(group):
    """One pin, or the ambiguous set, with its edges: 'SCD rise to CLK rise'."""
    edges = defaultdict(set)
    refs = set()
    for edge, pin, ref_edge, ref_pin in group:
        edges[pin].add(EDGE_WORDS[edge])
        refs.add(f"{ref_pin} {EDGE_WORDS[ref_edge]}" if ref_pin else "")
    data = " or ".join(f"{pin} {' or '.join(sorted(edges[pin]))}" for pin in sorted(edges))
    ref = " or ".join(sorted(refs))
    return f"{data} to {ref}" if ref else data


def write_case(args):
    """A report in the simulator's form with one setup miss on D of each named instance, 40 ps short."""
    try:
        sdf = read_sdf(args.sdf, set(args.case_instance), args.mtm)
    except InputError as error:
        print(f"FAIL timing checks: {error}")
        return 2
    lines = ["\t".join(COLUMNS)]
    for index, name in enumerate(args.case_instance):
        limits = [values[0] for kind, values, ports in sdf.get(name, [])
                  if kind in ("SETUP", "SETUPHOLD") and ports and ports[0][1] == "D" and values and values[0]]
        if not limits:
            print(f"FAIL timing checks: no setup check on D of {name} in {args.sdf}")
            return 2
        limit = round(limits[0])
        t_event = 1000000 * (index + 1)
        lines.append("\t".join(str(v) for v in (t_event, f"{args.scope}.{name}", "case", "$setup",
                                                   t_event + limit - 40, t_event, limit, 40)))
    Path(args.write_case).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.write_case}: {len(args.case_instance)} setup misses on D")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="the simulator's timing-check report (TSV)")
    parser.add_argument("--sdf", required=True, help="the delay file that the run annotated")
    parser.add_argument("--mtm", choices=sorted(MTM_INDEX), default="max", help="the delay file's value that the run took")
    parser.add_argument("--netlist", required=True, help="the netlist that the run simulated")
    parser.add_argument("--scope", required=True, help="the netlist's instance in the testbench, such as tb.dut")
    parser.add_argument("--held", action="append", default=[], metavar="PORT=LEVEL",
                        help="a port that the testbench holds at one level for the whole run")
    parser.add_argument("--write-case", metavar="TSV",
                        help="write a bad report instead: a setup miss on D of each --case-instance, limits from the delay file")
    parser.add_argument("--case-instance", action="append", default=[], help="instance of the bad report, without the scope")
    parser.add_argument("--write-probe", metavar="SV",
                        help="also write a probe module that logs the candidate pins of every ambiguous violation")
    parser.add_argument("--events", metavar="TSV", help="the probe's log of a second run, to settle ambiguous violations")
    args = parser.parse_args()
    if args.write_case:
        return write_case(args)
    try:
        held = {}
        for item in args.held:
            port, _, level = item.partition("=")
            if level not in ("0", "1"):
                raise InputError(f"--held {item}: PORT=0 or PORT=1 expected")
            held[port] = int(level)
        rows = read_report(args.report)
        prefix = args.scope + "."
        for row in rows:
            if not row["instance"].startswith(prefix):
                raise InputError(f"{args.report}:{row['line']}: {row['instance']} is outside {args.scope}")
            row["name"] = row["instance"][len(prefix):]
        names = {row["name"] for row in rows}
        sdf = read_sdf(args.sdf, names, args.mtm) if rows else {}
        pins, drivers = read_netlist(args.netlist, names) if rows else ({}, {})
        pin_events = read_events(args.events) if args.events else None
    except InputError as error:
        print(f"FAIL timing checks: {error}")
        return 2

    # rows of one event: pins on one net, such as D and SCD of a first stage, change together
    events = defaultdict(list)
    for row in rows:
        events[(row["name"], row["check"], row["t_ref"], row["t_event"], row["limit"])].append(row)

    allowed_count = 0
    failed_count = 0
    probed = defaultdict(set)
    for key in sorted(events, key=lambda k: (events[k][0]["t"], k)):
        group = events[key]
        name, check = key[0], key[1]
        found = candidates(group[0], sdf.get(name, []))
        # a pin held by a port has no event after the start
        moving = [c for c in found if held_level(pins.get(name, {}).get(c[1], ""), drivers, held) is None]
        found = moving or found
        data_pins = sorted({c[1] for c in found})
        settled = ""
        if len(data_pins) > len(group):
            probed[name].update(data_pins)
            if pin_events is not None:
                seen = [pin for pin in data_pins if key[3] in pin_events.get((name, pin), set())]
                if len(seen) == len(group):
                    found = [c for c in found if c[1] in seen]
                    data_pins = seen
                    settled = ", pin read from the probe's events"
                else:
                    settled = f", probe events on {len(seen)} of the pins {' '.join(data_pins)} at the data event"
        if len(data_pins) == len(group) and len(group) > 1:
            choices = [[c for c in found if c[1] == pin] for pin in data_pins]
        else:
            choices = [found] * len(group)
        for row, choice in zip(group, choices):
            if not choice:
                allowed, reason, where = False, "no check of this kind and limit in the delay file", "pin unknown"
            else:
                verdicts = [judge(name, check, pin, pins, drivers, held) for pin in sorted({c[1] for c in choice})]
                allowed = all(v[0] for v in verdicts)
                reason = "; ".join(sorted({v[1] for v in verdicts if v[0] == allowed}))
                where = describe(choice)
            required = row["limit"]
            actual = required - row["short_by"]
            verdict = "allowed" if allowed else "NOT ALLOWED"
            print(f"violation {row['t'] / 1000.0:.3f} ns {name} ({row['cell']}) {check} {where}, "
                  f"data event {row['t_event'] / 1000.0:.3f} ns, reference event {row['t_ref'] / 1000.0:.3f} ns: "
                  f"required {required} ps, actual {actual} ps, short by {row['short_by']} ps: {verdict}, {reason}{settled}")
            if allowed:
                allowed_count += 1
            else:
                failed_count += 1
    if args.write_probe:
        write_probe(args.write_probe, args.scope, probed)
        print(f"probe: {sum(len(p) for p in probed.values())} pin(s) of {len(probed)} instance(s) with ambiguous violations")
    print(f"timing checks: {len(rows)} violation(s), {allowed_count} allowed, {failed_count} not allowed")
    if failed_count:
        print(f"FAIL {failed_count} timing-check violation(s) not allowed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
