#!/usr/bin/env python3
"""Hold slack differences between the flow, sign-off and the flat hierarchy, by endpoint class."""

import argparse
import collections
import csv
import json
import math
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
NEAR_PS = 30.0
REPRODUCE_PS = 0.5


def read_table(path):
    if not path.is_file():
        sys.exit(f"hold_correlation: no table {path}")
    with open(path, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    table = {row["pin"]: (float(row["slack_ps"]), row["class"], row["launch"])
             for row in csv.DictReader(lines, delimiter="\t")}
    if not table:
        sys.exit(f"hold_correlation: {path} has no endpoints")
    return table


def figures(differences):
    values = sorted(differences)
    return {
        "count": len(values),
        "worst_ps": values[0],
        "p1_ps": values[max(0, math.ceil(0.01 * len(values)) - 1)],
        "median_ps": statistics.median(values),
    }


def compare(reference, other, prefix="", ports_apart=False):
    """Other minus reference by the reference's class, at endpoints below NEAR_PS in either.

    With ports_apart, an endpoint whose worst path in the other session starts
    at one of its ports goes to a class of its own, "launched at a top port".
    """
    by_class = collections.defaultdict(list)
    unmatched = collections.Counter()
    for pin, (slack, kind, _) in reference.items():
        if prefix + pin not in other:
            unmatched[kind] += 1
            continue
        slack_other, _, launch = other[prefix + pin]
        if min(slack, slack_other) >= NEAR_PS:
            continue
        if ports_apart and launch == "port":
            by_class["launched at a top port"].append(slack_other - slack)
            continue
        by_class[kind].append(slack_other - slack)
        by_class["all"].append(slack_other - slack)
    return {kind: figures(values) for kind, values in by_class.items()}, unmatched


def signoff_worst(so_dir, config, mode, corner, period_ps=None):
    report = so_dir / config / "report.json"
    if not report.is_file():
        return None
    figures = json.load(open(report)).get("figures", {})
    if period_ps is not None:
        period = figures.get("period_clk_ns", figures.get("period_ns"))
        if period is None or abs(1000.0 * period - period_ps) > 0.5:
            sys.exit(f"hold_correlation: {report} was timed at a core period of {period} ns, not {period_ps:g} ps")
    value = figures.get(f"hold_slack_{mode}_{corner}_ns")
    return None if value is None else 1000.0 * value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the flow/, signoff/ and flat/ tables")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder, with LEVEL/report.json")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", required=True, help="INSTANCE=LEVEL")
    parser.add_argument("--flow-results", nargs="+", required=True, help="LEVEL=FOLDER of the flow's final layout")
    parser.add_argument("--top", default="brc")
    parser.add_argument("--signoff-configs", nargs="*", default=[],
                        help="LEVEL=CONFIGURATION of sign-off's run, where it is not the level's name")
    parser.add_argument("--period-ps", type=float, help="core period of the sessions, which sign-off's runs must have")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = Path(args.tables)
    so_dir = Path(args.signoff)
    blocks = dict(entry.split("=", 1) for entry in args.blocks)
    configs = dict(entry.split("=", 1) for entry in args.signoff_configs)
    rows = []
    notes = []

    # Sign-off's layout must be the flow's final one. A flow rebuilt after the
    # sign-off run would be compared with an older layout.
    for entry in args.flow_results:
        level, folder = entry.split("=", 1)
        flow_db = Path(folder) / "6_final.odb"
        signoff_def = so_dir / configs.get(level, level) / "layout" / "final.def"
        if not flow_db.is_file() or not signoff_def.is_file():
            notes.append(f"{level}: MISSING {flow_db if not flow_db.is_file() else signoff_def}")
        elif flow_db.stat().st_mtime > signoff_def.stat().st_mtime:
            notes.append(f"{level}: STALE sign-off layout, {flow_db} is newer than {signoff_def}")

    def add(compare_name, level, where, mode, corner, classes):
        for kind, values in classes.items():
            rows.append({"compare": compare_name, "level": level, "where": where, "mode": mode,
                         "corner": corner, "class": kind, **values})

    def unmatched_note(where, mode, corner, unmatched, total):
        if unmatched:
            kinds = ", ".join(f"{count} {kind}" for kind, count in unmatched.most_common())
            notes.append(f"{where} {mode} {corner}: {sum(unmatched.values())} of {total} endpoints unmatched ({kinds})")

    for mode in MODES:
        for corner in CORNERS:
            flat = read_table(tables / "flat" / f"{mode}_{corner}.tsv")
            for level in args.levels:
                flow = read_table(tables / "flow" / level / f"{mode}_{corner}.tsv")
                signoff = read_table(tables / "signoff" / level / f"{mode}_{corner}.tsv")

                # the flow's layout and SPEF against sign-off's
                classes, unmatched = compare(flow, signoff)
                add("signoff-flow", level, level, mode, corner, classes)
                unmatched_note(f"{level} flow against sign-off", mode, corner, unmatched, len(flow))

                # this worst against sign-off's own
                ours = min(slack for slack, _, _ in signoff.values())
                theirs = signoff_worst(so_dir, configs.get(level, level), mode, corner, args.period_ps)
                flow_worst = min(slack for slack, _, _ in flow.values())
                if theirs is None:
                    notes.append(f"{level} {mode} {corner}: MISSING sign-off's figure; here {ours:+.2f} ps")
                else:
                    verdict = "within" if abs(ours - theirs) <= REPRODUCE_PS else "OFF by more than"
                    notes.append(f"{level} {mode} {corner}: worst hold {ours:+.2f} ps here, {theirs:+.2f} ps in "
                                 f"sign-off, {verdict} {REPRODUCE_PS} ps; the flow's layout {flow_worst:+.2f} ps")

            # each partition instance alone, on sign-off's SPEF and with the flat
            # sessions' timer, against the flat hierarchy
            for block, level in blocks.items():
                alone = read_table(tables / "alone" / level / f"{mode}_{corner}.tsv")
                classes, unmatched = compare(alone, flat, prefix=block + "/", ports_apart=True)
                add("flat-alone", level, block, mode, corner, classes)
                unmatched_note(f"{block} alone against flat", mode, corner, unmatched, len(alone))

            # the top alone, on the flow's SPEF as the flat hierarchy reads it, at its own endpoints
            if args.top in args.levels:
                alone = read_table(tables / "flow" / args.top / f"{mode}_{corner}.tsv")
                own = {pin: value for pin, value in flat.items() if pin.split("/", 1)[0] not in blocks}
                classes, unmatched = compare(alone, own, ports_apart=True)
                add("flat-alone", args.top, args.top, mode, corner, classes)
                unmatched_note(f"{args.top} alone against flat", mode, corner, unmatched, len(alone))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "hold_correlation.tsv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.2f}" if isinstance(value, float) else value for key, value in row.items()})

    # worst difference of each level and corner over modes, classes and instances
    worst = {}
    for row in rows:
        if row["class"] == "launched at a top port":
            continue
        key = (row["level"], row["corner"], row["compare"])
        if key not in worst or row["worst_ps"] < worst[key][0]:
            worst[key] = (row["worst_ps"], row["where"], row["mode"], row["class"])

    report = [f"Hold slack differences (ps) at endpoints below {NEAR_PS:.0f} ps in either session",
              "signoff-flow: sign-off's layout and SPEF minus the flow's (negative: sign-off reads worse)",
              "flat-alone: the flat hierarchy minus the level alone (negative: flat reads worse)", ""]
    for compare_name in ("signoff-flow", "flat-alone"):
        report.append(compare_name)
        report.append(f"  {'where':10} {'mode':5} {'corner':6} {'class':24} {'count':>6} {'worst':>8} {'1%':>8} {'median':>8}")
        for row in rows:
            if row["compare"] == compare_name:
                report.append(f"  {row['where']:10} {row['mode']:5} {row['corner']:6} {row['class']:24} {row['count']:6d} "
                              f"{row['worst_ps']:+8.2f} {row['p1_ps']:+8.2f} {row['median_ps']:+8.2f}")
        report.append("")
    report.append("worst difference by level and corner, endpoints launched at a top port left out")
    for (level, corner, compare_name), (value, where, mode, kind) in sorted(worst.items()):
        report.append(f"  {level:10} {corner}  {compare_name:13} {value:+7.2f} ps  ({where}, {mode}, {kind})")
    report.append("")
    report.append("inputs and sessions")
    report.extend(f"  {note}" for note in notes)
    (out / "hold_correlation.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    if any(word in note for note in notes for word in ("OFF by", "MISSING", "STALE")):
        sys.exit(1)


if __name__ == "__main__":
    main()
