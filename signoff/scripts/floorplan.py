#!/usr/bin/env python3
"""Utilization of a placed partition, and the channels between the partitions at the top, from DEF."""

import argparse
import re
from pathlib import Path

from result import Result


def read_lefs(paths, result):
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            result.fail_to_run(f"missing LEF {path}")
        name = kind = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and kind == "MACRO":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = kind = None
    return masters, sites


def read_def(path, result):
    if not Path(path).is_file():
        result.fail_to_run(f"missing DEF {path}")
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\b", text, re.M):
        result.fail_to_run(f"{path} has no END DESIGN, so it is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        result.fail_to_run(f"no UNITS line in {path}")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / scale, float(y) / scale, int(count_x), int(count_y),
                     float(step_x) / scale, float(step_y) / scale))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        result.fail_to_run(f"no COMPONENTS in {path}")
    components = []
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            result.fail_to_run(f"unreadable component '{record.strip()[:60]}' in {path}")
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        components.append({
            "name": words[1], "master": words[2],
            "at": (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        })
    if len(components) != int(section.group(1)):
        result.fail_to_run(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return rows, components


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def utilization(args, result):
    masters, sites = read_lefs(args.lef, result)
    rows, components = read_def(args.def_file, result)
    if not rows:
        result.fail_to_run(f"no rows in {args.def_file}")

    # The core is the box around the rows, as the placer takes it.
    edges = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            result.fail_to_run(f"row site {site} is in no LEF")
        width, height = sites[site]
        edges.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    core = (min(e[0] for e in edges), min(e[1] for e in edges), max(e[2] for e in edges), max(e[3] for e in edges))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Fill and decap are spacers and stay out; taps and macros count.
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "spacers": 0}
    for component in components:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            result.fail_to_run(f"master {component['master']} of {component['name']} is in no LEF")
        if component["at"] is None:
            result.fail_to_run(f"{component['name']} is not placed")
        kind = master["class"]
        if kind.startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            counts["spacers"] += 1
            continue
        group = "macros" if kind.startswith("BLOCK") else "taps" if kind.startswith("CORE WELLTAP") else "cells"
        width, height = master["size"]
        area[group] += width * height
        counts[group] += 1

    percent = 100.0 * sum(area.values()) / core_area
    result.figure("utilisation_pct", round(percent, 2))
    result.figure("core_area_um2", round(core_area, 2))
    for group in area:
        result.figure(f"{group}_area_um2", round(area[group], 2))
        result.figure(group, counts[group])
    result.note(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, {counts['spacers']} fill and decap cells left out")
    low, high = args.target - args.tolerance, args.target + args.tolerance
    result.finish(low <= percent <= high,
                  f"utilization {percent:.1f}% (target {args.target:g}%, held to {low:g} to {high:g}%)")


def channels(args, result):
    # Each partition's size is its own layout's die, which the top's view of it must match.
    masters = {}
    for entry in args.block_def:
        name, _, path = entry.partition("=")
        if not Path(path).is_file():
            result.fail_to_run(f"missing DEF {path} of {name}")
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", Path(path).read_text(), re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(path).read_text(), re.M)
        if not die or not units:
            result.fail_to_run(f"no die area in {path}")
        x0, y0, x1, y1 = (int(value) / float(units.group(1)) for value in die.groups())
        masters[name] = {"class": "BLOCK", "size": (x1 - x0, y1 - y0)}
        result.note(f"{name} is {x1 - x0:.3f} by {y1 - y0:.3f} um")
    rows, components = read_def(args.def_file, result)
    blocks = {}
    for component in components:
        if component["master"] not in masters:
            continue
        if component["at"] is None:
            result.fail_to_run(f"{component['name']} is not placed")
        blocks[component["name"]] = box(component, masters)
    if len(blocks) != args.blocks:
        result.fail_to_run(f"{len(blocks)} partition instances in {args.def_file}, {args.blocks} expected")

    # The top's own logic fills the rest of one partition's row, up to the
    # core's east edge, so the gaps above and below it are channels too.
    if args.logic_beside:
        if args.logic_beside not in blocks or not rows:
            result.fail_to_run(f"no {args.logic_beside} or no rows in {args.def_file}")
        x0, y0, x1, y1 = blocks[args.logic_beside]
        east = max(x + (count_x - 1) * step_x for _, x, _, count_x, _, step_x, _ in rows)
        if east > x1:
            blocks["top_logic"] = (x1, y0, east, y1)

    # A channel is the gap from a block to its nearest neighbour to the east or north
    # among those that face it over some length.
    gaps = []
    for name, (x0, y0, x1, y1) in blocks.items():
        for other, (u0, v0, u1, v1) in blocks.items():
            if other == name or "top_logic" in (name, other) and args.logic_beside in (name, other):
                continue
            if u0 >= x1 and min(y1, v1) - max(y0, v0) > 0:
                gaps.append((u0 - x1, name, other, "east"))
            if v0 >= y1 and min(x1, u1) - max(x0, u0) > 0:
                gaps.append((v0 - y1, name, other, "north"))
    nearest = {}
    for gap in gaps:
        key = (gap[1], gap[3])
        if key not in nearest or gap[0] < nearest[key][0]:
            nearest[key] = gap
    if not nearest:
        result.fail_to_run("no two partition instances face each other")
    for width, name, other, side in sorted(nearest.values(), key=lambda gap: (gap[1], gap[3])):
        result.note(f"{name} to {other} ({side}): {width:.2f} um")
        result.figure(f"channel_{name}_{other}_um", round(width, 3))
    widest = max(nearest.values())
    narrowest = min(nearest.values())
    result.figure("channel_max_um", round(widest[0], 3))
    result.figure("channel_min_um", round(narrowest[0], 3))
    result.finish(widest[0] <= args.max_um and narrowest[0] >= 0,
                  f"widest channel {widest[0]:.2f} um between {widest[1]} and {widest[2]} "
                  f"(limit {args.max_um:g}), narrowest {narrowest[0]:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["utilization", "channels"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", default=[], help="the cells' and macros' LEF, for utilization")
    parser.add_argument("--block-def", nargs="+", default=[], help="PARTITION=DEF, for channels")
    parser.add_argument("--name", help="name of the result; default: the check and the DEF's design")
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--max-um", type=float, default=12.0)
    parser.add_argument("--blocks", type=int, default=5, help="partition instances expected at the top")
    parser.add_argument("--logic-beside", help="the partition in whose row the top's own logic stands, to its east")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    name = args.name
    if not name:
        design = re.search(r"^DESIGN (\S+) ;", Path(args.def_file).read_text()[:4096], re.M) \
            if Path(args.def_file).is_file() else None
        name = f"{args.what}_{design.group(1) if design else 'unknown'}"
    result = Result(name, args.out)
    (utilization if args.what == "utilization" else channels)(args, result)


if __name__ == "__main__":
    main()
