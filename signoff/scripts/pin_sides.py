#!/usr/bin/env python3
"""Die edge, order and layer of a layout's signal pins against a reference layout's, from DEF."""

import argparse
import difflib
import re
from pathlib import Path

from result import Result

EDGES = ("west", "south", "east", "north")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
SHAPE = re.compile(r"\+ LAYER (\w+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
# a pin shape's offset under the pin's orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path, result):
    if not Path(path).is_file():
        result.fail_to_run(f"missing DEF {path}")
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\b", text, re.M):
        result.fail_to_run(f"{path} has no END DESIGN, so it is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        result.fail_to_run(f"{path} lacks its UNITS, a two-corner DIEAREA or its PINS")
    scale = float(units.group(1))
    die = [int(value) for value in die.groups()]

    records = [record for record in section.group(2).split(";") if record.strip()]
    if len(records) != int(section.group(1)):
        result.fail_to_run(f"{path} declares {section.group(1)} pins and lists {len(records)}")
    pins = {}
    for record in records:
        words = record.split()
        if words[0] != "-" or len(words) < 2:
            result.fail_to_run(f"unreadable pin '{record.strip()[:60]}' in {path}")
        name = words[1]
        if re.search(r"\+ USE (POWER|GROUND)\b", record):
            continue

        # Each PORT has its own placement; a pin without PORT is one.
        boxes, layers = [], set()
        for port in re.split(r"\+ PORT\b", record)[1:] or [record]:
            placement = PLACEMENT.search(port)
            shapes = SHAPE.findall(port)
            if not placement or not shapes:
                result.fail_to_run(f"pin {name} in {path} has no placement or no shape")
            x, y, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            for layer, *corners in shapes:
                corners = [int(value) for value in corners]
                points = [ORIENT[orient](corners[i], corners[j]) for i, j in ((0, 1), (2, 3))]
                boxes.append((x + min(p[0] for p in points), y + min(p[1] for p in points),
                              x + max(p[0] for p in points), y + max(p[1] for p in points)))
                layers.add(layer)
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)

        gaps = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
        nearest = min(gaps.values())
        touching = [edge for edge in EDGES if gaps[edge] == nearest]
        along = (y0 + y1) / 2 if touching[0] in ("west", "east") else (x0 + x1) / 2
        pins[name] = {
            "edge": touching[0] if len(touching) == 1 and nearest <= 0 else None,
            "gap_um": nearest / scale, "corner": len(touching) > 1,
            "along": along / scale, "layers": sorted(layers),
        }
    return pins, [value / scale for value in die]


def edge_order(pins, edge, names):
    """Names on one edge, west to east or south to north; stacked pins by layer, then name."""
    on_edge = [name for name in names if pins[name]["edge"] == edge]
    return sorted(on_edge, key=lambda name: (pins[name]["along"], pins[name]["layers"], name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the layout's DEF")
    parser.add_argument("--reference", required=True, help="the reference layout's DEF")
    parser.add_argument("--name", default="pin_sides")
    parser.add_argument("--show", type=int, default=10, help="differences listed in the notes")
    parser.add_argument("--any-order", nargs="*", default=[], metavar="PATTERN",
                        help="pins (regular expressions on the name) held to their edge and layer, not their order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    result = Result(args.name, args.out)

    pins, die = read_pins(args.def_file, result)
    reference, reference_die = read_pins(args.reference, result)
    if not reference:
        result.fail_to_run(f"no signal pin in the reference {args.reference}")

    # Every pin must sit on exactly one edge in both layouts.
    problems = {"off an edge": [], "missing": [], "extra": [], "on another edge": [], "on another layer": [],
                "out of order": []}
    for layout, table in (("the reference", reference), ("the layout", pins)):
        for name, pin in sorted(table.items()):
            if pin["edge"] is None:
                where = "at a corner" if pin["corner"] else f"{pin['gap_um']:.3f} um inside the die"
                problems["off an edge"].append(f"{name} {where} in {layout}")
    problems["missing"] = sorted(set(reference) - set(pins))
    problems["extra"] = sorted(set(pins) - set(reference))
    common = sorted(set(reference) & set(pins))
    for name in common:
        if None not in (pins[name]["edge"], reference[name]["edge"]) and pins[name]["edge"] != reference[name]["edge"]:
            problems["on another edge"].append(f"{name} on {pins[name]['edge']}, reference {reference[name]['edge']}")
        if pins[name]["layers"] != reference[name]["layers"]:
            problems["on another layer"].append(f"{name} on {'+'.join(pins[name]['layers'])}, "
                                                f"reference {'+'.join(reference[name]['layers'])}")

    # order along each edge, over the pins on it in both layouts
    # Pins that the reference's plan only confines to an edge take the pin
    # placer's order there, so their order is left out.
    free = [name for name in common if any(re.fullmatch(pattern, name) for pattern in args.any_order)]
    counts = {}
    for edge in EDGES:
        shared = [name for name in common if pins[name]["edge"] == reference[name]["edge"] == edge and name not in free]
        expected = edge_order(reference, edge, shared)
        found = edge_order(pins, edge, shared)
        counts[edge] = len(shared)
        matcher = difflib.SequenceMatcher(a=expected, b=found, autojunk=False)
        in_order = {name for block in matcher.get_matching_blocks() for name in found[block.b:block.b + block.size]}
        for index, name in enumerate(found):
            if name not in in_order:
                problems["out of order"].append(f"{name} is pin {index + 1} on {edge}, "
                                                f"reference {expected.index(name) + 1}")

    for kind, items in problems.items():
        result.figure(kind.replace(" ", "_"), len(items))
        for item in items[:args.show]:
            result.note(f"{kind}: {item}")
        if len(items) > args.show:
            result.note(f"{kind}: {len(items) - args.show} more")
    result.figure("pins", len(reference))
    result.figure("order_free", len(free))
    result.figure("per_edge", counts)
    result.figure("die_um", die)
    result.figure("reference_die_um", reference_die)

    size = f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, reference " \
           f"{reference_die[2] - reference_die[0]:.2f} x {reference_die[3] - reference_die[1]:.2f} um"
    failed = sum(len(items) for items in problems.values())
    if failed:
        listed = ", ".join(f"{len(items)} {kind}" for kind, items in problems.items() if items)
        result.finish(False, f"{listed} of {len(reference)} signal pins ({size})")
    edges = ", ".join(f"{edge} {counts[edge]}" for edge in EDGES)
    ordered = f"in its order but {len(free)} whose order is free" if free else "in its order"
    result.finish(True, f"{len(reference)} signal pins on the reference's edges, {ordered} and on its layers "
                        f"({edges}; {size})")


if __name__ == "__main__":
    main()
