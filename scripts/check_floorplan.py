#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import Def, box_of, default_lefs, measure, notch_box, overlap, read_lef_sizes  # noqa: E402

UTILIZATION_TARGET = 0.54
UTILIZATION_TOLERANCE = 0.06
HALO = 10.0
CHAINS = 4
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = ROUTING_LAYERS[:5]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
SUPPLY_NETS = {"VDD", "VSS"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv)_")

# west column from south to north, and orientations in DEF terms, where MX is FS
COLUMN = ["u_core.u_sorter_ram_0", "u_core.u_sorter_ram_1", "u_core.u_sorter_ram_2",
          "u_core.u_sorter_ram_3", "u_core.u_queue_ram_1", "u_core.u_queue_ram_0"]
ORIENTATION = {
    "u_core.u_sorter_ram_0": "FS", "u_core.u_sorter_ram_1": "N",
    "u_core.u_sorter_ram_2": "FS", "u_core.u_sorter_ram_3": "N",
    "u_core.u_queue_ram_1": "FS", "u_core.u_queue_ram_0": "N",
    "u_core.u_meta_ram": "FS", "u_core.u_sums_ram": "N",
}
COLUMN_X = 50.0
PIN_CHANNEL = 120.0
# the backs of neighbouring pairs stand apart by the PWell width of NW.b1
BACK_GAP = 1.8

SUPPLY_PER_SIDE = {
    "W": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "N": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "E": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "S": {"vdd": 3, "vss": 3, "iovdd": 2, "iovss": 2},
}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, item, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", item, detail))
        if not good:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pad_table(path):
    text = open(path).read()
    match = re.search(r"set pad_table \{(.*?)\n\}", text, re.S)
    words = match.group(1).split() if match else []
    return [(words[index], int(words[index + 1]), words[index + 2]) for index in range(0, len(words) - 2, 3)]


def find_component(design, name):
    for candidate in (name, name + ".u_cell", name + ".u_macro"):
        if candidate in design.components:
            return candidate
    return None


def check_utilization(design, def_path, report):
    result = measure(def_path)
    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    report.result("utilization", low <= result["utilization"] <= high,
                  "%.1f%% of %.3f mm2 free core, target %.0f%% within %.0f points"
                  % (100 * result["utilization"], result["free_area"] / 1e6,
                     100 * UTILIZATION_TARGET, 100 * UTILIZATION_TOLERANCE))


def check_notch(design, sizes, classes, report):
    core = design.core()
    notch = notch_box(core)
    inside = [name for name, component in design.components.items()
              if component["x"] is not None and component["master"] in sizes
              and classes.get(component["master"]) in ("CORE", "BLOCK")
              and overlap(box_of(component, sizes), notch) > 0]
    report.result("notch cells", not inside, "%d cells in the notch %s" % (len(inside), inside[:3]))
    rows = [row for row in design.rows if overlap((row[0], row[1], row[0] + row[2] * row[3], row[1] + 1.0), notch) > 0]
    report.result("notch rows", not rows, "%d rows reach into the notch" % len(rows))

    # blockages may stop short of the notch by up to a row or a snap of the manufacturing grid
    def covers(box):
        return all(abs(box[index] - notch[index]) < 4.0 for index in range(4))
    blocked = {layer for kind, layer, box in design.blockages if kind == "routing" and covers(box)}
    missing = [layer for layer in ROUTING_LAYERS if layer not in blocked]
    report.result("notch routing blockages", not missing, "missing on %s" % missing if missing else "all layers")
    placement = any(kind == "placement" and covers(box) for kind, layer, box in design.blockages)
    report.result("notch placement blockage", placement, "present" if placement else "missing")

    grid = [(net, layer) for net, layer, box, width in design.special_shapes
            if net in SUPPLY_NETS and overlap(box, notch) > 0]
    report.result("notch grid", not grid, "%d supply shapes in the notch %s" % (len(grid), grid[:3]))
    wires = [net for net, layer, box in design.wire_shapes if overlap(box, notch) > 0]
    report.result("notch wires", not wires, "%d signal wires in the notch %s" % (len(wires), wires[:3]))


