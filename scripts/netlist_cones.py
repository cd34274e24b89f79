#!/usr/bin/env python3
"""Fan-in cones of registers in a gate netlist, gate by gate, back to registers and ports."""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "p2c", "pad", "COUT", "S"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
    if not modules:
        sys.exit(f"FAIL no module in {path}")
    return modules


def instances(body):
    cells = []
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells.append((kind, name.strip().lstrip("\\"), connections))
    return cells


def is_register(kind):
    return bool(re.search(r"_(s?dfr|dfrb|sdfrbp|dllr|dlh)", kind))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default=None)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--stop", action="append", default=[])
    parser.add_argument("--pin", default="D", help="register input to trace")
    options = parser.parse_args()

    modules = read_modules(options.netlist)
    name = options.module or max(modules, key=lambda m: len(modules[m]))
    if name not in modules:
        sys.exit(f"FAIL module {name} not in {options.netlist}")
    cells = instances(modules[name])
    driver = {}
    for kind, instance, connections in cells:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net.lstrip("\\").strip()] = (kind, instance, connections)

    roots = [c for c in cells if is_register(c[0]) and any(fnmatch.fnmatchcase(c[1], p) for p in options.register)]
    if not roots:
        sys.exit(f"FAIL no register matches {options.register}")

    for kind, instance, connections in roots:
        start = connections.get(options.pin)
        print(f"register {instance} ({kind}) {options.pin}={start}")
        seen = set()
        stack = [(start, 1)]
        while stack:
            net, depth = stack.pop()
            key = net.lstrip("\\").strip() if net else net
            if not key or key in seen:
                continue
            seen.add(key)
            if any(fnmatch.fnmatchcase(key, p) for p in options.stop):
                print(f"  {'  ' * depth}stop {key}")
                continue
            gate = driver.get(key)
            if gate is None:
                print(f"  {'  ' * depth}input {key}")
                continue
            gate_kind, gate_name, gate_pins = gate
            if is_register(gate_kind):
                print(f"  {'  ' * depth}register {gate_name} -> {key}")
                continue
            inputs = {p: n for p, n in gate_pins.items() if p not in OUTPUT_PINS}
            print(f"  {'  ' * depth}{gate_kind} {gate_name} -> {key} " + " ".join(f"{p}={n}" for p, n in sorted(inputs.items())))
            for net_in in inputs.values():
                stack.append((net_in, depth + 1))


if __name__ == "__main__":
    main()
