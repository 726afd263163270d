#!/usr/bin/env python3
"""Hold slack after global routing against the final layout, end by end."""

import argparse
import statistics
import sys


def read(path):
    ends = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"hold_ends: {path}:{number}: can't read '{line.rstrip()}'")
            ends[fields[0]] = float(fields[1])
    if not ends:
        sys.exit(f"hold_ends: {path} lists no end")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="ends after global routing")
    parser.add_argument("final", help="ends in the final layout")
    parser.add_argument("--below", type=float, default=20.0, help="ends below this slack after global routing")
    args = parser.parse_args()

    routed = read(args.routed)
    final = read(args.final)
    pairs = [(final[end] - slack, end, slack, final[end]) for end, slack in routed.items()
             if slack < args.below and end in final]
    if not pairs:
        sys.exit("hold_ends: no end below the limit in both lists")
    pairs.sort()
    gains = [pair[0] for pair in pairs]
    print(f"{len(pairs)} ends below {args.below} ps after global routing")
    print(f"final minus global route (ps): worst {gains[0]:+.2f}, "
          f"1% {gains[len(gains) // 100]:+.2f}, median {statistics.median(gains):+.2f}")
    for gain, end, slack, last in pairs[:5]:
        print(f"  {end}: {slack:+.2f} -> {last:+.2f}")


if __name__ == "__main__":
    main()
