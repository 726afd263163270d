#!/usr/bin/env python3
"""Coverage of a die's 10 um DRC windows by several sign-off runs of the drc check."""

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
VIA_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75, 85, 95)
DIE_LAYER = (235, 0)
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

# The hold repair's delay cells, which the platform's bar list takes with
# every other xp cell. A window that holds them needs the deck most.
HOLD_BUFFERS = "*HB*x*"

# A window's file holds every shape that touches its grid cell, some 0.5 um
# beyond it, and whole cells past that. The middle 98% of its vias must lie
# within this distance of one grid cell, or the file is not taken as read.
TOLERANCE_UM = 1.5
TRIM = 0.01

# Wires and vias from M3 and V1 up belong to no cell, so each of them touches
# the window's grid cell or its margin. The file must lie on exactly one grid
# cell by them as well, and on the one that its vias give, so that a window
# with few vias of its own (over an SRAM) is not named after a neighbour.
WIRE_LAYERS = (21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70)
WIRE_MARGIN_UM = 1.0


def fail(message):
    sys.exit(f"drc_cover: {message}")


def die_size(run):
    path = run / "layout" / "final.def"
    if not path.is_file():
        fail(f"{run}: no {path.name} in layout/")
    units = area = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                area = [int(value) for value in re.findall(r"-?\d+", line)]
                break
    if units is None or area is None or len(area) != 4:
        fail(f"{path}: no UNITS or DIEAREA")
    return ((area[2] - area[0]) / units, (area[3] - area[1]) / units)


