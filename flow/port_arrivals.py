#!/usr/bin/env python3
"""Arrivals at the partitions' input pins in the top's layout, against the references of their port budgets."""

import argparse
import csv
import fnmatch
import math
import os
import statistics
import subprocess
import sys
from pathlib import Path

VIEW_CORNERS = {"FF": "fast", "SS": "slow", "TT": "typ"}

# Port groups of the front end and of the slice as their constraints set
# their budgets, with the clock that each counts from. Clock pins are in no
# group. The levels' names come from the command line.
GROUPS = {
    "front_end": [
        ("band", "clk", ["band_a_*", "band_b_*"]),
        ("control", "clk", ["rst_n", "accept", "cfg_*"]),
        ("scan_in", "clk", ["scan_in*"]),
        ("scan_en", "clk", ["scan_en"]),
    ],
    "slice": [
        ("windows", "clk", ["win_*"]),
        ("lane_addr", "clk", ["lane_addr*"]),
        ("rst_n", "clk", ["rst_n"]),
        ("scan_in", "clk", ["scan_in*"]),
        ("coef", "ring_clk", ["coef_*"]),
        ("scan_en", "clk", ["scan_en"]),
    ],
}
CLOCK_PINS = {"front_end": ["clk"], "slice": ["clk", "ring_clk"]}

# Groups whose budget is proposed in each mode. In shift the registers
# launch every other group exactly as in the functional mode.
PROPOSED = {"func": None, "shift": {"scan_en", "scan_in"}}
# The front end's band inputs come straight from the top's band pins, so
# they also get a maximum.
WITH_MAXIMUM = {("front_end", "band")}


def fail(message):
    sys.exit(f"port_arrivals: {message}")


def pairs(entries, what):
    found = {}
    for entry in entries:
        key, sep, value = entry.partition("=")
        if not sep or not key or not value:
            fail(f"{what} '{entry}' is not KEY=VALUE")
        found.setdefault(key, []).append(value)
    return found


def group_of(args, level, port):
    for name, clock, patterns in GROUPS[args.roles[level]]:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, clock
    if any(fnmatch.fnmatchcase(port, clock) for clock in CLOCK_PINS[args.roles[level]]):
        return None, None
    fail(f"{level} input {port} is in no port group")


def percentile(values, share):
    ordered = sorted(values)
    position = share / 100 * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


class Sessions:
    def __init__(self, args):
        self.args = args
        self.folder = Path(args.out) / "sessions"
        self.folder.mkdir(parents=True, exist_ok=True)
        self.script = Path(__file__).with_name("port_arrivals.tcl")

    def run(self, stem, libs, netlists, top, spef, sdc, from_tree, probes=(), blocks=(), ports=False):
        table = self.folder / f"{stem}.tsv"
        log = self.folder / f"{stem}.log"
        table.unlink(missing_ok=True)
        env = dict(os.environ)
        env.update({
            "ARRIVALS_LIBS": " ".join(libs),
            "ARRIVALS_NETLISTS": " ".join(netlists),
            "ARRIVALS_TOP": top,
            "ARRIVALS_SPEF": " ".join(f"{instance}={path}" for instance, path in spef),
            "ARRIVALS_SDC": str(sdc),
            "ARRIVALS_FROM_TREE": "1" if from_tree else "0",
            "ARRIVALS_TYPICAL_ONLY": " ".join(self.args.typical_only),
            "ARRIVALS_PROBES": " ".join(probes),
            "ARRIVALS_BLOCKS": " ".join(blocks),
            "ARRIVALS_PORTS": "1" if ports else "0",
            "ARRIVALS_OUT": str(table),
        })
        with open(log, "w") as stream:
            run = subprocess.run([self.args.pnr, "-threads", str(self.args.threads), "-exit", str(self.script)],
                                 stdout=stream, stderr=subprocess.STDOUT, env=env)
        if run.returncode != 0 or not table.is_file():
            fail(f"session {stem} ended with {run.returncode}, see {log}")
        with open(table, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))


def rows_of(rows, kind):
    found = {}
    for row in rows:
        if row["kind"] == kind and row["clock"] != "-":
            found[(row["pin"], row["clock"])] = row
    return found


def references_of(rows, stem):
    found = {row["clock"]: row for row in rows if row["kind"] == "reference"}
    if not found:
        fail(f"session {stem} found no reference pin in its constraints")
    return found


def times(row):
    return float(row["early_ps"]), float(row["late_ps"])