def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    depth = 320.0
    if x < depth:
        return "W", y
    if x > die[2] - depth:
        return "E", y
    if y < depth:
        return "S", x
    return "N", x


def check_pads(design, sizes, table, report):
    report.result("pad table", len(table) == 74, "%d pads in the table" % len(table))
    placed = {}
    for side, order, name in table:
        component = find_component(design, name)
        if component is None or design.components[component]["x"] is None:
            report.result("pad " + name, False, "not placed")
            continue
        placed[name] = side_of(box_of(design.components[component], sizes), design.die)

    wrong = [name for side, order, name in table if name in placed and placed[name][0] != side]
    report.result("pad sides", not wrong, "%d pads on another side than the pad table %s" % (len(wrong), wrong[:4]))

    misordered = []
    for side in "WNES":
        expected = [name for name in sorted((entry for entry in table if entry[0] == side), key=lambda entry: entry[1])]
        names = [entry[2] for entry in expected if entry[2] in placed]
        actual = sorted(names, key=lambda name: placed[name][1])
        if actual != names:
            misordered.append(side)
    report.result("pad order", not misordered, "sides out of table order: %s" % misordered if misordered else "as the table")

    sides = {name: side for side, order, name in table}
    rules = []
    for name, side in sides.items():
        port = name[len("u_pad_"):]
        if re.match(r"(rx_data_\d+|rx_clk|rx_frame)$", port) and side not in ("W", "N"):
            rules.append(name)
        if re.match(r"(tx_data_\d+|tx_clk|tx_frame)$", port) and side != "E":
            rules.append(name)
        if re.match(r"(clk|rst_n|spi_\w+|test_mode|scan_en)$", port) and side != "N":
            rules.append(name)
    report.result("interface sides", not rules, "%d pads off their interface's edge %s" % (len(rules), rules[:4]))

    half = (design.die[0] + design.die[2]) / 2
    north = [name for name in sides if sides[name] == "N" and name in placed]
    west_half = [name for name in north if re.match(r"u_pad_rx_", name) and placed[name][1] > half]
    east_half = [name for name in north if re.match(r"u_pad_(clk|rst_n|spi_|test_mode|scan_en)", name)
                 and placed[name][1] < half]
    report.result("north halves", not west_half and not east_half,
                  "input link east of the middle %s, control west of it %s" % (west_half, east_half))

    link = [name for side, order, name in sorted(table, key=lambda entry: ("WN".find(entry[0]), entry[1]))
            if side in "WN" and re.match(r"u_pad_rx_", name)]
    middle = link.index("u_pad_rx_clk") if "u_pad_rx_clk" in link else -1
    report.result("rx_clk middle", abs(middle - (len(link) - 1) / 2) <= 0.5,
                  "rx_clk is pad %d of %d in the input link" % (middle + 1, len(link)))
    output = [name for side, order, name in sorted(table, key=lambda entry: entry[1])
              if side == "E" and re.match(r"u_pad_tx_", name)]
    middle = output.index("u_pad_tx_clk") if "u_pad_tx_clk" in output else -1
    report.result("tx_clk middle", abs(middle - (len(output) - 1) / 2) <= 0.5,
                  "tx_clk is pad %d of %d in the output link" % (middle + 1, len(output)))

    for side, counts in SUPPLY_PER_SIDE.items():
        found = {kind: len([name for name in sides if sides[name] == side and re.match(r"u_pad_%s_\d+$" % kind, name)])
                 for kind in counts}
        report.result("supply pads " + side, found == counts, "%s, plan %s" % (found, counts))


