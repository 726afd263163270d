#!/usr/bin/env python3
"""Flat setup and hold across the hierarchy, at each mode and corner."""

import argparse
import os
import subprocess
from pathlib import Path

from result import Result, read_table


def pairs(entries, what, result):
    found = {}
    for entry in entries:
        key, sep, value = entry.partition("=")
        if not sep or not key or not value:
            result.fail_to_run(f"{what} '{entry}' is not KEY=VALUE")
        found.setdefault(key, []).append(value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the place and route program, which times")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", default="brc")
    parser.add_argument("--blocks", nargs="+", default=["u_fe", "u_slice0", "u_slice1", "u_slice2", "u_slice3"],
                        help="instances that must be linked to a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="a level's netlist; the top's last")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIBERTY, one a file")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=INSTANCE:SPEF, with . as the top's instance")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without parasitics (placed netlists only)")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="leave clocks ideal (netlists without a tree)")
    parser.add_argument("--max-unannotated", type=int, default=0,
                        help="drivers of loaded nets that may lack parasitics")
    parser.add_argument("--typical-only", nargs="*", default=["fakeregfile_*"])
    parser.add_argument("--clock-corner", default="SS", help="corner whose func session dumps clock arrivals")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = Result("flat_timing", args.out)
    out = Path(args.out)
    (out / "clock_pins.tsv").unlink(missing_ok=True)
    libs = pairs(args.libs, "--libs", result)
    modes = {mode: files[0] for mode, files in pairs(args.sdc, "--sdc", result).items()}
    spefs = pairs(args.spef, "--spef", result)
    if not args.no_parasitics:
        missing = [corner for corner in libs if corner not in spefs]
        if missing:
            result.fail_to_run(f"no parasitics for corner {', '.join(missing)}")
    parasitics = [entry.split(":", 1)[-1] for entries in spefs.values() for entry in entries]
    for path in args.netlist + [f for files in libs.values() for f in files] + list(modes.values()) + parasitics:
        if not Path(path).is_file():
            result.fail_to_run(f"missing input {path}")

    out.mkdir(parents=True, exist_ok=True)
    worst = {}
    unannotated = 0
    for mode, sdc in modes.items():
        for corner, corner_libs in libs.items():
            stem = out / f"{mode}_{corner}"
            env = dict(os.environ)
            env.update({
                "FLAT_LIBS": " ".join(corner_libs),
                "FLAT_NETLISTS": " ".join(args.netlist),
                "FLAT_TOP": args.top,
                "FLAT_BLOCKS": " ".join(args.blocks),
                "FLAT_SDC": sdc,
                "FLAT_SPEF": "" if args.no_parasitics else " ".join(
                    entry.replace(":", "=", 1) for entry in spefs[corner]),
                "FLAT_PROPAGATED": "0" if args.ideal_clocks else "1",
                "FLAT_TYPICAL_ONLY": " ".join(args.typical_only),
                "FLAT_FIGURES": f"{stem}.tsv",
            })
            if mode == "func" and corner == args.clock_corner and not args.ideal_clocks:
                env["FLAT_CLOCK_PINS"] = str(out / "clock_pins.tsv")
            Path(f"{stem}.tsv").unlink(missing_ok=True)
            script = Path(__file__).with_name("flat_timing.tcl")
            with open(f"{stem}.log", "w") as log:
                run = subprocess.run([args.pnr, "-threads", str(args.threads), "-exit", str(script)],
                                     stdout=log, stderr=subprocess.STDOUT, env=env)
            figures = read_table(f"{stem}.tsv")
            if run.returncode != 0 or figures is None:
                result.fail_to_run(f"session {mode}/{corner} ended with {run.returncode}, see {stem}.log")
            for name in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns",
                         "setup_failing_endpoints", "hold_failing_endpoints"):
                if name not in figures:
                    result.fail_to_run(f"session {mode}/{corner} gave no {name}")
                if name.endswith("_ns"):
                    result.figure(f"{name[:-3]}_{mode}_{corner}_ns", float(figures[name]))
                else:
                    result.figure(f"{name}_{mode}_{corner}", int(figures[name]))
            for check in ("setup", "hold"):
                if f"port_{check}_wns_ns" in figures:
                    result.figure(f"port_{check}_{mode}_{corner}_ns", float(figures[f"port_{check}_wns_ns"]))
                slack = float(figures[f"{check}_wns_ns"])
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, mode, corner, float(figures[f"{check}_tns_ns"]))
            result.note(f"{mode}/{corner}: {figures['cells']} cells, {figures['blocks']} blocks, "
                        f"{figures['annotated']} SPEF read, {figures['unannotated_drivers']} drivers without parasitics")
            if not args.no_parasitics:
                unannotated = max(unannotated, int(figures["unannotated_drivers"]))

    setup, hold = worst["setup"], worst["hold"]
    result.figure("setup_wns_ns", setup[0])
    result.figure("hold_wns_ns", hold[0])
    summary = (f"setup WNS {setup[0]:.3f} ns ({setup[1]}/{setup[2]}, TNS {setup[3]:.3f}), "
               f"hold WNS {hold[0]:.3f} ns ({hold[1]}/{hold[2]}, TNS {hold[3]:.3f})")
    ports = {check: min((value for key, value in result.figures.items()
                         if key.startswith(f"port_{check}_")), default=None) for check in ("setup", "hold")}
    if None not in ports.values():
        result.note(f"port paths, judged by the top's own sign-off run: setup {ports['setup']:.3f} ns, "
                    f"hold {ports['hold']:.3f} ns")
    if args.no_parasitics:
        summary += ", without parasitics"
    if args.ideal_clocks:
        summary += ", ideal clocks"
    if unannotated > args.max_unannotated:
        summary += f", {unannotated} drivers without parasitics"
    result.figure("unannotated_drivers", unannotated)
    result.finish(setup[0] >= 0 and hold[0] >= 0 and unannotated <= args.max_unannotated, summary)


if __name__ == "__main__":
    main()