def measure(args, sessions, mode, corner):
    """Per pin of every block: the arrival against its reference, from the flat design and from the top with views."""
    libs = args.libs[corner]
    constraints = Path(args.constraints)
    levels = sorted(set(args.blocks.values()))

    # each partition alone, for the register its constraints count from
    alone = {}
    for level in levels:
        stem = f"{level}_{mode}_{corner}"
        rows = sessions.run(stem, libs, [args.netlists[level]], level, [(".", args.spef_of(level, corner))],
                            constraints / f"{level}_{mode}.sdc", True, probes=CLOCK_PINS[args.roles[level]],
                            ports=True)
        alone[level] = {"references": references_of(rows, stem), "probes": rows_of(rows, "probe"),
                        "ports": rows_of(rows, "port")}

    # the top with the partitions' views, as its own sign-off sees it
    views = [str(Path(args.views) / f"{level}_{VIEW_CORNERS[corner]}.lib") for level in levels]
    clock_pins = [f"{block}/{pin}" for block, level in args.blocks.items() for pin in CLOCK_PINS[args.roles[level]]]
    stem = f"{args.top}_views_{mode}_{corner}"
    rows = sessions.run(stem, libs + views, [args.netlists[args.top]], args.top,
                        [(".", args.spef_of(args.top, corner))], constraints / f"{args.top}_{mode}.sdc", True,
                        probes=clock_pins, blocks=args.blocks)
    top = {"references": references_of(rows, stem), "probes": rows_of(rows, "probe"), "pins": rows_of(rows, "pin")}

    # the flat design
    picks = [f"{block}/{alone[level]['references'][clock]['pin']}"
             for block, level in args.blocks.items() for clock in alone[level]["references"]]
    top_picks = [row["pin"] for row in top["references"].values()]
    spef = [(".", args.spef_of(args.top, corner))] + \
        [(block, args.spef_of(level, corner)) for block, level in args.blocks.items()]
    stem = f"flat_{mode}_{corner}"
    rows = sessions.run(stem, libs, [args.netlists[level] for level in levels] + [args.netlists[args.top]],
                        args.top, spef, constraints / f"{args.top}_{mode}.sdc", False,
                        probes=clock_pins + picks + top_picks, blocks=args.blocks)
    flat = {"probes": rows_of(rows, "probe"), "pins": rows_of(rows, "pin")}
    unlaunched = {row["pin"] for row in rows if row["kind"] == "pin" and row["clock"] == "-"}

    def probe(session, pin, clock):
        key = (pin, clock)
        if key not in session["probes"]:
            fail(f"no {clock} arrival at {pin} in the {mode} {corner} sessions")
        return times(session["probes"][key])

    # A minimum counts from the late arrival at the partition's clock pin plus
    # the early insertion inside it to the reference register, which is how
    # the partition's own sign-off sees that register against a late capture
    # clock. A maximum takes it the other way round. No reconvergence credit
    # is taken.
    def reference(clock_pin, pick, port):
        (pin_early, pin_late), (pick_early, pick_late), (port_early, port_late) = clock_pin, pick, port
        return pin_late + pick_early - port_early, pin_early + pick_late - port_late

    # The arrival at a partition pin is taken at the first cell inputs behind
    # it, less the wire from the port to them in the partition alone, so that
    # it holds the top's wire up to the pin. Where either is missing, the
    # arrival at the net's driver stands in.
    def at_pin(row, port_row):
        driver = times(row)
        if port_row is None or "-" in (row["load_early_ps"], row["load_late_ps"],
                                       port_row["load_early_ps"], port_row["load_late_ps"]):
            return driver, False
        port_early, port_late = times(port_row)
        wire_early = float(port_row["load_early_ps"]) - port_early
        wire_late = float(port_row["load_late_ps"]) - port_late
        return (float(row["load_early_ps"]) - wire_early, float(row["load_late_ps"]) - wire_late), True

    measured = []
    for block, level in args.blocks.items():
        pins = sorted({pin for pin, _ in flat["pins"] if pin.startswith(f"{block}/")} |
                      {pin for pin in unlaunched if pin.startswith(f"{block}/")})
        for pin in pins:
            port = pin[len(block) + 1:]
            group, clock = group_of(args, level, port)
            if group is None:
                continue
            if (pin, clock) not in flat["pins"]:
                continue
            row = flat["pins"][(pin, clock)]
            if row["start"] == "port+register":
                fail(f"{pin} is reached both from input ports and from registers ({mode} {corner})")
            driver_low, driver_high = times(row)
            (low, high), at_loads = at_pin(row, alone[level]["ports"].get((port, clock)))
            if row["start"] == "port":
                top_pick = top["references"][clock]["pin"]
                top_early, top_late = probe(flat, top_pick, clock)
                low, high = low + top_early, high + top_late
                driver_low, driver_high = driver_low + top_early, driver_high + top_late
            pick = alone[level]["references"][clock]["pin"]
            flat_pin = probe(flat, f"{block}/{clock}", clock)
            flat_pick = probe(flat, f"{block}/{pick}", clock)
            min_reference, max_reference = reference(flat_pin, flat_pick, flat_pin)

            view_row = top["pins"].get((pin, clock))
            view_low = view_high = view_min_reference = view_max_reference = None
            if view_row is not None:
                view_low, view_high = times(view_row)
                view_min_reference, view_max_reference = reference(
                    probe(top, f"{block}/{clock}", clock),
                    times(alone[level]["references"][clock]),
                    probe(alone[level], clock, clock))

            measured.append({
                "mode": mode, "corner": corner, "instance": block, "level": level, "group": group,
                "pin": port, "clock": clock, "start": row["start"],
                "min_ps": low - min_reference, "max_ps": high - max_reference,
                "view_min_ps": None if view_row is None else view_low - view_min_reference,
                "view_max_ps": None if view_row is None else view_high - view_max_reference,
                "arrival_min_ps": low, "arrival_max_ps": high,
                "driver_min_ps": driver_low, "driver_max_ps": driver_high, "at_loads": "yes" if at_loads else "no",
                "reference_min_ps": min_reference, "reference_max_ps": max_reference,
                "view_arrival_min_ps": view_low, "view_arrival_max_ps": view_high,
                "view_reference_min_ps": view_min_reference, "view_reference_max_ps": view_max_reference,
                "reference_pin": pick, "hold_buffers": row["hold_buffers"],
                "inside_hold_buffers": row["inside_hold_buffers"],
            })
    references = {level: {clock: row["pin"] for clock, row in alone[level]["references"].items()} for level in levels}
    references[args.top] = {clock: row["pin"] for clock, row in top["references"].items()}
    return measured, references


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def summarize(measured, corners, modes, blocks, roles):
    """Statistics per mode, corner, level, group and instance, with the slices also taken together."""
    keys = {}
    for entry in measured:
        base = (entry["mode"], entry["corner"], entry["level"], entry["group"])
        keys.setdefault(base + (entry["instance"],), []).append(entry)
        if sum(1 for level in blocks.values() if level == entry["level"]) > 1:
            keys.setdefault(base + ("all",), []).append(entry)
    order = {name: index for index, name in enumerate(corners + modes)}
    group_order = {(level, name): index for level, role in roles.items()
                   for index, (name, _, _) in enumerate(GROUPS[role])}
    instance_order = {name: index for index, name in enumerate(list(blocks) + ["all"])}
    summary = []
    for key in sorted(keys, key=lambda k: (order[k[0]], k[2], group_order[(k[2], k[3])], instance_order[k[4]], order[k[1]])):
        entries = keys[key]
        lows = [entry["min_ps"] for entry in entries]
        highs = [entry["max_ps"] for entry in entries]
        gaps = [entry["view_min_ps"] - entry["min_ps"] for entry in entries if entry["view_min_ps"] is not None]
        inside = {(entry["instance"], name) for entry in entries
                  for name in entry["inside_hold_buffers"].split(",") if name != "-"}
        earliest = min(entries, key=lambda entry: entry["min_ps"])
        summary.append({
            "mode": key[0], "corner": key[1], "level": key[2], "group": key[3], "instance": key[4],
            "pins": len(entries),
            "min_ps": min(lows), "p1_ps": percentile(lows, 1), "median_ps": statistics.median(lows),
            "max_ps": max(highs), "p99_ps": percentile(highs, 99), "max_median_ps": statistics.median(highs),
            "earliest_pin": f"{earliest['instance']}/{earliest['pin']}",
            "view_gap_low_ps": min(gaps) if gaps else None, "view_gap_high_ps": max(gaps) if gaps else None,
            "inside_hold_buffers": len(inside),
            "starts": ",".join(sorted({entry["start"] for entry in entries})),
        })
    return summary


