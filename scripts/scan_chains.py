#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 4
HEAD_PORT = "rx_data"
TAIL_PORT = "tx_data"

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyb\w*|clkbuf)_\d+$")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp(q)?_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
INPUT_PAD = "sg13g2_IOPadIn"
OUTPUT_PAD = re.compile(r"^sg13g2_IOPadOut\w+$")


class ChainError(Exception):
    pass


def cell_directions(paths):
    # output pins of every cell model, from the kit's Verilog
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", "", declaration)
                pins.update(word.strip() for word in declaration.split(",") if word.strip())
            outputs[name] = pins
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?", text)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise ChainError(f"{path}: no module {top}")
    body = module.group(1)
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg|supply[01]|tri)\b", statement) or statement.startswith("("):
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ChainError(f"{path}: cannot read '{statement[:80]}'")
        master, name, ports = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?|[^()]*?))\s*\)", ports):
            if value:
                pins[pin] = net_name(value)
        instances[net_name(name)] = (master, pins)
    if not instances:
        raise ChainError(f"{path}: module {top} has no instances")
    return instances, aliases


class Netlist:
    def __init__(self, instances, aliases, outputs):
        self.instances = instances
        self.aliases = aliases
        self.driver = {}
        missing = set()
        for name, (master, pins) in instances.items():
            if master not in outputs:
                missing.add(master)
                continue
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        if missing:
            raise ChainError(f"no cell model for {', '.join(sorted(missing)[:5])}")

    def source(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.driver.get(net), net

    def pad_of_port(self, port):
        for name, (master, pins) in self.instances.items():
            if pins.get("pad") == port:
                return name, master, pins
        raise ChainError(f"no pad on port {port}")

    def follow(self, net, test_mode_net, limit=64):
        # walk back from net through buffers, inverters and test-mode muxes to a cell that holds state or a pad
        inverted = False
        for _ in range(limit):
            found, net = self.source(net)
            if found is None:
                raise ChainError(f"net {net} has no driver")
            name, pin = found
            master, pins = self.instances[name]
            if PASS_THROUGH.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                net = pins["A"]
                inverted = not inverted
            elif MUX.match(master):
                select = self.constant(pins["S"], test_mode_net)
                if select is None:
                    raise ChainError(f"mux {name} is not steered by test_mode")
                net = pins["A1" if select else "A0"]
            else:
                return name, master, pin, inverted
        raise ChainError(f"no end behind net {net}")

    def constant(self, net, test_mode_net):
        # the value of a net in test mode, where it is a buffered copy of test_mode
        inverted = False
        for _ in range(64):
            if net == test_mode_net:
                return not inverted
            found, net = self.source(net)
            if found is None:
                return None
            master, pins = self.instances[found[0]]
            if PASS_THROUGH.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                net = pins["A"]
                inverted = not inverted
            else:
                return None
        return None

    def clock_edge(self, flop, clock_net, test_mode_net):
        # true for a falling-edge flop in test mode, following the clock back to the clk pad
        net = self.instances[flop][1]["CLK"]
        inverted = False
        for _ in range(256):
            if net == clock_net:
                return inverted
            found, net = self.source(net)
            if found is None:
                raise ChainError(f"clock of {flop} stops at {net}")
            name, _ = found
            master, pins = self.instances[name]
            if PASS_THROUGH.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                net = pins["A"]
                inverted = not inverted
            elif CLOCK_GATE.match(master):
                net = pins["CLK"]
            elif MUX.match(master):
                select = self.constant(pins["S"], test_mode_net)
                if select is None:
                    raise ChainError(f"clock mux {name} ahead of {flop} is not steered by test_mode")
                net = pins["A1" if select else "A0"]
            else:
                raise ChainError(f"clock of {flop} passes {master} {name}")
        raise ChainError(f"clock of {flop} is too deep")


def trace(netlist):
    _, _, clock_pins = netlist.pad_of_port("clk")
    _, _, mode_pins = netlist.pad_of_port("test_mode")
    clock_net = clock_pins["p2c"]
    test_mode_net = mode_pins["p2c"]
    heads = {}
    for bit in range(CHAINS):
        name, _, pins = netlist.pad_of_port(f"{HEAD_PORT}[{bit}]")
        heads[name] = bit

    chains = []
    for tail in range(CHAINS):
        name, master, pins = netlist.pad_of_port(f"{TAIL_PORT}[{tail}]")
        if not OUTPUT_PAD.match(master):
            raise ChainError(f"{TAIL_PORT}[{tail}] is driven by {master}")
        net = pins["c2p"]
        flops = []
        polarity = False
        while True:
            name, master, pin, inverted = netlist.follow(net, test_mode_net)
            polarity ^= inverted
            if master == INPUT_PAD:
                if name not in heads:
                    raise ChainError(f"chain to {TAIL_PORT}[{tail}] starts at {name}, not at a {HEAD_PORT} pad")
                head = heads[name]
                break
            if not SCAN_FLOP.match(master):
                raise ChainError(f"chain to {TAIL_PORT}[{tail}] meets {master} {name}.{pin}")
            if pin == "Q_N":
                polarity = not polarity
            if name in (flop for flop, _ in flops):
                raise ChainError(f"chain to {TAIL_PORT}[{tail}] loops at {name}")
            flops.append((name, netlist.clock_edge(name, clock_net, test_mode_net)))
            net = netlist.instances[name][1].get("SCD")
            if net is None:
                raise ChainError(f"scan flop {name} has no SCD")
        flops.reverse()
        chains.append({"head": head, "tail": tail, "flops": flops, "inverted": polarity})
    return chains


def shift_delay(flops):
    # clock cycles from a bit driven just after a rising edge to its sample just before a later one
    time = 0.2
    for _, falling in flops:
        time = math.floor(time - 0.5) + 1.5 if falling else math.floor(time) + 1
    return math.ceil(time - 0.9)


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, head to tail")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hakodate_clu")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    parser.add_argument("--cells", nargs="*", default=[f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
                                                      f"{kit}/sg13g2_io/verilog/sg13g2_io.v"])
    parser.add_argument("--macros", nargs="*", default=["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
                        help="modules kept as boxes; their outputs never feed a chain")
    parser.add_argument("--include", help="write the chains as SystemVerilog parameters")
    parser.add_argument("--list", help="write each chain's flops, head first")
    arguments = parser.parse_args()

    try:
        outputs = cell_directions(arguments.cells)
        for macro in arguments.macros:
            outputs.setdefault(macro, {"A_DOUT", "B_DOUT"})
        instances, aliases = read_netlist(arguments.netlist, arguments.top)
        netlist = Netlist(instances, aliases, outputs)
        chains = trace(netlist)
    except (ChainError, OSError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    # every scan flop sits on exactly one chain
    chained = [flop for chain in chains for flop, _ in chain["flops"]]
    # spare flops (flow/spare_cells.tcl, names spare_*) wait for a metal-only change and join no chain
    scan_flops = {name for name, (master, _) in instances.items()
                  if SCAN_FLOP.match(master) and not name.split(".")[-1].startswith("spare_")}
    problems = []
    if len(chained) != len(set(chained)):
        problems.append("a flop is on two chains")
    if missing := scan_flops - set(chained):
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if spares := [flop for flop in chained if flop.split(".")[-1].startswith("spare_")]:
        problems.append(f"{len(spares)} spare flops on a chain, such as {spares[0]}")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {lengths} differ by more than one flop")
    # a synchronizer's first stage at a chain's end would reach the scan output in one flop
    for chain in chains:
        if chain["flops"] and "first_stage" in chain["flops"][-1][0]:
            problems.append(f"chain to {TAIL_PORT}[{chain['tail']}] ends on a synchronizer's first stage, {chain['flops'][-1][0]}")
    heads = sorted(chain["head"] for chain in chains)
    if heads != list(range(CHAINS)):
        problems.append(f"chains start at {HEAD_PORT} bits {heads}")

    print(f"{'chain':>5} {'head':>12} {'tail':>12} {'flops':>6} {'falling':>8} {'inverted':>8}")
    for chain in chains:
        falling = sum(1 for _, edge in chain["flops"] if edge)
        print(f"{chain['tail']:>5} {HEAD_PORT}[{chain['head']}]".ljust(19) + f" {TAIL_PORT}[{chain['tail']}]".rjust(12)
              + f" {len(chain['flops']):>6} {falling:>8} {str(chain['inverted']).lower():>8}")
        # falling-edge flops belong at the chain heads
        seen_rising = False
        for flop, edge in chain["flops"]:
            seen_rising = seen_rising or not edge
            if edge and seen_rising:
                problems.append(f"falling-edge flop {flop} is not at the head of its chain")
                break

    if arguments.include:
        order = sorted(chains, key=lambda chain: chain["head"])
        delays = [shift_delay(chain["flops"]) for chain in order]
        with open(arguments.include, "w") as stream:
            stream.write(f"localparam int CHAIN_COUNT = {CHAINS};\n")
            stream.write(f"localparam int CHAIN_TAIL [CHAIN_COUNT] = '{{{', '.join(str(chain['tail']) for chain in order)}}};\n")
            stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(len(chain['flops'])) for chain in order)}}};\n")
            stream.write(f"localparam int CHAIN_DELAY [CHAIN_COUNT] = '{{{', '.join(str(count) for count in delays)}}};\n")
            stream.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(str(int(chain['inverted'])) for chain in order)}}};\n")
    if arguments.list:
        with open(arguments.list, "w") as stream:
            for chain in chains:
                for position, (flop, edge) in enumerate(chain["flops"]):
                    stream.write(f"{chain['head']} {position} {'fall' if edge else 'rise'} {flop}\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS {len(chains)} chains, {len(chained)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
