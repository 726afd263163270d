#!/usr/bin/env python3
"""Prove a netlist of one level equal to the RTL with gatesyn's reference and eqcheck.

eqcheck refuses inputs in its working folder and paths through a symbolic
link, so the folder is resolved and the inputs are copied one folder below
it. With --scan, the scan outputs are taken off both designs and scan_en is
held at 0, so that the functional logic is compared. With --golden-netlist,
the netlist is compared with that netlist instead, register by register
(mode strict), and the RTL serves only for the partitions' boxes.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_free_spares(text):
    """The netlist without the spare cells that drive nothing but scan inputs.

    A free spare flop has its D tied and its QN on a chain, so in functional
    mode, with scan_en held at 0, nothing sees it; but the checker finds no
    partner for it in the RTL and gives no answer. What such a cell drove (a
    scan input, or a buffer of the chain's link) is tied low in the copy.
    """
    instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    outputs = {"Y", "QN", "L", "H"}
    cells, loads, driven_by = {}, {}, {}
    for found in instance.finditer(text):
        master, name, body = found.groups()
        pins = dict(connection.findall(body))
        cells[name] = (master, pins, found.group(0))
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                driven_by.setdefault(name, []).append(net)
            else:
                loads.setdefault(net, []).append((name, pin))

    def only_scan(net, depth=0):
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if pin == "SI":
                continue
            if pin == "A" and master.startswith(("BUF", "HB")) and depth < 8:
                if all(only_scan(out, depth + 1) for out in driven_by.get(name, [])):
                    continue
            if name in free:
                continue
            return False
        return True

    free = set()
    while True:
        grown = False
        for name in cells:
            if name in free or not re.match(r"spare_\d+_[a-z0-9]+_\d+$", name):
                continue
            if all(only_scan(net) for net in driven_by.get(name, [])):
                free.add(name)
                grown = True
        if not grown:
            break
    for name in free:
        text = text.replace(cells[name][2], "\n")
    for name in free:
        for net in driven_by.get(name, []):
            text = re.sub(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)", r".\1(1'b0)", text)
    print(f"equiv: {len(free)} free spare cells taken off the netlist's copy")
    return text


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
    parser.add_argument("--golden-netlist", help="a netlist of the same RTL, the golden in place of the reference")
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
    text = without_free_spares(text)
    open(os.path.join(inputs, "netlist.v"), "w").write(text)

    # A golden netlist keeps its scan outputs as wires, whose drivers then
    # compare with nothing.
    golden = "in/ref.v"
    if args.golden_netlist:
        text = open(args.golden_netlist).read()
        if args.scan:
            text = re.sub(r"\boutput\s+\[(\d+):0\]\s+scan_out\s*;", r"wire [\1:0] scan_out;", text)
            text = re.sub(r",\s*\n?\s*scan_out(?=[\s,)])", "", text, count=1)
        open(os.path.join(inputs, "golden.v"), "w").write(text)
        golden = "in/golden.v"

    job = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: strict" if args.golden_netlist else "mode: replace",
        *(["registers: paired"] if args.golden_netlist else []),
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