def propose(measured, guard, blocks, roles):
    """A minimum per group from the earliest arrival over every corner and instance, less the guard, and a maximum for the band inputs."""
    proposals = []
    for mode, groups in PROPOSED.items():
        for level, role in roles.items():
            if level not in blocks.values():
                continue
            for group, _, _ in GROUPS[role]:
                if groups is not None and group not in groups:
                    continue
                chosen = [entry for entry in measured
                          if entry["mode"] == mode and entry["level"] == level and entry["group"] == group]
                if not chosen:
                    continue
                earliest = min(chosen, key=lambda entry: entry["min_ps"])
                proposal = {
                    "mode": mode, "level": level, "group": group,
                    "earliest_ps": earliest["min_ps"], "earliest_at": f"{earliest['corner']} {earliest['instance']}/{earliest['pin']}",
                    "min_budget_ps": math.floor(earliest["min_ps"] - guard),
                    "latest_ps": None, "latest_at": "-", "max_budget_ps": None,
                }
                if (role, group) in WITH_MAXIMUM:
                    latest = max(chosen, key=lambda entry: entry["max_ps"])
                    proposal.update({
                        "latest_ps": latest["max_ps"], "latest_at": f"{latest['corner']} {latest['instance']}/{latest['pin']}",
                        "max_budget_ps": math.ceil(latest["max_ps"] + guard),
                    })
                proposals.append(proposal)
    return proposals


