#!/usr/bin/env python3
"""Clock insertion and skew over the registers and SRAMs of every level, from the flat session."""

import argparse
import csv
import fnmatch
from pathlib import Path

from result import Result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="clock_pins.tsv of the flat timing session")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-insertion-ns", type=float, required=True)
    parser.add_argument("--max-skew-ns", type=float, required=True)
    parser.add_argument("--levels", nargs="+", default=["u_fe", "u_slice0", "u_slice1", "u_slice2", "u_slice3"],
                        help="block instances, each of which must have sinks on the clock")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_*"], help="the SRAMs' cell names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = Result("clock_tree", args.out)
    path = Path(args.pins)
    if not path.is_file():
        result.fail_to_run(f"no clock arrivals in {path} (the flat session must run with propagated clocks)")

    # Latency is taken midway between early and late arrival, which takes the
    # symmetric OCV derate back out, as the port budgets do.
    sinks = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["clock"] != args.clock:
                continue
            early, late = float(row["early_ns"]), float(row["late_ns"])
            sinks[row["pin"]] = ((early + late) / 2, late, row["cell"])
    if not sinks:
        result.fail_to_run(f"no sinks of {args.clock} in {path}")

    per_level = {level: [] for level in args.levels + ["top"]}
    for pin, value in sinks.items():
        head = pin.split("/")[0]
        per_level[head if head in per_level else "top"].append(value[0])
    empty = [level for level, latencies in per_level.items() if not latencies]
    if empty:
        result.fail_to_run(f"no {args.clock} sinks in {', '.join(empty)}")

    latest = max(sinks, key=lambda pin: sinks[pin][0])
    earliest = min(sinks, key=lambda pin: sinks[pin][0])
    insertion = sinks[latest][0]
    skew = insertion - sinks[earliest][0]
    sram = [value[0] for value in sinks.values() if any(fnmatch.fnmatch(value[2], p) for p in args.macros)]

    result.figure("clock_latency_ns", round(insertion, 4))
    result.figure("clock_skew_ns", round(skew, 4))
    result.figure("clock_latency_late_ns", round(max(value[1] for value in sinks.values()), 4))
    result.figure("sinks", len(sinks))
    for level, latencies in per_level.items():
        result.figure(f"sinks_{level}", len(latencies))
        result.note(f"{level}: {len(latencies)} sinks, {min(latencies) * 1000:.0f} to {max(latencies) * 1000:.0f} ps")
    if sram:
        result.figure("sram_latency_min_ns", round(min(sram), 4))
        result.figure("sram_latency_max_ns", round(max(sram), 4))
    result.note(f"latest {latest}, earliest {earliest}")

    passed = insertion <= args.max_insertion_ns and skew <= args.max_skew_ns
    result.finish(passed, f"{args.clock} insertion {insertion * 1000:.0f} ps (limit {args.max_insertion_ns * 1000:.0f}), "
                          f"skew {skew * 1000:.0f} ps (limit {args.max_skew_ns * 1000:.0f}) over {len(sinks)} sinks")


if __name__ == "__main__":
    main()
