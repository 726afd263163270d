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


def read_instances(path, sizes, classes):
    """Every placed instance of a DEF as (name, master, kind, box in um), with the die's size."""
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if not units or not die or start < 0 or end < 0:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    instances = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", text[start:end], re.M):
        instance, master, rest = match.groups()
        where = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not where:
            fail(f"{path}: {instance} is not placed")
        if master not in sizes or master not in classes:
            fail(f"{path}: {instance} is a {master}, which no LEF given describes")
        width, height = sizes[master]
        orientation = where.group(3)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(where.group(1)) / units, int(where.group(2)) / units
        instances.append((instance, master, kind(master, classes[master]), orientation,
                          (left, bottom, left + width, bottom + height)))
    if not instances:
        fail(f"{path}: no placed instances")
    return (die[2] - die[0], die[3] - die[1]), instances


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def to_block(box, block, orientation):
    """A box of the top in the coordinates of a block placed at block in orientation."""
    left, bottom, right, upper = box
    if orientation in ("N", "FN"):
        bottom, upper = bottom - block[1], upper - block[1]
    else:
        bottom, upper = block[3] - upper, block[3] - bottom
    if orientation in ("N", "FS"):
        left, right = left - block[0], right - block[0]
    else:
        left, right = block[2] - right, block[2] - left
    return (left, bottom, right, upper)


def read_layouts(run, lefs, blocks):
    """The instances of the run's final DEF and of each block's DEF given."""
    sizes, classes = read_sizes(lefs)
    _, instances = read_instances(run / "layout" / "final.def", sizes, classes)
    inner = {}
    for master, path in blocks.items():
        placed = [(name, orientation) for name, found, _, orientation, _ in instances if found == master]
        if not placed:
            fail(f"{path}: no instance of {master} in {run}'s final DEF")
        for name, orientation in placed:
            if orientation not in ("N", "S", "FN", "FS"):
                fail(f"{run}: {name} is placed {orientation}, which the script does not map into {master}")
        die, cells = read_instances(path, sizes, classes)
        if abs(die[0] - sizes[master][0]) > 0.01 or abs(die[1] - sizes[master][1]) > 0.01:
            fail(f"{path}: die {die[0]:.3f} x {die[1]:.3f} um, but {master} is "
                 f"{sizes[master][0]:.3f} x {sizes[master][1]:.3f} um")
        inner[master] = cells
    return instances, inner


def window_contents(grid, instances, inner):
    """Instances that overlap each window, by kind.

    A block with a DEF of its own in inner is looked into: the part of the
    window over it is mapped into the block, and the block's instances there
    are counted by kind, with the share of that part which its macros cover.
    """
    contents = {window: {"top": {}, "blocks": [], "block_area": 0.0} for window in grid.all()}
    for instance, master, group, orientation, box in instances:
        for window in grid.all():
            cell = grid.cell(*window)
            shared = overlap(box, cell)
            if not shared:
                continue
            content = contents[window]
            if master not in inner:
                content["top"][group] = content["top"].get(group, 0) + 1
                continue
            part = to_block((max(box[0], cell[0]), max(box[1], cell[1]),
                             min(box[2], cell[2]), min(box[3], cell[3])), box, orientation)
            counts = {"macro_area": 0.0}
            for _, _, inner_group, _, inner_box in inner[master]:
                inside = overlap(inner_box, part)
                if inside:
                    counts[inner_group] = counts.get(inner_group, 0) + 1
                    if inner_group == "macro":
                        counts["macro_area"] += inside
            counts["macro_share"] = counts.pop("macro_area") / shared
            content["blocks"].append((instance, master, shared / (grid.pitch_x * grid.pitch_y), counts))
            content["block_area"] += shared
    for window, content in contents.items():
        content["block_share"] = content.pop("block_area") / (grid.pitch_x * grid.pitch_y)
    return contents


def category(content):
    """What a window of a top holds, in a few words."""
    top, blocks = content["top"], content["blocks"]
    cells = sum(counts.get(group, 0) for _, _, _, counts in blocks for group in ("hold", "logic", "fill"))
    if top.get("logic") or top.get("hold"):
        return "top logic, partition edge" if blocks else "top logic"
    if content["block_share"] > 0.999:
        return "SRAM only" if not cells else "partition"
    if blocks:
        return "partition edge" if top else "partition, die edge"
    if top.get("macro"):
        return "macro only"
    return "fill only" if top.get("fill") else "empty"


def describe(count):
    if not any(count.get(group) for group in ("hold", "logic", "fill")):
        return "macro only" if count.get("macro") else "empty"
    return (f"{count.get('hold', 0)} hold buffers, {count.get('logic', 0)} other logic cells, "
            f"{count.get('fill', 0)} fill and tap cells, {count.get('macro', 0)} macros")


def describe_window(content):
    words = []
    if content["top"]:
        top = content["top"]
        words.append(f"top {top.get('logic', 0)} logic, {top.get('hold', 0)} hold, {top.get('fill', 0)} fill")
    for instance, master, share, counts in content["blocks"]:
        words.append(f"{instance} {share:.0%} {counts.get('logic', 0)} logic, {counts.get('hold', 0)} hold, "
                     f"{counts.get('fill', 0)} fill, SRAM {counts['macro_share']:.0%}")
    return f"{category(content)}: " + "; ".join(words)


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
    parser.add_argument("--block", nargs="+", default=[], metavar="MASTER=DEF",
                        help="a hardened block's final DEF, to list what lies under the top's windows inside it")
    parser.add_argument("-v", "--verbose", action="store_true",
                        help="print each window's file and the extent of its vias")
    args = parser.parse_args()
    blocks = {}
    for given in args.block:
        master, _, path = given.partition("=")
        if not master or not path:
            fail(f"--block {given}: not MASTER=DEF")
        if not Path(path).is_file():
            fail(f"--block {given}: no such file")
        blocks[master] = Path(path)
    if blocks and not args.lef:
        fail("--block needs --lef")
    layouts = read_layouts(args.runs[0], args.lef, blocks) if args.lef else None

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
    clean = set()
    for index, run in enumerate(args.runs, 1):
        result = read_run(run, grid)
        added = [window for window in grid.all() if window in result["windows"] and window not in first]
        for window in added:
            first[window] = index
        if result["status"] != "pass":
            failed.append(run.name)
        elif result["violations"] == 0:
            clean.update(result["windows"])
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
    contents = window_contents(grid, *layouts) if args.lef and (missing or blocks) else None

    # On a top, the windows by what they hold, and how many of each a run
    # drew and passed without a violation
    if blocks:
        print("windows by kind: total, drawn by a passing run without violations")
        kinds = {}
        for window in grid.all():
            kinds.setdefault(category(contents[window]), []).append(window)
        for kind_name, windows in sorted(kinds.items()):
            print(f"   {kind_name:26s} {len(windows):4d} {sum(window in clean for window in windows):4d}")
        wanted = [window for window in grid.all()
                  if category(contents[window]) in ("top logic", "top logic, partition edge", "partition edge")]
        print(f"top logic or a partition edge: {sum(window in clean for window in wanted)} of {len(wanted)} "
              f"windows drawn without a violation")

    if missing:
        print("missing: " + " ".join(name(window) for window in missing))
        if args.lef:
            for window in missing:
                text = describe_window(contents[window]) if blocks else describe(contents[window]["top"])
                print(f"   {name(window):6s} {text}")
    if failed:
        print("drc not passed in: " + " ".join(failed))
    if missing or failed:
        sys.exit(1)
    print(f"every window covered by {len(args.runs)} runs, drc passed in each")


if __name__ == "__main__":
    main()
