#!/usr/bin/env python3
"""Scan shift simulation of a netlist: every chain carries a pattern from its scan_in to its scan_out."""

import argparse
import json
import re
import subprocess
from pathlib import Path

from netlist import count_below, ports, read_modules
from result import Result

BENCH = """// Made at run time by scan_shift.py for {top}
`timescale 1ns/1ps

module scan_tb;
{declarations}
  {top} dut (
{connections}
  );

  // Every chain gets its own pseudo-random stream. The shift clocks share edges.
  logic [31:0] state [{chains}];
  initial begin
    for (int chain = 0; chain < {chains}; chain++) state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    scan_en = 1'b1;
    {clock_init}
    for (int cycle = 0; cycle <= {cycles}; cycle++) begin
      #5;
      for (int chain = 0; chain < {chains}; chain++) begin
        state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
        scan_in[chain] = state[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
      #5;
      {clock_rise}
      #5;
      {clock_fall}
    end
    $display("SHIFT done");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True,
                        help="the simulator's command, with @FILES@, @TOP@ and @SEED@ in place of its arguments")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--scan-cells", default=r"^SDF[HL]x\d+_ASAP7_75t_", help="the scan flops' cell names")
    parser.add_argument("--plain-cells", default=r"^DFF\w+_ASAP7_75t_", help="the other flops' cell names")
    parser.add_argument("--base-result",
                        help="this check's result on the base revision, whose chain lengths the others must keep")
    parser.add_argument("--added-chains", type=int, nargs="+", default=[],
                        help="chains that take the scan flops added since the base")
    parser.add_argument("--name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    name = args.name or f"scan_{args.top}"
    result = Result(name, args.out)
    for path in args.netlist + args.models + ([args.base_result] if args.base_result else []):
        if not Path(path).is_file():
            result.fail_to_run(f"missing {path}")
    base_lengths = {}
    if args.base_result:
        base = json.loads(Path(args.base_result).read_text())
        if base.get("verdict") != "PASS":
            result.fail_to_run(f"the base's scan check did not pass ({args.base_result})")
        base_lengths = {chain: base["figures"].get(f"chain_{chain}_flops") for chain in range(args.chains)}
        if None in base_lengths.values() or "scan_flops" not in base["figures"] \
                or "flops_without_scan" not in base["figures"]:
            result.fail_to_run(f"{args.base_result} lacks the flop count or the length of a chain")
    try:
        modules = read_modules(args.netlist)
        declared = ports(args.netlist[0], args.top)
    except ValueError as error:
        result.fail_to_run(str(error))
    if args.top not in modules:
        result.fail_to_run(f"no module {args.top} in {args.netlist[0]}")
    scan_cell = re.compile(args.scan_cells)
    flops = count_below(modules, args.top, lambda cell: bool(scan_cell.search(cell)))
    plain_cell = re.compile(args.plain_cells)
    plain = count_below(modules, args.top, lambda cell: bool(plain_cell.search(cell)))
    widths = {port: width for _, port, width in declared}
    for port, width in (("scan_in", args.chains), ("scan_out", args.chains), ("scan_en", 1)):
        if widths.get(port) != width:
            result.fail_to_run(f"{args.top} has no {port} of {width} bits")
    clocks = [clock for clock in args.clocks if clock in widths]
    if not clocks:
        result.fail_to_run(f"{args.top} has none of the clocks {' '.join(args.clocks)}")

    # Every other input is held at 0. A chain can be no longer than all scan flops together.
    cycles = flops + 200
    declarations = []
    for direction, port, width in declared:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            declarations.append(f"  logic {vector}{port} = '0;")
        else:
            declarations.append(f"  wire {vector}{port};")
    bench = BENCH.format(
        top=args.top, chains=args.chains, cycles=cycles,
        declarations="\n".join(declarations),
        connections=",\n".join(f"    .{port} ({port})" for _, port, _ in declared),
        clock_init=" ".join(f"{clock} = 1'b0;" for clock in clocks),
        clock_rise=" ".join(f"{clock} = 1'b1;" for clock in clocks),
        clock_fall=" ".join(f"{clock} = 1'b0;" for clock in clocks))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench_file = out / f"{name}_tb.sv"
    bench_file.write_text(bench)
    files = out / f"{name}.f"
    files.write_text("\n".join(str(Path(path).resolve()) for path in args.netlist + args.models + [str(bench_file)]) + "\n")
    command = args.simulate.replace("@FILES@", str(files)).replace("@TOP@", "scan_tb").replace("@SEED@", "1")
    log = out / f"{name}.log"
    with open(log, "w") as stream:
        run = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)

    # Lines hold the outputs after each shift and the input for the next, both MSB first.
    outputs, inputs = [], []
    with open(log) as stream:
        for line in stream:
            if line.startswith("SHIFT ") and line.split()[1].isdigit():
                _, cycle, scan_out, scan_in = line.split()
                if int(cycle) != len(outputs):
                    result.fail_to_run(f"cycle {cycle} out of order in {log}")
                outputs.append(scan_out[::-1])
                inputs.append(scan_in[::-1])
    if run.returncode != 0 or len(outputs) != cycles + 1:
        result.fail_to_run(f"the simulation ended with {run.returncode} after {len(outputs)} of {cycles + 1} cycles, see {log}")

    # A chain of L flops shows the first input bit after L shifts, every bit after
    # it in order, and each bit inverted or not according to the stages between.
    lengths, broken = {}, []
    for chain in range(args.chains):
        seen = [line[chain] for line in outputs]
        sent = [line[chain] for line in inputs]
        known = [cycle for cycle, bit in enumerate(seen) if bit in "01"]
        if not known:
            broken.append(f"{chain} (nothing came out)")
            continue
        length = known[0]
        if length == 0:
            broken.append(f"{chain} (scan_out known before any shift, so held or tied)")
            continue
        invert = int(seen[length]) ^ int(sent[0])
        wrong = [cycle for cycle in range(length, len(seen))
                 if seen[cycle] not in "01" or int(seen[cycle]) != int(sent[cycle - length]) ^ invert]
        if wrong or len(seen) - length < 64:
            broken.append(f"{chain} ({len(wrong)} bits wrong after {length} shifts)")
            continue
        lengths[chain] = length
        result.figure(f"chain_{chain}_flops", length)
        result.note(f"chain {chain}: {length} flops, {'inverting' if invert else 'not inverting'}")

    on_chains = sum(lengths.values())
    result.figure("chains_working", len(lengths))
    result.figure("scan_flops", flops)
    result.figure("scan_flops_on_chains", on_chains)
    result.figure("flops_without_scan", plain)
    if plain:
        result.note(f"{plain} flops are no scan flops and stand on no chain")
    summary = f"{len(lengths)} of {args.chains} chains shift, {on_chains} of {flops} scan flops on them"
    if broken:
        summary += "; broken: " + ", ".join(broken)

    # Flops added since the base may lengthen only the chains named for them.
    as_base = True
    if args.base_result:
        added = flops - base["figures"]["scan_flops"]
        grown = sum(lengths.get(chain, base_lengths[chain]) - base_lengths[chain] for chain in args.added_chains)
        changed = [f"{chain} from {base_lengths[chain]} to {lengths[chain]}" for chain in sorted(lengths)
                   if chain not in args.added_chains and lengths[chain] != base_lengths[chain]]
        unchained = plain - base["figures"]["flops_without_scan"]
        named = " and ".join(str(chain) for chain in args.added_chains)
        result.figure("scan_flops_added", added)
        result.figure("added_chains_growth", grown)
        for chain in args.added_chains:
            result.note(f"chain {chain}: {base_lengths[chain]} flops in the base")
        summary += f"; {added} scan flops added since the base, chain {named} longer by {grown}"
        if changed:
            summary += "; other chains changed: " + ", ".join(changed)
        if unchained > 0:
            summary += f"; {unchained} flops added without scan"
        as_base = grown == added and not changed and unchained <= 0
    result.finish(not broken and on_chains == flops and as_base, summary)


if __name__ == "__main__":
    main()