def check_macros(design, sizes, report):
    core = design.core()
    boxes = {}
    for name, orientation in ORIENTATION.items():
        component = find_component(design, name)
        if component is None or design.components[component]["x"] is None:
            report.result("macro " + name, False, "not placed")
            continue
        entry = design.components[component]
        boxes[name] = box_of(entry, sizes)
        report.result("macro " + name, entry["orient"] == orientation and entry["status"] == "FIXED",
                      "%s %s, plan %s FIXED" % (entry["orient"], entry["status"], orientation))
        halo = entry["halo"]
        report.result("halo " + name, halo is not None and all(abs(value - HALO) < 0.01 for value in halo),
                      "halo %s, plan %.0f um" % (halo, HALO))

    if all(name in boxes for name in COLUMN):
        xs = [boxes[name][0] - core[0] for name in COLUMN]
        report.result("west column x", all(abs(x - COLUMN_X) < 0.01 for x in xs), "at %s um" % xs)
        gaps = [boxes[COLUMN[index + 1]][1] - boxes[COLUMN[index]][3] for index in range(len(COLUMN) - 1)]
        plan = [PIN_CHANNEL if index % 2 == 0 else BACK_GAP for index in range(len(gaps))]
        good = all(abs(gap - expected) < 0.01 for gap, expected in zip(gaps, plan))
        report.result("west column stack", good, "gaps %s um, plan %s" % (["%.2f" % gap for gap in gaps], plan))
    for name in ("u_core.u_meta_ram", "u_core.u_sums_ram"):
        if name in boxes:
            report.result("east edge " + name, abs(boxes[name][2] - core[2]) < 0.01,
                          "east edge at %.2f, core at %.2f" % (boxes[name][2], core[2]))
    if "u_core.u_meta_ram" in boxes and "u_core.u_sums_ram" in boxes:
        report.result("bank field", boxes["u_core.u_meta_ram"][3] < boxes["u_core.u_sums_ram"][1],
                      "metadata macro below the sums macro, pins facing")


def falling_edge(design, net_of, flop):
    """True where the clock reaches the flop through an odd number of inverters."""
    inverted = False
    net = net_of.get((flop, "CLK"))
    for depth in range(8):
        driver = [component for component, pin in design.nets.get(net, [])
                  if pin in ("X", "Y") and component in design.components]
        if not driver or not PASS_THROUGH.match(design.components[driver[0]]["master"]):
            break
        if "_inv_" in design.components[driver[0]]["master"]:
            inverted = not inverted
        net = net_of.get((driver[0], "A"))
    return inverted


