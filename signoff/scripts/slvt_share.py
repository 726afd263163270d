#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist and over the whole hierarchy."""

import argparse
import fnmatch
import re
from collections import Counter

from netlist import read_modules
from result import Result

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="every level's netlist")
    parser.add_argument("--top", default="brc")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_*"])
    parser.add_argument("--cell-pattern", default=r"_ASAP7_75t_(L|R|SL|SRAM)$",
                        help="how a standard cell's name ends, its threshold in the group")
    parser.add_argument("--flavour", default="SL")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = Result("slvt_share", args.out)
    try:
        modules = read_modules(args.netlist)
    except ValueError as error:
        result.fail_to_run(str(error))
    if args.top not in modules:
        result.fail_to_run(f"no module {args.top} in the netlists")
    cell = re.compile(args.cell_pattern)

    # cells by threshold flavour, each module alone and with all below it
    own = {}
    for name, cells in modules.items():
        flavours = Counter()
        for master, count in cells.items():
            found = cell.search(master)
            if found:
                if not master.startswith(PHYSICAL):
                    flavours[found.group(1)] += count
            elif master not in modules and not any(fnmatch.fnmatch(master, p) for p in args.macros):
                result.fail_to_run(f"{name} instantiates {master}, which is no cell, macro or given module")
        own[name] = flavours

    def whole(name, depth=0):
        if depth > 20:
            result.fail_to_run(f"module {name} instantiates itself")
        total = Counter(own[name])
        for master, count in modules[name].items():
            if master in modules:
                for flavour, number in whole(master, depth + 1).items():
                    total[flavour] += number * count
        return total

    failed = []
    used = [name for name in modules if name == args.top or any(name in c for c in modules.values())]
    for name in used + ["all"]:
        counts = whole(args.top) if name == "all" else own[name]
        cells = sum(counts.values())
        if cells == 0:
            result.fail_to_run(f"no standard cells in {name}")
        share = 100.0 * counts[args.flavour] / cells
        label = "all levels" if name == "all" else name
        result.figure(f"slvt_pct_{name}", round(share, 2))
        result.figure(f"cells_{name}", cells)
        result.note(f"{label}: {counts[args.flavour]} of {cells} cells SLVT ({share:.1f}%), "
                    + ", ".join(f"{flavour} {counts[flavour]}" for flavour in sorted(counts)))
        if share > args.max_pct:
            failed.append(f"{label} {share:.1f}%")

    total = whole(args.top)
    share = 100.0 * total[args.flavour] / sum(total.values())
    summary = f"SLVT {share:.1f}% of {sum(total.values())} cells over all levels (limit {args.max_pct:g}%)"
    if failed:
        summary += ", over the limit: " + ", ".join(failed)
    result.finish(not failed, summary)


if __name__ == "__main__":
    main()
