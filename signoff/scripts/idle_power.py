#!/usr/bin/env python3
"""Standard-cell power with run deasserted against full load, from the workload run on the netlists."""

import argparse
import json
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from result import Result

DUMP = """// Made at run time by idle_power.py: nets of every level, not the cells' insides
module power_dump;
  string path;
  initial begin
    if (!$value$plusargs("activity_vcd=%s", path)) $fatal(1, "no +activity_vcd");
    $dumpfile(path);
{scopes}
  end
endmodule

bind {bench} power_dump u_power_dump ();
"""

WINDOWS = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")


def block_instances(path, top, blocks):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        return None
    found = []
    for block in blocks:
        found += re.findall(rf"(?:^|;)\s*{block}\s+(\\?\S+)\s*\(", body.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True,
                        help="the simulator's command, with @FILES@, @TOP@ and @SEED@ in place of its arguments")
    parser.add_argument("--pnr", required=True, help="the place and route program, which reports power")
    parser.add_argument("--threads", type=int, default=2, help="for each of the two power sessions")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then its blocks'")
    parser.add_argument("--blocks", nargs="+", default=["brc_fe", "brc_slice"])
    parser.add_argument("--top", default="brc")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", nargs="+", required=True, help="the testbench's files")
    parser.add_argument("--bench-top", default="brc_tb")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the corner (SS)")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--spef", action="append", default=[], help="INSTANCE:SPEF, with . as the top")
    parser.add_argument("--no-parasitics", action="store_true", help="without parasitics (placed netlists only)")
    parser.add_argument("--ideal-clocks", action="store_true", help="clocks ideal (netlists without a tree)")
    parser.add_argument("--accept-failing-bench", action="store_true",
                        help="take the activity of a workload run that failed its own checks, and say so")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = Result("idle_power", args.out)
    for path in args.netlist + args.models + args.bench + args.libs + [args.sdc]:
        if not Path(path).is_file():
            result.fail_to_run(f"missing {path}")
    instances = block_instances(args.netlist[0], args.top, args.blocks)
    if not instances:
        result.fail_to_run(f"no block instances in {args.top} of {args.netlist[0]}")
    spefs = [entry.split(":", 1) for entry in args.spef]
    if not args.no_parasitics:
        named = {instance for instance, _ in spefs}
        missing = [instance for instance in instances + ["."] if instance not in named]
        if missing:
            result.fail_to_run(f"no SPEF for {', '.join(missing)}")
        for _, path in spefs:
            if not Path(path).is_file():
                result.fail_to_run(f"missing {path}")

    # workload on the netlists, dumping every level's nets
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    dut = f"{args.bench_top}.dut"
    scopes = "\n".join(f"    $dumpvars(1, {scope});" for scope in [dut] + [f"{dut}.{i}" for i in instances])
    dump = out / "power_dump.sv"
    dump.write_text(DUMP.format(scopes=scopes, bench=args.bench_top))
    files = out / "workload.f"
    files.write_text("\n".join(str(Path(p).resolve()) for p in args.netlist + args.models + args.bench + [str(dump)]) + "\n")
    vcd = out / "workload.vcd"
    vcd.unlink(missing_ok=True)
    command = (args.simulate.replace("@FILES@", str(files)).replace("@TOP@", args.bench_top)
               .replace("@SEED@", args.seed) + f" {args.plusargs} +activity_vcd={vcd}")
    log = out / "workload.log"
    with open(log, "w") as stream:
        run = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    times = {}
    for name in WINDOWS:
        found = re.search(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if not found:
            result.fail_to_run(f"the workload printed no {name} (ended with {run.returncode}), see {log}")
        times[name] = float(found.group(1))
    bench_passed = run.returncode == 0 and re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text
    if not bench_passed:
        if not args.accept_failing_bench:
            result.fail_to_run(f"the workload failed on the netlists (ended with {run.returncode}), see {log}")
        result.note(f"the workload failed its own checks on the netlists (see {log}); its activity was taken all the same")
    if not vcd.is_file():
        result.fail_to_run(f"no activity dump {vcd}")
    with open(vcd) as stream:
        header = stream.read(4096)
    unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not unit:
        result.fail_to_run(f"no timescale in {vcd}")
    step_ns = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]

    # one power session per window, side by side
    windows = {"load": (times["load_start_ns"], times["load_end_ns"]),
               "idle": (times["idle_start_ns"], times["idle_end_ns"])}
    script = Path(__file__).with_name("power.tcl")

    def session(window):
        begin, end = windows[window]
        env = dict(os.environ)
        env.update({
            "POWER_LIBS": " ".join(args.libs),
            "POWER_NETLISTS": " ".join(reversed(args.netlist)),
            "POWER_TOP": args.top,
            "POWER_SDC": args.sdc,
            "POWER_SPEF": "" if args.no_parasitics else " ".join(f"{i}={f}" for i, f in spefs),
            "POWER_PROPAGATED": "0" if args.ideal_clocks else "1",
            "POWER_VCD": str(vcd),
            "POWER_SCOPE": dut.replace(".", "/"),
            "POWER_BEGIN": str(round(begin / step_ns)),
            "POWER_END": str(round(end / step_ns)),
            "POWER_FIGURES": str(out / f"{window}.json"),
        })
        (out / f"{window}.json").unlink(missing_ok=True)
        with open(out / f"{window}.log", "w") as stream:
            return subprocess.run([args.pnr, "-threads", str(args.threads), "-exit", str(script)],
                                  stdout=stream, stderr=subprocess.STDOUT, env=env).returncode

    with ThreadPoolExecutor(max_workers=2) as pool:
        codes = dict(zip(windows, pool.map(session, windows)))

    power = {}
    for window, code in codes.items():
        figures = out / f"{window}.json"
        annotation = Path(f"{figures}.annotation")
        if code != 0 or not figures.is_file() or not annotation.is_file():
            result.fail_to_run(f"the {window} power session ended with {code}, see {out / window}.log")
        groups = json.loads(figures.read_text())
        if not {"Total", "Macro", "Pad"} <= set(groups):
            result.fail_to_run(f"the {window} power report has no Total, Macro or Pad group")
        standard = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        counts = {}
        for line in annotation.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
        if not counts:
            result.fail_to_run(f"no activity annotation in {annotation}")
        annotated = 100.0 * (1 - counts.get("unannotated", 0) / sum(counts.values()))
        if annotated < args.min_annotated_pct:
            result.fail_to_run(f"the {window} window annotates {annotated:.1f}% of the pins")
        power[window] = standard
        result.figure(f"{window}_standard_cell_mw", round(standard * 1e3, 4))
        result.figure(f"{window}_macro_mw", round(groups["Macro"]["total"] * 1e3, 4))
        result.figure(f"{window}_annotated_pct", round(annotated, 2))
        begin, end = windows[window]
        result.note(f"{window}: {begin:.1f} to {end:.1f} ns, standard cells {standard * 1e3:.3f} mW, "
                    f"SRAMs {groups['Macro']['total'] * 1e3:.3f} mW left out, {annotated:.1f}% of pins annotated")
    if power["load"] <= 0:
        result.fail_to_run("no standard-cell power under load")

    ratio = 100.0 * power["idle"] / power["load"]
    result.figure("idle_power_pct", round(ratio, 2))
    summary = (f"idle standard-cell power {ratio:.1f}% of full load (limit {args.max_pct:g}%), "
               f"{power['idle'] * 1e3:.3f} against {power['load'] * 1e3:.3f} mW at the slow corner")
    if args.no_parasitics:
        summary += ", without parasitics"
    if not bench_passed:
        summary += ", from a failing workload"
    result.finish(ratio <= args.max_pct and bench_passed, summary)


if __name__ == "__main__":
    main()
