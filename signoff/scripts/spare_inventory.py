#!/usr/bin/env python3
"""Spare cell inventory of the top: groups, mix, ties, clocks, chains and distance to the loop."""

import argparse
import math
import re
from collections import Counter, defaultdict
from pathlib import Path

from floorplan import read_def, read_lefs
from result import Result

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
# each group's mix: kind -> (count, master)
MIX = {
    "tielo": (1, "TIELOx1_ASAP7_75t_L"), "nand2": (2, "NAND2x1_ASAP7_75t_L"),
    "nor2": (2, "NOR2x1_ASAP7_75t_L"), "inv": (2, "INVx1_ASAP7_75t_L"),
    "aoi21": (1, "AOI21x1_ASAP7_75t_L"), "oai21": (1, "OAI21x1_ASAP7_75t_L"),
    "xor2": (1, "XOR2x1_ASAP7_75t_L"), "ao22": (1, "AO22x1_ASAP7_75t_L"),
    "buf": (2, "BUFx2_ASAP7_75t_L"), "flop": (1, "SDFHx1_ASAP7_75t_L"),
}
TIE_MASTERS = ("TIELO", "TIEHI")
CLOCK_PORTS = ("clk", "ring_clk")


def plain(name):
    return name.replace("\\", "")


def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_nets(path, result):
    text = Path(path).read_text()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        result.fail_to_run(f"no NETS in {path}")
    nets = {}
    for record in re.split(r"\n\s*- ", "\n" + section.group(2)):
        record = record.strip()
        if not record:
            continue
        name = record.split()[0]
        head = record.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[plain(name)] = [(plain(inst), pin) for inst, pin in pins]
    if len(nets) != int(section.group(1)):
        result.fail_to_run(f"{path} declares {section.group(1)} nets and lists {len(nets)}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True, help="number of spare groups")
    parser.add_argument("--clock", action="append", default=[],
                        help="GROUP=SOURCE for a group's flop: clk (ungated core clock), ring_clk, or gated")
    parser.add_argument("--default-clock", default="gated")
    parser.add_argument("--loop-group", type=int, required=True)
    parser.add_argument("--max-loop-um", type=float, default=10.0,
                        help="largest distance from the loop group's centre to the loop's centre")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a metal change connected")
    parser.add_argument("--max-join-um", type=float, default=10.0,
                        help="largest distance from a used spare to the nearest other pin of a net that it joins")
    parser.add_argument("--same-as", help="an earlier layout's DEF, whose spares must have the same masters and places")
    parser.add_argument("--name", default="spare_inventory")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = Result(args.name, args.out)
    masters, _ = read_lefs(args.lef, result)
    directions = read_pin_directions(args.lef)
    _, components = read_def(args.def_file, result)
    nets = read_nets(args.def_file, result)
    cells = {plain(c["name"]): c for c in components}
    for component in components:
        if component["master"] not in masters:
            result.fail_to_run(f"no LEF for {component['master']}")
    placed_fixed = set(re.findall(r"^\s*- (\S+) \S+ \+ FIXED", Path(args.def_file).read_text(), re.M))
    placed_fixed = {plain(name) for name in placed_fixed}

    # nets by pin, drivers and loads
    net_of = {}
    driver_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pin in CLOCK_PORTS or pin.startswith("scan_in") or pin == "scan_en":
                    driver_of[net] = ("PIN", pin)
                continue
            master = cells[inst]["master"] if inst in cells else None
            if master is None:
                result.fail_to_run(f"net {net} names an unknown instance {inst}")
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver_of[net] = (inst, pin)

    def centre(inst):
        x0, y0 = cells[inst]["at"]
        width, height = masters[cells[inst]["master"]]["size"]
        return x0 + width / 2, y0 + height / 2

    def inputs(inst):
        master = cells[inst]["master"]
        return [pin for pin, way in directions[master].items() if way == "INPUT"]

    # the clock source of a pin, back through buffers, inverters and gates
    def clock_source(inst, pin):
        gated = False
        for _ in range(32):
            net = net_of.get((inst, pin))
            if net is None:
                return None, gated
            driver = driver_of.get(net)
            if driver is None:
                return None, gated
            inst, pin = driver
            if inst == "PIN":
                return pin, gated
            master = cells[inst]["master"]
            if master.startswith("ICG"):
                gated = True
                pin = "CLK"
            elif len(inputs(inst)) == 1:
                pin = inputs(inst)[0]
            else:
                return None, gated
        return None, gated

    # chains 10 and 11, from their scan inputs through SI and QN, and through
    # the buffers that repair puts on a link
    def next_stages(net):
        stages = []
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN":
                        continue
                    if pin == "SI":
                        stages.append(inst)
                    elif pin == "A" and cells[inst]["master"].startswith(("BUF", "HB")):
                        following.append(net_of.get((inst, "Y")))
            frontier = [n for n in following if n is not None]
        return stages

    chain_of = {}
    chain_length = {}
    for chain in (10, 11):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None and length < 100000:
            stages = next_stages(net)
            if len(stages) != 1:
                break
            chain_of[stages[0]] = chain
            length += 1
            net = net_of.get((stages[0], "QN"))
        chain_length[chain] = length
        result.figure(f"chain_{chain}_flops", length)

    # loop pins: what running_step and resync_load drive, and the drivers of
    # the wrap select and of lane 7's wrap bit, which are the inputs that the
    # data drivers of the accumulator and of lane 7's phase bits share most
    def shared_input_driver(registers):
        counts = Counter()
        for register in registers:
            driver = driver_of.get(net_of.get((register, "D")))
            if driver and driver[0] != "PIN":
                for pin in inputs(driver[0]):
                    net = net_of.get((driver[0], pin))
                    if net:
                        counts[net] += 1
        if not counts:
            return None
        driver = driver_of.get(counts.most_common(1)[0][0])
        return driver[0] if driver and driver[0] != "PIN" else None

    loop_points = []
    accumulator, lane_7 = [], []
    for inst in cells:
        if inst.startswith(("u_sequencer.running_step", "u_sequencer.resync_load")):
            for load, _ in nets.get(net_of.get((inst, "QN")), []):
                if load != "PIN":
                    loop_points.append(centre(load))
        lane = re.match(r"u_lanes\.lane_addr\[(\d+)\]", inst)
        if lane and 49 <= int(lane.group(1)) <= 54:
            lane_7.append(inst)
        elif inst.startswith("u_sequencer.acc["):
            accumulator.append(inst)
    for registers in (accumulator, lane_7):
        driver = shared_input_driver(registers)
        if driver is None:
            result.fail_to_run("no shared data input of the accumulator or of lane 7's address")
        loop_points.append(centre(driver))
    if not loop_points:
        result.fail_to_run("no pin of the loop found")
    loop_centre = (sum(p[0] for p in loop_points) / len(loop_points),
                   sum(p[1] for p in loop_points) / len(loop_points))

    expected_clock = {}
    for entry in args.clock:
        group, source = entry.split("=")
        expected_clock[int(group)] = source

    # spares by group
    groups = defaultdict(list)
    for inst in cells:
        found = SPARE.match(inst)
        if found:
            groups[int(found.group(1))].append((found.group(2), inst))
    misses = []
    used = set(args.used)
    for name in used:
        if name not in cells:
            misses.append(f"{name}: listed as used, not in the layout")
    if sorted(groups) != list(range(args.groups)):
        misses.append(f"groups {sorted(groups)}, expected 0 to {args.groups - 1}")

    free_total = used_total = 0
    for group in sorted(groups):
        members = groups[group]
        mix = Counter(kind for kind, _ in members)
        wanted = Counter({kind: count for kind, (count, _) in MIX.items()})
        if mix != wanted:
            misses.append(f"group {group}: mix {dict(mix)}")
        tie_nets = set()
        for kind, inst in members:
            master = cells[inst]["master"]
            if kind in MIX and master != MIX[kind][1] and not (kind == "flop" and master == "SDFHx2_ASAP7_75t_L"):
                misses.append(f"{inst}: master {master}, expected {MIX[kind][1]}")
            if inst not in placed_fixed:
                misses.append(f"{inst}: not fixed in place")
            if kind == "tielo":
                tie_nets.add(net_of.get((inst, "L")))
        for kind, inst in members:
            if kind == "tielo":
                continue
            if inst in used:
                used_total += 1
                continue
            free_total += 1
            master = cells[inst]["master"]
            for pin in inputs(inst):
                if kind == "flop" and pin in ("CLK", "SE", "SI"):
                    continue
                net = net_of.get((inst, pin))
                driver = driver_of.get(net)
                if driver is None or driver[0] == "PIN" or not cells[driver[0]]["master"].startswith(TIE_MASTERS):
                    misses.append(f"{inst}/{pin}: not tied ({net})")
            for pin, way in directions[master].items():
                if way != "OUTPUT" or kind == "flop":
                    continue
                net = net_of.get((inst, pin))
                if net is not None and len(nets[net]) > 1:
                    misses.append(f"{inst}/{pin}: drives {len(nets[net]) - 1} pins")
            if kind == "flop":
                source, gated = clock_source(inst, "CLK")
                clock = "gated" if gated and source == "clk" else source
                want = expected_clock.get(group, args.default_clock)
                if clock != want:
                    misses.append(f"{inst}: clocked by {clock}, expected {want}")
                chain = chain_of.get(inst)
                want_chain = 11 if source == "ring_clk" else 10
                if chain != want_chain:
                    misses.append(f"{inst}: on chain {chain}, expected {want_chain}")
                if net_of.get((inst, "SE")) is None:
                    misses.append(f"{inst}: SE open")
                result.note(f"group {group} flop {inst}: clock {clock}, chain {chain}")

        points = [centre(inst) for _, inst in members]
        group_centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        distance = math.dist(group_centre, loop_centre)
        nearest = min(math.dist(group_centre, point) for point in loop_points)
        spread = max(math.dist(group_centre, point) for point in points)
        result.figure(f"group_{group}", {"centre_um": [round(v, 2) for v in group_centre],
                                         "cells": len(members), "spread_um": round(spread, 2),
                                         "loop_centre_um": round(distance, 2), "nearest_loop_pin_um": round(nearest, 2)})
        if group == args.loop_group and distance > args.max_loop_um:
            misses.append(f"loop group {group}: {distance:.1f} um from the loop's centre")

    # each used spare against the nearest other pin of every net that it joins
    for name in sorted(used & set(cells)):
        for (inst, pin), net in net_of.items():
            if inst != name or pin in ("CLK", "SE", "SI") or net.endswith("_tie_lo"):
                continue
            others = [centre(other) for other, _ in nets[net] if other not in ("PIN", name)]
            if not others:
                misses.append(f"{name}/{pin}: alone on {net}")
                continue
            gap = min(math.dist(centre(name), point) for point in others)
            result.figure(f"join_{name}_{pin}_um", round(gap, 2))
            if gap > args.max_join_um:
                misses.append(f"{name}/{pin}: {gap:.1f} um from the nearest pin of {net}")

    # every spare as in the earlier layout
    if args.same_as:
        _, earlier = read_def(args.same_as, result)
        earlier = {plain(c["name"]): c for c in earlier if SPARE.match(plain(c["name"]))}
        now = {name: cells[name] for name in cells if SPARE.match(name)}
        if set(earlier) != set(now):
            misses.append(f"spares differ from {args.same_as}: {sorted(set(earlier) ^ set(now))[:5]}")
        for name in sorted(set(earlier) & set(now)):
            before, after = earlier[name], now[name]
            if (before["master"], before["at"], before["orient"]) != (after["master"], after["at"], after["orient"]):
                misses.append(f"{name}: {before['master']} {before['at']} {before['orient']} became "
                              f"{after['master']} {after['at']} {after['orient']}")
        result.note(f"spares compared with {args.same_as}")

    result.figure("groups", len(groups))
    result.figure("spares", sum(len(members) for members in groups.values()))
    result.figure("free", free_total)
    result.figure("used", used_total)
    result.figure("loop_centre_um", [round(v, 2) for v in loop_centre])
    for miss in misses[:20]:
        result.note(miss)
    summary = (f"{len(groups)} groups, {sum(len(m) for m in groups.values())} spare cells, "
               f"{free_total} free, {used_total} used; loop group "
               f"{result.figures.get(f'group_{args.loop_group}', {}).get('loop_centre_um')} um from the loop's centre")
    if misses:
        summary += f"; {len(misses)} misses, first: {misses[0]}"
    result.finish(not misses, summary)


if __name__ == "__main__":
    main()
