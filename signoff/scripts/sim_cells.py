#!/usr/bin/env python3
"""Run-time cell models for netlist simulation, from the kit's own Verilog, under every threshold's name."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="the kit's cell model files")
    parser.add_argument("--from-suffix", default="_R")
    parser.add_argument("--suffixes", nargs="+", default=["_R", "_L", "_SL"])
    parser.add_argument("--flop-delay", default="0.01", help="in the models' time unit (ns)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        raise SystemExit(f"sim_cells: no cell models in {' '.join(args.models)}")

    lines = ["// Made at run time by sim_cells.py from the kit's models; not for the repository.",
             "`timescale 1ns/10ps"]
    lines += primitives.values()
    # The kit models one threshold only. Each flop's output is delayed,
    # because behind zero-delay clock buffers a flop on a short branch would
    # otherwise change before one on a long branch has sampled it.
    written = 0
    for name, body in modules.items():
        if not name.endswith(args.from_suffix):
            continue
        if "altos_dff" in body:
            body = re.sub(r"\bbuf\s*\(", f"buf #({args.flop_delay}) (", body)
        stem = name[: -len(args.from_suffix)]
        for suffix in args.suffixes:
            lines.append(re.sub(rf"\b{re.escape(name)}\b", stem + suffix, body, count=1))
            written += 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"sim_cells: {written} cell models in {args.out}")


if __name__ == "__main__":
    main()