def check_chains(design, report):
    # spare flops (flow/spare_cells.tcl) wait for a metal-only change and join no chain
    spares = {name for name in design.components if name.startswith("spare_")}
    scan = {name for name, component in design.components.items()
            if component["master"].startswith("sg13g2_sdfrbp") and name not in spares}
    plain = [name for name, component in design.components.items() if re.match(r"sg13g2_dfrbp", component["master"])]
    report.result("scan flops", bool(scan) and not plain, "%d scan flops, %d flops without scan" % (len(scan), len(plain)))

    readers = {}
    net_of = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            net_of.setdefault((component, pin), net)
            readers.setdefault(net, []).append((component, pin))

    # chains may pass buffers that repair put on shared nets
    def reached(net, pin_name):
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in readers.get(current, []):
                master = design.components.get(component, {}).get("master", "")
                if pin == pin_name and (component in scan or master.startswith(("sg13g2_mux2", "sg13g2_IOPad"))):
                    found.append(component)
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = net_of.get((component, "X")) or net_of.get((component, "Y"))
                    if output:
                        pending.append(output)
        return found

    lengths = []
    seen = set()
    for chain in range(CHAINS):
        head = find_component(design, "u_pad_rx_data_%d" % chain)
        tail = find_component(design, "u_pad_tx_data_%d" % chain)
        net = net_of.get((head, "p2c"))
        members = []
        while net is not None and len(members) <= len(scan):
            following = [component for component in reached(net, "SCD") if component in scan]
            if len(following) == 1:
                members.append(following[0])
                net = net_of.get((following[0], "Q"))
            else:
                net = None
        # the last flop is the pad register itself, so it drives the tail pad with no mux between
        good_tail = bool(members) and tail in reached(net_of.get((members[-1], "Q")), "c2p")
        report.result("chain %d" % chain, good_tail,
                      "%d flops from rx_data[%d], %s tx_data[%d]"
                      % (len(members), chain, "ending on the pad register of" if good_tail else "not reaching", chain))
        edges = [falling_edge(design, net_of, member) for member in members]
        report.result("chain %d edges" % chain, edges == sorted(edges, reverse=True),
                      "%d falling-edge flops, all at the head" % sum(edges) if edges == sorted(edges, reverse=True)
                      else "a falling-edge flop follows a rising-edge one")
        if members and "first_stage" in members[-1]:
            report.result("chain %d tail" % chain, False, "ends on %s" % members[-1])
        lengths.append(len(members))
        seen.update(members)

    if lengths:
        report.result("chain balance", max(lengths) - min(lengths) <= 1, "lengths %s" % lengths)
    missing = len(scan - seen)
    report.result("chain coverage", missing == 0, "%d scan flops on no chain, %d spare flops left out"
                  % (missing, len([name for name in spares if design.components[name]["master"].startswith("sg13g2_sdfrbp")])))

    enable = net_of.get((find_component(design, "u_pad_scan_en"), "p2c"))
    fanout = len(readers.get(enable, [])) - 1
    report.result("scan_en tree", 0 < fanout <= 16, "the scan_en pad drives %d loads" % fanout)


def check_layers(design, settings, report):
    low = settings.get("MIN_ROUTING_LAYER", "Metal2")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.result("signal layers setting", low in SIGNAL_LAYERS and high == "Metal5",
                  "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s" % (low, high))
    above = sorted(layer for layer in design.routed_layers if layer not in SIGNAL_LAYERS)
    report.result("signal wires", not above, "signal wires on %s" % above if above else "Metal1 to Metal5 only")
    layers = {layer for net, layer, box, width in design.special_shapes if net in SUPPLY_NETS and width > 0}
    report.result("grid layers", bool(layers) and layers <= GRID_LAYERS and {"TopMetal1", "TopMetal2"} <= layers,
                  "grid on %s" % sorted(layers))


def check_settings(settings, report):
    expected = {"NUM_CORES": "8", "GPL_TIMING_DRIVEN": "0", "CORNERS": "slow fast", "PLATFORM": "ihp-sg13g2",
                "DESIGN_NAME": "hakodate_clu"}
    for name, value in expected.items():
        report.result("setting " + name, settings.get(name) == value, "%s, wanted %s" % (settings.get(name), value))
    fills = settings.get("FILL_CELLS", "")
    report.result("setting FILL_CELLS", bool(fills) and "decap" not in fills, fills)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--pads", default=os.path.join(root, "flow", "pads.tcl"))
    parser.add_argument("--only", help="comma-separated checks: utilization,notch,pads,macros,chains,layers,settings")
    args = parser.parse_args()

    checks = args.only.split(",") if args.only else ["utilization", "notch", "pads", "macros", "chains", "layers", "settings"]
    sizes, classes = read_lef_sizes(default_lefs())
    design = Def(args.def_file)
    settings = read_settings(args.config)
    report = Report()

    if "utilization" in checks:
        check_utilization(design, args.def_file, report)
    if "notch" in checks:
        check_notch(design, sizes, classes, report)
    if "pads" in checks:
        check_pads(design, sizes, read_pad_table(args.pads), report)
    if "macros" in checks:
        check_macros(design, sizes, report)
    if "chains" in checks:
        check_chains(design, report)
    if "layers" in checks:
        check_layers(design, settings, report)
    if "settings" in checks:
        check_settings(settings, report)

    print("%d checks failed" % report.failures if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
