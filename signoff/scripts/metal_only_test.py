#!/usr/bin/env python3
"""The metal-only comparison on spoiled copies of one layout, each of which it must judge as expected."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).resolve().parent / "metal_only.py"


def move_one_cell(source, target):
    """Shifts the first placed logic cell by one site (0.054 um)."""
    text = Path(source).read_text()
    section = text.index("\nCOMPONENTS ")
    place = re.compile(r"^(\s*- (\S+) (?!FILLER|DECAP|TAPCELL)\S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+)", re.M)
    found = place.search(text, section)
    if not found:
        sys.exit(f"no placed component in {source}")
    moved = f"{found.group(1)}{int(found.group(3)) + 54} {found.group(4)}{found.group(5)}"
    Path(target).write_text(text[:found.start()] + moved + text[found.end():])
    return found.group(2)


def move_one_shape(source, target, layer, datatype):
    """Moves the first box on one layer of the top cell by 0.048 um."""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"no layer {layer}/{datatype} in {source}")
    shapes = top.shapes(index)
    box = next((shape for shape in shapes.each() if shape.is_box()), None)
    if box is None:
        sys.exit(f"no box on {layer}/{datatype} in the top cell of {source}")
    shapes.replace(box, box.box.moved(192, 0))
    layout.update()
    layout.write(str(target))


def add_unnamed_layer(source, target):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    top.shapes(layout.layer(63, 0)).insert(db.Box(0, 0, 400, 400))
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    (out / "inputs").mkdir(parents=True)
    for path in (args.def_path, args.gds):
        if not Path(path).is_file():
            print(f"metal_only_test: missing {path}")
            sys.exit(1)

    # spoiled copies
    inputs = out / "inputs"
    moved = move_one_cell(args.def_path, inputs / "moved_cell.def")
    move_one_shape(args.gds, inputs / "m5_shape.gds", 50, 0)
    move_one_shape(args.gds, inputs / "m3_shape.gds", 30, 0)
    add_unnamed_layer(args.gds, inputs / "unnamed_layer.gds")

    # name, new DEF, new GDS, exit code, figures that the result must hold
    cases = [
        ("same", args.def_path, args.gds, 0, {"instance_differences": 0, "masks_changed": []}),
        ("moved_cell", inputs / "moved_cell.def", args.gds, 1, {"instance_differences": 1, "instances_moved": 1}),
        ("m5_shape", args.def_path, inputs / "m5_shape.gds", 1, {"masks_changed": ["M5"], "masks_outside": ["M5"],
                                                               "mask_M5": {"added": 1, "removed": 1}}),
        ("m3_shape", args.def_path, inputs / "m3_shape.gds", 0, {"masks_changed": ["M3"], "masks_outside": []}),
        ("unnamed_layer", args.def_path, inputs / "unnamed_layer.gds", 1, {}),
        ("missing_gds", args.def_path, inputs / "absent.gds", 1, {}),
    ]
    passed = failed = 0
    for name, new_def, new_gds, code, figures in cases:
        command = [sys.executable, "-B", str(CHECK), "--old-def", args.def_path, "--new-def", str(new_def),
                   "--old-gds", args.gds, "--new-gds", str(new_gds), "--layer-map", args.layer_map,
                   "--technology", args.technology, "--out", str(out / name)]
        run = subprocess.run(command, capture_output=True, text=True)
        (out / f"{name}.log").write_text(run.stdout + run.stderr)
        verdict = next((line for line in run.stdout.splitlines() if line.startswith("metal_only ")), "no verdict")
        problems = []
        if run.returncode != code:
            problems.append(f"exit {run.returncode}, expected {code}")
        record_path = out / name / "metal_only.json"
        record = json.loads(record_path.read_text()) if record_path.is_file() else {}
        if not record:
            problems.append("no result")
        for key, value in figures.items():
            if record.get("figures", {}).get(key) != value:
                problems.append(f"{key} is {record.get('figures', {}).get(key)}, expected {value}")
        if name == "moved_cell" and moved not in run.stdout:
            problems.append(f"the moved cell {moved} is not listed")
        if name == "unnamed_layer" and "no name for layer 63/0" not in verdict:
            problems.append("layer 63/0 is not reported as unnamed")
        if name == "missing_gds" and "could not run" not in verdict:
            problems.append("a missing GDS is not reported as a check that could not run")
        status = "ok" if not problems else "WRONG"
        passed += not problems
        failed += bool(problems)
        print(f"{name:14} {status:5} exit {run.returncode}: {verdict}")
        for problem in problems:
            print(f"{'':14} {problem}")
    print(f"metal_only_test: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
