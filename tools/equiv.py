#!/usr/bin/env python3
"""Prove a netlist of one level equal to the RTL with gatesyn's reference and eqcheck.

eqcheck refuses inputs in its working folder and paths through a symbolic
link, so the folder is resolved and the inputs are copied one folder below
it. With --scan, the scan outputs are taken off both designs and scan_en is
held at 0, so that the functional logic is compared.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--stages", help="synthesis stages, for a netlist straight from synthesis")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--boxes", nargs="*", default=[], help="modules compared at their pins (hardened partitions)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="7")
    parser.add_argument("--wall", default="900")
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)

    # reference from the RTL, with the SRAMs and the clock gate cells that the
    # RTL instantiates as boxes by their Liberty, and hardened partitions as
    # boxes by their ports
    reference = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions", "-o", os.path.join(inputs, "ref.v")]
    for lib in args.libs:
        if os.path.basename(lib).startswith(("fakeregfile", "asap7sc7p5t_SEQ")):
            reference += ["--lib", lib]
    for module in args.boxes:
        reference += ["--blackbox", module]
    if args.scan:
        reference += ["--remove-port", "scan_out"]
    subprocess.run(reference + [os.path.realpath(f) for f in args.rtl], check=True)

    # netlist, without taps and, for scan, without the scan outputs
    text = open(args.netlist).read()
    text = re.sub(r"^\s*TAPCELL\S*\s+\S+\s*\(\s*\);\s*$", "", text, flags=re.M)
    if args.scan:
        text = re.sub(r"\boutput\s+\[\d+:0\]\s+scan_out\s*;\s*", "", text)
        text = re.sub(r",\s*\n?\s*scan_out(?=[\s,)])", "", text, count=1)
        text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*$", "", text, flags=re.M)
        text = re.sub(r"\.(\w+)\(scan_out\[\d+\]\)", r".\1()", text)
    open(os.path.join(inputs, "netlist.v"), "w").write(text)

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    # Several clocks leave glitches and crossings unchecked, which the
    # crossing check of sign-off covers.
    if len(args.clocks) > 1:
        job.append("control_rule: off")
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        job.append("hints: ['in/stages']")
    if args.scan:
        job.append("constants: {scan_en: 0}")
    open(os.path.join(out, "job.yaml"), "w").write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