class Grid:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.columns = math.ceil(width / WINDOW_UM)
        self.rows = math.ceil(height / WINDOW_UM)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    def cell(self, column, row):
        return (column * self.pitch_x, row * self.pitch_y,
                (column + 1) * self.pitch_x, (row + 1) * self.pitch_y)

    def all(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


def read_sizes(lefs):
    sizes, classes = {}, {}
    for lef in lefs:
        master = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["CLASS"]:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes, classes


def kind(master, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class in ("CORE SPACER", "CORE WELLTAP"):
        return "fill"
    if fnmatch.fnmatchcase(master, HOLD_BUFFERS):
        return "hold"
    return "logic"


def window_contents(run, grid, lefs):
    """Instances whose boxes overlap each window, by kind, from the run's final DEF."""
    sizes, classes = read_sizes(lefs)
    path = run / "layout" / "final.def"
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    counts = {window: {} for window in grid.all()}
    placed = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", text[start:end], re.M):
        instance, master, rest = match.groups()
        where = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not where:
            fail(f"{path}: {instance} is not placed")
        if master not in sizes or master not in classes:
            fail(f"{path}: {instance} is a {master}, which no LEF given describes")
        width, height = sizes[master]
        if where.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(where.group(1)) / units, int(where.group(2)) / units
        group = kind(master, classes[master])
        placed += 1
        for window in grid.all():
            cell = grid.cell(*window)
            if (min(left + width, cell[2]) - max(left, cell[0]) > 1e-6
                    and min(bottom + height, cell[3]) - max(bottom, cell[1]) > 1e-6):
                counts[window][group] = counts[window].get(group, 0) + 1
    if placed == 0:
        fail(f"{path}: no placed instances")
    return counts


def describe(count):
    if not any(count.get(group) for group in ("hold", "logic", "fill")):
        return "macro only" if count.get("macro") else "empty"
    return (f"{count.get('hold', 0)} hold buffers, {count.get('logic', 0)} other logic cells, "
            f"{count.get('fill', 0)} fill and tap cells, {count.get('macro', 0)} macros")


def name(window):
    return f"x{window[0]}y{window[1]}"


def percentile(values, fraction):
    return values[round(fraction * (len(values) - 1))]


def read_window(path, grid):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path}: {error}")
    top = layout.top_cell()
    dbu = layout.dbu

    die = db.Region(top.begin_shapes_rec(layout.layer(*DIE_LAYER))).bbox().to_dtype(dbu)
    if abs(die.width() - grid.width) > 0.01 or abs(die.height() - grid.height) > 0.01:
        fail(f"{path}: die {die.width():.3f} x {die.height():.3f} um, not the run's")

    reach = None
    for number in WIRE_LAYERS:
        for shape in top.begin_shapes_rec(layout.layer(number, 0)).each():
            edge = shape.shape().bbox().transformed(shape.trans()).to_dtype(dbu)
            edges = (edge.right, edge.left, edge.top, edge.bottom)
            reach = edges if reach is None else (min(reach[0], edges[0]), max(reach[1], edges[1]),
                                                 min(reach[2], edges[2]), max(reach[3], edges[3]))
    if reach is None:
        fail(f"{path}: no wires")
    by_wires = []
    for window in grid.all():
        left, bottom, right, upper = grid.cell(*window)
        if max(left - reach[0], reach[1] - right, bottom - reach[2], reach[3] - upper) <= WIRE_MARGIN_UM:
            by_wires.append(window)
    if len(by_wires) != 1:
        fail(f"{path}: its wires lie on {len(by_wires)} windows ({' '.join(map(name, by_wires))}), not one")

    xs, ys = [], []
    for number in VIA_LAYERS:
        shapes = top.begin_shapes_rec(layout.layer(number, 0))
        while not shapes.at_end():
            centre = shapes.shape().bbox().transformed(shapes.trans()).center()
            xs.append(centre.x * dbu)
            ys.append(centre.y * dbu)
            shapes.next()
    if not xs:
        fail(f"{path}: no vias")
    xs.sort()
    ys.sort()
    box = (percentile(xs, TRIM), percentile(ys, TRIM),
           percentile(xs, 1 - TRIM), percentile(ys, 1 - TRIM))

    column = int((box[0] + box[2]) / 2 // grid.pitch_x)
    row = int((box[1] + box[3]) / 2 // grid.pitch_y)
    cell = grid.cell(column, row)
    if (box[0] < cell[0] - TOLERANCE_UM or box[1] < cell[1] - TOLERANCE_UM
            or box[2] > cell[2] + TOLERANCE_UM or box[3] > cell[3] + TOLERANCE_UM):
        fail(f"{path}: vias from ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) "
             f"um lie on no single window")
    if by_wires[0] != (column, row):
        fail(f"{path}: its vias lie on {name((column, row))}, its wires on {name(by_wires[0])}")
    return (column, row), box


def read_run(run, grid):
    report_path = run / "report.json"
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        drc = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{run}: no drc check in report.json ({error})")

    counts = [NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{run}: report.json does not say how many windows the deck ran on")
    drawn, total = (int(value) for value in counts[0].groups())
    if total != grid.columns * grid.rows:
        fail(f"{run}: the report gives {total} windows, the die {grid.columns} x {grid.rows}")

    paths = {}
    for path in (run / "drc").glob("window*.gds"):
        number = re.fullmatch(r"window(\d+)", path.stem)
        if not number:
            fail(f"{path}: not a window's file")
        paths[int(number.group(1))] = path
    if len(paths) != drawn:
        fail(f"{run}: {len(paths)} window files, the report says {drawn}")

    windows = {}
    for number in sorted(paths):
        window, box = read_window(paths[number], grid)
        if window in windows:
            fail(f"{run}: window{number} and window{windows[window][0]} both lie on {name(window)}")
        windows[window] = (number, box)

    violations = drc.get("figures", {}).get("drc_violations", {}).get("value")
    return {"status": drc.get("status"), "seconds": drc.get("seconds"),
            "violations": violations, "windows": windows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path,
                        help="output folders of signoff run --only drc, in the order to count them")
    parser.add_argument("--lef", nargs="+", type=Path, default=[],
                        help="technology and cell LEFs, to list what lies in each missing window")
    parser.add_argument("-v", "--verbose", action="store_true",
                        help="print each window's file and the extent of its vias")
    args = parser.parse_args()

    width, height = die_size(args.runs[0])
    for run in args.runs[1:]:
        if die_size(run) != (width, height):
            fail(f"{run}: another die than {args.runs[0]}")
    grid = Grid(width, height)
    print(f"die {width:.3f} x {height:.3f} um: {grid.columns} x {grid.rows} windows "
          f"of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

    # runs in order
    first = {}
    failed = []
    for index, run in enumerate(args.runs, 1):
        result = read_run(run, grid)
        added = [window for window in grid.all() if window in result["windows"] and window not in first]
        for window in added:
            first[window] = index
        if result["status"] != "pass":
            failed.append(run.name)
        print(f"{index:2d} {run.name}: drc {result['status']}, {result['violations']} violations, "
              f"{result['seconds']} s, {len(result['windows'])} windows, {len(added)} new, "
              f"{len(first)} of {len(grid.all())} covered")
        if added:
            print("   new: " + " ".join(name(window) for window in added))
        if args.verbose:
            for window, (number, box) in sorted(result["windows"].items(), key=lambda item: item[1][0]):
                print(f"   window{number:<3d} {name(window):6s} vias x {box[0]:7.2f} .. {box[2]:7.2f}"
                      f"  y {box[1]:6.2f} .. {box[3]:6.2f}")

    # map, north row first
    print("first run to cover each window (north at the top, . for none):")
    print("      " + "".join(f"{column:>4d}" for column in range(grid.columns)))
    for row in reversed(range(grid.rows)):
        marks = "".join(f"{first.get((column, row), '.'):>4}" for column in range(grid.columns))
        print(f"   y{row} {marks}")

    missing = [window for window in grid.all() if window not in first]
    if missing:
        print("missing: " + " ".join(name(window) for window in missing))
        if args.lef:
            counts = window_contents(args.runs[0], grid, args.lef)
            for window in missing:
                print(f"   {name(window):6s} {describe(counts[window])}")
    if failed:
        print("drc not passed in: " + " ".join(failed))
    if missing or failed:
        sys.exit(1)
    print(f"every window covered by {len(args.runs)} runs, drc passed in each")


if __name__ == "__main__":
    main()
