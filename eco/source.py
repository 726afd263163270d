#!/usr/bin/env python3
"""Build a stepping's sources: a copy of the base folders with the ECO's patches applied.

The copy takes the files that git tracks, so nothing built or left over in the checkout gets in. The
design's JSON in the copy names the copied files by their path from the project's root, where sign-off runs.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

PARTS = ["rtl", "tb", "model", "tests", "designs", "design.json"]


def moved(value, prefix):
    if isinstance(value, list):
        return [moved(item, prefix) for item in value]
    if isinstance(value, str) and value.split("/")[0] in PARTS:
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="the project's root")
    parser.add_argument("--out", required=True, help="the copy's folder, from the root")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in this order")
    args = parser.parse_args()
    root = Path(args.root)
    out = root / args.out

    # copy of the tracked base files
    if out.exists():
        shutil.rmtree(out)
    listed = subprocess.run(["git", "ls-files", "-z", "--", *PARTS], cwd=root, check=True, capture_output=True)
    for name in filter(None, listed.stdout.decode().split("\0")):
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, out / name)

    # A reject fails the build: a patch made against older base files must be made again.
    for patch in args.patches:
        print(f"applying {os.path.relpath(Path(patch).resolve(), root.resolve())}")
        applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "--batch", "--quiet",
                                  "--reject-file=-", "-i", str(Path(patch).resolve())], cwd=out)
        if applied.returncode:
            sys.exit(f"{patch} does not apply to the base files")

    # golden cases from the patched model
    subprocess.run(["python3", "make_cases.py"], cwd=out / "model", check=True)

    design = json.loads((out / "design.json").read_text())
    for key in ("files", "inc", "model"):
        design[key] = moved(design[key], args.out)
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"][key], args.out)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
