#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py CONFIG.mk PLACED.def

Checks utilization, the macros' keep-outs, orientation and edge, the side of
every pin, the scan chains and the routing layers. Prints one line per check
and exits 1 if any fails.
"""
import fnmatch
import glob
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
UTILIZATION_TOLERANCE = 0.015
TOP_ROUTING_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"

# Pin sides by level: (name pattern, side, x from, x to) with x as a share of
# the die width along a top or bottom edge. A window bit is matched by its
# slice, which the check works out from the bus width.
SLICE_PINS = [
    (r"win_(valid|a|b)", "bottom", 0.0, 0.42),
    (r"lane_addr[01]|clk|ring_clk|rst_n|scan_en|scan_in|coef_\w+", "bottom", 0.40, 0.80),
    (r"out_valid|out_data|scan_out", "bottom", 0.78, 1.0),
]
FRONT_END_WINDOWS = {0: ("top", 0.0, 0.22), 1: ("top", 0.78, 1.0), 2: ("bottom", 0.0, 0.22), 3: ("bottom", 0.78, 1.0)}
FRONT_END_PINS = [
    (r"band_[ab]_(valid|data)", "left", None, None),
    (r"win_valid", "top", 0.0, 0.22),
    (r"clk|rst_n|accept|cfg_\w+|scan_en|scan_in|scan_out", "right", None, None),
]
MACRO_EDGE = {"brc_slice": "top", "brc_fe": "top", "brc_fe_long": "top"}
# Upright in back-to-back pairs: R0 (pins on the west edge), then MY (east).
PAIR_ORIENTS = ("N", "FN")
MACRO_EDGE_SLACK = 0.05
# room in front of a pin edge, for the pin buffers
PIN_EDGE_ROOM = 5.0


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(LEF_DIR, "*.lef")):
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for record in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    for record in parts["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", record)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", record)
        layers = re.findall(r"LAYER\s+(\S+)", record)
        if match:
            location = (float(place.group(2)) / units, float(place.group(3)) / units) if place else None
            pins[match.group(1)] = (location, layers, "USE POWER" in record or "USE GROUND" in record)

    nets = {}
    for record in parts["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)
    return die, components, pins, nets


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def side_of(location, die):
    x, y = location
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def pin_rules(level, pins):
    if level == "brc_slice":
        return [(name, rule) for name in pins for rule in SLICE_PINS if re.fullmatch(rule[0], re.sub(r"\[\d+\]$", "", name))]
    window_bits = sum(1 for name in pins if name.startswith("win_a[")) // 4
    rules = []
    for name in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        match = re.fullmatch(r"win_[ab]\[(\d+)\]", name)
        if match:
            edge, start, end = FRONT_END_WINDOWS[int(match.group(1)) // window_bits]
            rules.append((name, (base, edge, start, end)))
            continue
        rules.extend((name, rule) for rule in FRONT_END_PINS if re.fullmatch(rule[0], base))
    return rules


def trace_chains(components, nets):
    net_of = {}
    for net, terms in nets.items():
        for component, pin in terms:
            net_of[(component, pin)] = net

    # Repair may have put buffers or inverters on a chain, beside functional
    # ones, so each hop searches through them.
    def reach(net, wanted, seen):
        frontier = [net]
        while frontier:
            current = frontier.pop(0)
            hit = wanted(nets[current])
            if hit:
                return hit
            for component, pin in nets[current]:
                if component in components and pin == "A" and re.match(r"(BUF|INV|HB)", components[component][0]):
                    relay = net_of.get((component, "Y"))
                    if relay and relay not in seen:
                        seen.add(relay)
                        frontier.append(relay)
        return None

    def next_flop(terms):
        return next((c for c, p in terms if c != "PIN" and p == "SI"), None)

    def scan_output(terms):
        return next((p for c, p in terms if c == "PIN" and p.startswith("scan_out")), None)

    chains = []
    for port_net, terms in nets.items():
        ports = [pin for component, pin in terms if component == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin)]
        if not ports:
            continue
        order = []
        seen = {port_net}
        net = port_net
        while net:
            flop = reach(net, next_flop, seen)
            if flop is None or flop in order:
                break
            order.append(flop)
            net = net_of.get((flop, "QN"))
            seen.add(net)
        end = reach(net_of.get((order[-1], "QN")), scan_output, set()) if order else None
        chains.append((ports[0], order, end))
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    config = read_config(sys.argv[1])
    level = config["DESIGN_NAME"]
    die, components, pins, nets = read_def(sys.argv[2])
    sizes = read_lef_sizes()
    report = Report()

    # utilization: cells, taps and macros over the core
    margin = float(config["FLOORPLAN_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: c for name, c in components.items() if c[0].startswith("fakeregfile")}
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values())
    target = float(config["FLOORPLAN_UTILIZATION"])
    report.check("utilization", abs(used / core_area - target) <= UTILIZATION_TOLERANCE,
                 f"{100 * used / core_area:.1f}% against {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.1f}")

    # macros: orientation, edge and keep-out
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    by_place = sorted(macros, key=lambda name: boxes[name][0])
    for index, name in enumerate(by_place):
        orient = macros[name][3]
        wanted = PAIR_ORIENTS[index % 2]
        report.check(f"macro {name} orientation", orient == wanted, f"{orient}, wanted {wanted}")
        x0, y0, x1, y1 = boxes[name]
        edge = MACRO_EDGE[level]
        flush = abs((core[3] if edge == "top" else core[1]) - (y1 if edge == "top" else y0)) < MACRO_EDGE_SLACK
        report.check(f"macro {name} edge", flush, f"on the {edge} edge of the core" if flush else f"not on the {edge} edge")
        # the pin edge faces logic: no core edge or other macro close in front of it
        if orient == "N":
            front = min([x0 - core[0]] + [x0 - b[2] for other, b in boxes.items() if other != name and b[2] <= x0])
        else:
            front = min([core[2] - x1] + [b[0] - x1 for other, b in boxes.items() if other != name and b[0] >= x1])
        report.check(f"macro {name} pin edge", front >= PIN_EDGE_ROOM, f"{front:.1f} um free in front, at least {PIN_EDGE_ROOM}")
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if name in macros:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for macro, (x0, y0, x1, y1) in boxes.items():
            if x < x1 + halo_x and x + width > x0 - halo_x and y < y1 + halo_y and y + height > y0 - halo_y:
                intruders.append(f"{name} at {macro}")
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells inside {halo_x} x {halo_y} um halos {' '.join(intruders[:3])}")

    # pins
    wrong = []
    signal_pins = {name: p for name, p in pins.items() if not p[2]}
    ruled = pin_rules(level, signal_pins)
    for name, (_, edge, start, end) in ruled:
        location = signal_pins[name][0]
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        share = (location[0] - die[0]) / (die[2] - die[0])
        if side_of(location, die) != edge or (start is not None and not start <= share <= end):
            wrong.append(f"{name} on {side_of(location, die)} at {share:.2f}")
    unruled = sorted(set(signal_pins) - {name for name, _ in ruled})
    report.check("pin sides", not wrong and not unruled,
                 f"{len(ruled)} pins by rule, {len(wrong)} misplaced {' '.join(wrong[:4])}, {len(unruled)} without a rule {' '.join(unruled[:4])}")
    supply_layers = {layer for p in pins.values() if p[2] for layer in p[1]}
    report.check("supply pins", supply_layers == {SUPPLY_PIN_LAYER}, f"on {' '.join(sorted(supply_layers)) or 'none'}")

    # routing layers
    report.check("routing layers", config.get("MAX_ROUTING_LAYER") == TOP_ROUTING_LAYER,
                 f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, wanted {TOP_ROUTING_LAYER}")
    high = sorted({layer for p in signal_pins.values() for layer in p[1]
                   if int(layer[1:]) > int(TOP_ROUTING_LAYER[1:])})
    report.check("pin layers", not high, f"signal pins above {TOP_ROUTING_LAYER}: {' '.join(high) or 'none'}")

    # scan
    flops = {name for name, c in components.items() if re.match(r"(SDF|DFF)", c[0])}
    plain = sorted(name for name in flops if not components[name][0].startswith("SDFH"))
    chains = trace_chains(components, nets)
    wanted = int(config["SCAN_CHAINS"])
    complete = [c for c in chains if c[2] is not None]
    report.check("scan chains", len(complete) == wanted == len(chains),
                 f"{len(complete)} of {len(chains)} reach a scan output, wanted {wanted}: "
                 + ", ".join(f"{start} {len(order)} flops to {end}" for start, order, end in chains))
    stitched = [name for _, order, _ in chains for name in order]
    report.check("scan coverage", not plain and set(stitched) == flops and len(stitched) == len(flops),
                 f"{len(set(stitched))} of {len(flops)} flops on a chain, {len(plain)} without scan")
    patterns = config.get("SCAN_NOT_LAST", "").split()
    sync_ends = [order[-1] for _, order, _ in chains
                 if order and any(fnmatch.fnmatchcase(order[-1].replace("\\", ""), p) for p in patterns)]
    report.check("scan chain ends", not sync_ends, f"{len(sync_ends)} chains end on a synchronizer's first stage")

    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