def write_table(path, rows, columns):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([number(row[column], 2) if isinstance(row[column], float) or row[column] is None
                             else row[column] for column in columns])


def report(path, summary, proposals, references, measured, guard):
    lines = []
    lines.append("Arrivals at the partitions' input pins against the references of their port budgets (ps)")
    lines.append("min, p1, median: earliest arrival at each pin; max, p99: latest; view gap: the earliest arrival")
    lines.append("from the top with the partitions' views, less the flat one; holds: the partition's hold buffers behind the pins")
    lines.append("")
    lines.append("references (register or SRAM clock pin that each level's constraints count from)")
    for (mode, corner), levels in sorted(references.items()):
        for level, clocks in sorted(levels.items()):
            for clock, pin in sorted(clocks.items()):
                lines.append(f"  {mode:5} {corner:2} {level:9} {clock:8} {pin}")
    lines.append("")
    header = f"  {'mode':5} {'corner':6} {'level':9} {'group':9} {'instance':8} {'pins':>4} {'min':>7} {'p1':>7} " \
             f"{'median':>7} {'max':>7} {'p99':>7} {'view gap':>12} {'holds':>5}  {'start':13} earliest pin"
    lines.append(header)
    for row in summary:
        gap = f"{number(row['view_gap_low_ps'])}..{number(row['view_gap_high_ps'])}"
        lines.append(f"  {row['mode']:5} {row['corner']:6} {row['level']:9} {row['group']:9} {row['instance']:8} "
                     f"{row['pins']:>4} {number(row['min_ps']):>7} {number(row['p1_ps']):>7} {number(row['median_ps']):>7} "
                     f"{number(row['max_ps']):>7} {number(row['p99_ps']):>7} {gap:>12} {row['inside_hold_buffers']:>5}  "
                     f"{row['starts']:13} {row['earliest_pin']}")
    lines.append("")
    lines.append(f"proposed budgets, guard {guard:g} ps: minimum floor(earliest - guard), maximum ceil(latest + guard)")
    for row in proposals:
        maximum = "" if row["max_budget_ps"] is None else \
            f"   latest {number(row['latest_ps'])} ({row['latest_at']}) -> max {row['max_budget_ps']}"
        lines.append(f"  {row['mode']:5} {row['level']:9} {row['group']:9} earliest {number(row['earliest_ps']):>6} "
                     f"({row['earliest_at']}) -> min {row['min_budget_ps']}{maximum}")
    lines.append("")
    fallback = sorted({f"{entry['instance']}/{entry['pin']}" for entry in measured if entry["at_loads"] == "no"})
    lines.append(f"pins timed at their net's driver, for want of a cell input behind them: {len(fallback)}")
    lines.extend(f"  {pin}" for pin in fallback)
    lines.append("")
    held = sorted({(entry["instance"], entry["pin"], entry["hold_buffers"]) for entry in measured
                   if entry["hold_buffers"] != "-"})
    lines.append(f"partition pins behind hold buffers of the top: {len(held)}")
    for instance, pin, buffers in held:
        lines.append(f"  {instance}/{pin}: {buffers}")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the place and route program, which times")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIBERTY, one a file")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST, for the top and each partition")
    parser.add_argument("--spef", action="append", required=True,
                        help="LEVEL=SPEF, where {corner} in the name stands for the corner")
    parser.add_argument("--views", required=True, help="folder of the partitions' Liberty views, LEVEL_fast.lib and so on")
    parser.add_argument("--constraints", required=True, help="folder of LEVEL_MODE.sdc")
    parser.add_argument("--top", default="brc", help="the top level")
    parser.add_argument("--front-end", default="brc_fe", help="the front end's level")
    parser.add_argument("--slice", default="brc_slice", help="the tap slice's level")
    parser.add_argument("--blocks", nargs="+",
                        help="INSTANCE=LEVEL for each partition instance, by default u_fe and u_slice0 to u_slice3")
    parser.add_argument("--corners", nargs="+", default=["FF", "SS", "TT"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--typical-only", nargs="*", default=["fakeregfile_*"])
    parser.add_argument("--guard-ps", type=float, default=15.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    args.libs = pairs(args.libs, "--libs")
    args.netlists = {key: values[-1] for key, values in pairs(args.netlist, "--netlist").items()}
    spefs = {key: values[-1] for key, values in pairs(args.spef, "--spef").items()}
    if args.front_end == args.slice:
        fail(f"the front end and the slice are both {args.slice}")
    args.roles = {args.front_end: "front_end", args.slice: "slice"}
    if args.blocks is None:
        args.blocks = [f"u_fe={args.front_end}"] + [f"u_slice{index}={args.slice}" for index in range(4)]
    args.blocks = {key: values[-1] for key, values in pairs(args.blocks, "--blocks").items()}
    strays = sorted(set(args.blocks.values()) - set(args.roles))
    if strays:
        fail(f"--blocks names {strays[0]}, which is neither --front-end nor --slice")
    args.spef_of = lambda level, corner: spefs[level].replace("{corner}", corner)
    for corner in args.corners:
        if corner not in args.libs:
            fail(f"no libraries for corner {corner}")
        if corner not in VIEW_CORNERS:
            fail(f"no partition view for corner {corner}")
    for level in [args.top] + list(set(args.blocks.values())):
        if level not in args.netlists or level not in spefs:
            fail(f"no netlist or SPEF for {level}")
    inputs = list(args.netlists.values()) + [f for files in args.libs.values() for f in files]
    inputs += [args.spef_of(level, corner) for level in spefs for corner in args.corners]
    inputs += [Path(args.views) / f"{level}_{VIEW_CORNERS[corner]}.lib"
               for level in set(args.blocks.values()) for corner in args.corners]
    inputs += [Path(args.constraints) / f"{level}_{mode}.sdc"
               for level in [args.top] + list(set(args.blocks.values())) for mode in args.modes]
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        fail(f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sessions = Sessions(args)
    measured = []
    references = {}
    for mode in args.modes:
        for corner in args.corners:
            entries, picks = measure(args, sessions, mode, corner)
            measured += entries
            references[(mode, corner)] = picks
            print(f"port_arrivals: {mode} {corner}: {len(entries)} pins", flush=True)

    summary = summarize(measured, args.corners, args.modes, args.blocks, args.roles)
    proposals = propose(measured, args.guard_ps, args.blocks, args.roles)
    write_table(out / "pins.tsv", measured,
                ["mode", "corner", "instance", "group", "pin", "clock", "start", "min_ps", "max_ps",
                 "view_min_ps", "view_max_ps", "arrival_min_ps", "arrival_max_ps", "driver_min_ps",
                 "driver_max_ps", "at_loads", "reference_min_ps",
                 "reference_max_ps", "view_arrival_min_ps", "view_arrival_max_ps", "view_reference_min_ps",
                 "view_reference_max_ps", "reference_pin", "hold_buffers", "inside_hold_buffers"])
    write_table(out / "groups.tsv", summary,
                ["mode", "corner", "level", "group", "instance", "pins", "min_ps", "p1_ps", "median_ps",
                 "max_ps", "p99_ps", "max_median_ps", "view_gap_low_ps", "view_gap_high_ps",
                 "inside_hold_buffers", "starts", "earliest_pin"])
    write_table(out / "budgets.tsv", proposals,
                ["mode", "level", "group", "earliest_ps", "earliest_at", "min_budget_ps",
                 "latest_ps", "latest_at", "max_budget_ps"])
    lines = report(out / "summary.txt", summary, proposals, references, measured, args.guard_ps)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
