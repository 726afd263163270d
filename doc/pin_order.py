#!/usr/bin/env python3
"""Pin order and bump pad sites of the top, from the routed DEF of each revision, as a reStructuredText fragment."""

import argparse
import difflib
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
EDGE_ORDER = ("west", "south", "east", "north")
EDGE_DIRECTION = {
    "west": "south to north",
    "east": "south to north",
    "south": "west to east",
    "north": "west to east",
}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    pins = []
    supplies = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        x, y = (float(v) / units for v in place.groups())
        shapes = re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if "USE POWER" in block or "USE GROUND" in block:
            supplies[name] = [(layer, x + (float(x1) + float(x2)) / 2 / units) for layer, x1, y1, x2, y2 in shapes]
            continue
        pins.append({"name": name, "layer": shapes[0][0], "x": x, "y": y})
    return die, pins, supplies


def edge_of(pin, die):
    distances = {
        "west": pin["x"] - die[0],
        "east": die[2] - pin["x"],
        "south": pin["y"] - die[1],
        "north": die[3] - pin["y"],
    }
    return min(distances, key=distances.get)


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(pins):
    """Consecutive pins of one bus with rising bit numbers join into one run."""
    grouped = []
    for pin in pins:
        base, bit = split_bit(pin["name"])
        last = grouped[-1] if grouped else None
        if last and bit is not None and last["base"] == base and last["last_bit"] == bit - 1:
            last["last_bit"] = bit
            last["pins"].append(pin)
        else:
            grouped.append({"base": base, "first_bit": bit, "last_bit": bit, "pins": [pin]})
    return grouped


def run_label(run):
    if run["first_bit"] is None:
        return f"``{run['base']}``"
    if run["first_bit"] == run["last_bit"]:
        return f"``{run['base']}[{run['first_bit']}]``"
    return f"``{run['base']}[{run['first_bit']}]`` to ``[{run['last_bit']}]``"


def pad_columns(supplies):
    """M9 straps closer than a pad's width belong to one pad column."""
    columns = []
    for net, straps in supplies.items():
        xs = sorted(x for layer, x in straps if layer == "M9")
        group = []
        for x in xs:
            if group and x - group[-1] > BUMP_SIZE:
                columns.append((sum(group) / len(group), net))
                group = []
            group.append(x)
        if group:
            columns.append((sum(group) / len(group), net))
    return sorted(columns)


def pins_by_edge(def_file):
    die, pins, supplies = read_def(def_file)
    by_edge = {edge: [] for edge in EDGE_ORDER}
    for pin in pins:
        by_edge[edge_of(pin, die)].append(pin)
    for edge in EDGE_ORDER:
        vertical = edge in ("west", "east")
        by_edge[edge].sort(key=lambda pin: pin["y"] if vertical else pin["x"])
    return die, by_edge, supplies


def pin_sequence(def_file):
    """Every pin's edge, name and layer in order along the edges, without positions."""
    die, by_edge, supplies = pins_by_edge(def_file)
    return [f"{edge} {pin['name']} {pin['layer']}" for edge in EDGE_ORDER for pin in by_edge[edge]]


def table(def_file):
    die, by_edge, supplies = pins_by_edge(def_file)

    lines = [
        f"The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Positions are the pin centres along",
        "the edge, from the die's south-west corner.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Pins, in order",
        "     - Count",
        "     - Layer",
        "     - From (um)",
        "     - To (um)",
    ]
    for edge in EDGE_ORDER:
        vertical = edge in ("west", "east")
        ordered = by_edge[edge]
        if not ordered:
            continue
        for index, run in enumerate(runs(ordered)):
            positions = [pin["y"] if vertical else pin["x"] for pin in run["pins"]]
            layers = sorted({pin["layer"] for pin in run["pins"]})
            label = f" {edge}, {EDGE_DIRECTION[edge]}" if index == 0 else ""
            lines += [
                f"   * -{label}",
                f"     - {run_label(run)}",
                f"     - {len(run['pins'])}",
                f"     - {', '.join(layers)}",
                f"     - {min(positions):.3f}",
                f"     - {max(positions):.3f}",
            ]

    columns = pad_columns(supplies)
    rows = int((die[3] - die[1] - BUMP_SIZE) // BUMP_PITCH) + 1
    first_row = die[1] + (die[3] - die[1] - (rows - 1) * BUMP_PITCH) / 2
    row_list = ", ".join(f"{first_row + row * BUMP_PITCH:.3f}" for row in range(rows))
    lines += [
        "",
        f"Bump pad centres lie in {len(columns)} columns and {rows} rows (y = {row_list} um).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Net",
        "     - Pad columns (x, um)",
        "     - Pads",
    ]
    for net in sorted(supplies):
        xs = [x for x, column_net in columns if column_net == net]
        lines += [
            f"   * - ``{net}``",
            f"     - {', '.join(f'{x:.3f}' for x in xs)}",
            f"     - {len(xs) * rows}",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_files", nargs="+", metavar="def_file",
                        help="final DEF of each revision; all must give the same table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--order-of", metavar="def_file",
                        help="another design's final DEF whose pins must have the same names, edges, order and layers")
    args = parser.parse_args()

    # A second design on another die keeps the first one's pins, so only the
    # positions along the edges may differ.
    if args.order_of:
        wanted = pin_sequence(args.order_of)
        found = pin_sequence(args.def_files[0])
        if found != wanted:
            diff = difflib.unified_diff(wanted, found, args.order_of, args.def_files[0], lineterm="")
            sys.exit("pin order differs between the designs:\n" + "\n".join(diff))

    # Revisions share one table, so any difference in a pin, its layer or
    # place, or in the pads stops here.
    first = table(args.def_files[0])
    for def_file in args.def_files[1:]:
        other = table(def_file)
        if other != first:
            diff = difflib.unified_diff(first, other, args.def_files[0], def_file, lineterm="")
            sys.exit("pin order differs between the revisions:\n" + "\n".join(diff))

    header = [f".. Generated by doc/pin_order.py from {' and '.join(args.def_files)}; do not edit.", ""]
    Path(args.out).write_text("\n".join(header + first) + "\n")


if __name__ == "__main__":
    main()
