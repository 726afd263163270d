#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

The stamp file holds a hash of the inputs' content and of the settings. A
stage whose stamp matches and whose outputs all exist is skipped, so that
touching a file or rebuilding an identical database redoes nothing.
"""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, settings):
    total = hashlib.sha256()
    total.update(settings.encode())
    for name in inputs:
        total.update(b"\0" + name.encode() + b"\0")
        with open(name, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("command", help="shell command of the stage")
    args = parser.parse_args()

    missing = [name for name in args.inputs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"{args.stamp}: missing inputs: {' '.join(missing)}")

    wanted = digest(args.inputs, args.settings)
    try:
        with open(args.stamp) as stream:
            held = stream.read().strip()
    except FileNotFoundError:
        held = ""
    if held == wanted and all(os.path.exists(name) for name in args.outputs):
        print(f"{os.path.basename(args.stamp)}: inputs unchanged, skipped")
        return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(args.command, shell=True)
    if result.returncode:
        sys.exit(result.returncode)
    with open(args.stamp, "w") as stream:
        stream.write(wanted + "\n")


if __name__ == "__main__":
    main()
