#!/usr/bin/env python3
"""Four-state simulation of the top: no one-bit output unknown after reset, on RTL or netlists."""

import argparse
import re
import subprocess
from pathlib import Path

from netlist import ports
from result import Result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True,
                        help="the simulator's command, with @FILES@, @TOP@ and @SEED@ in place of its arguments")
    parser.add_argument("--sources", nargs="+", required=True, help="design files, netlists or RTL, with models")
    parser.add_argument("--top-file", required=True, help="the file that holds the top module")
    parser.add_argument("--top", default="brc")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--name", default="xcheck")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = Result(args.name, args.out)
    template = Path(__file__).with_name("xcheck_tb.sv")
    for path in args.sources + [args.top_file, str(template)]:
        if not Path(path).is_file():
            result.fail_to_run(f"missing {path}")
    try:
        outputs = sorted(name for direction, name, width in ports(args.top_file, args.top)
                         if direction == "output" and width == 1)
    except ValueError as error:
        result.fail_to_run(str(error))
    if not outputs:
        result.fail_to_run(f"no one-bit outputs of {args.top} found in {args.top_file}")

    # the bench instantiates the given top in place of brc
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text, found = re.subn(r"^(\s*)brc(\s+dut\s*\()", rf"\g<1>{args.top}\g<2>", template.read_text(), flags=re.M)
    if found != 1:
        result.fail_to_run(f"{found} instances of brc named dut in {template}, one expected")
    bench = out / f"{args.name}_tb.sv"
    bench.write_text(text)
    files = out / f"{args.name}.f"
    files.write_text("\n".join(str(Path(path).resolve()) for path in args.sources + [str(bench)]) + "\n")
    command = args.simulate.replace("@FILES@", str(files)).replace("@TOP@", "xcheck_tb").replace("@SEED@", args.seed)
    log = out / f"{args.name}.log"
    with open(log, "w") as stream:
        run = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()

    checked = re.search(r"^XCHECK outputs (.*)$", text, re.M)
    counts = re.search(r"^XCHECK core_checks (\d+) ring_checks (\d+) unknown (\d+)$", text, re.M)
    high = re.search(r"^XCHECK high sample_valid (\d+) ring_out_valid (\d+)$", text, re.M)
    if not checked or not counts or not high:
        result.fail_to_run(f"the simulation ended with {run.returncode} and no summary, see {log}")
    missing = sorted(set(outputs) - set(checked.group(1).split()))
    if missing:
        result.fail_to_run(f"the bench checks no {', '.join(missing)}")
    core_checks, ring_checks, unknown = (int(value) for value in counts.groups())
    if core_checks == 0 or ring_checks == 0:
        result.fail_to_run("no cycle was checked")

    result.figure("unknown_outputs", unknown)
    result.figure("core_cycles_checked", core_checks)
    result.figure("ring_cycles_checked", ring_checks)
    result.figure("sample_valid_high_cycles", int(high.group(1)))
    result.figure("ring_out_valid_high_cycles", int(high.group(2)))
    summary = (f"{unknown} unknown values of {', '.join(outputs)} over {core_checks} core and "
               f"{ring_checks} ring cycles after reset")
    if run.returncode != 0 and unknown == 0:
        summary += f", but the simulator ended with {run.returncode} (see {log})"
    result.finish(run.returncode == 0 and unknown == 0, summary)


if __name__ == "__main__":
    main()
