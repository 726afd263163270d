#!/usr/bin/env python3
"""Use of the routing tracks in the top's two horizontal channels, from global route guides.

A net counts once in every gcell that one of its guide boxes crosses along the
layer's direction; boxes of a single gcell are pin and via access and do not
count. A gcell's tracks are its size over the layer's pitch, less the share
that global routing holds back.
"""
import argparse
import collections


def read_outline(path):
    outline = {"instance": {}, "layer": {}}
    for line in open(path):
        words = line.split()
        if words[0] == "die":
            outline["die"] = [float(value) for value in words[1:5]]
        elif words[0] == "instance":
            outline["instance"][words[1]] = [float(value) for value in words[2:6]]
        elif words[0] == "layer":
            outline["layer"][words[1]] = (words[2], float(words[3]))
        elif words[0] == "units":
            outline["units"] = float(words[1])
    return outline


def read_guides(path, units):
    """Yields (net, layer, x0, y0, x1, y1) in um."""
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(value) / units for value in words[:4])
            yield net, words[4], x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guides")
    parser.add_argument("outline")
    parser.add_argument("--held-back", type=float, default=0.25,
                        help="share of each layer's tracks that global routing holds back")
    args = parser.parse_args()

    outline = read_outline(args.outline)
    instances = outline["instance"]
    front_end = instances["u_fe"]
    channels = {
        "north": (front_end[3], min(instances["u_slice0"][1], instances["u_slice1"][1])),
        "south": (max(instances["u_slice2"][3], instances["u_slice3"][3]), front_end[1]),
    }
    guides = list(read_guides(args.guides, outline["units"]))
    if not guides:
        raise SystemExit(f"{args.guides}: no guides")
    sides = collections.Counter(round(min(x1 - x0, y1 - y0), 4) for _, _, x0, y0, x1, y1 in guides)
    gcell = sides.most_common(1)[0][0]
    routed = {layer for _, layer, *_ in guides}

    # nets in each gcell, along each layer's direction
    use = collections.defaultdict(set)
    for net, layer, x0, y0, x1, y1 in guides:
        direction = outline["layer"][layer][0]
        low, high = (x0, x1) if direction == "HORIZONTAL" else (y0, y1)
        if high - low < 1.5 * gcell:
            continue
        for step in range(round((high - low) / gcell)):
            at = low + (step + 0.5) * gcell
            x, y = (at, (y0 + y1) / 2) if direction == "HORIZONTAL" else ((x0 + x1) / 2, at)
            use[layer, int(x // gcell), int(y // gcell)].add(net)

    print(f"die {outline['die'][2]:.3f} x {outline['die'][3]:.3f} um, gcell {gcell:.3f} um, "
          f"{100 * args.held_back:.0f}% of tracks held back")
    for name, (bottom, top) in channels.items():
        rows = range(int(bottom // gcell) + 1, int(-(-top // gcell)) - 1)
        print(f"{name} channel, y {bottom:.3f} to {top:.3f} um ({top - bottom:.3f} um), "
              f"{len(rows)} gcell rows clear of the partitions")
        columns = range(int(outline["die"][0] // gcell), int(outline["die"][2] // gcell))
        along = [0] * len(columns)
        along_tracks = 0.0
        for layer, (direction, pitch) in sorted(outline["layer"].items()):
            if layer == "M1" or layer not in routed:
                continue
            tracks = gcell / pitch * (1 - args.held_back)
            grid = [[len(use.get((layer, column, row), ())) for row in rows] for column in columns]
            if not rows:
                continue
            peak = max(max(column) for column in grid)
            mean = sum(map(sum, grid)) / (len(rows) * len(columns))
            line = (f"  {layer} {direction[0]}: {tracks:4.1f} tracks a gcell, mean {100 * mean / tracks:4.1f}%, "
                    f"fullest gcell {100 * peak / tracks:5.1f}%")
            if direction == "HORIZONTAL":
                along = [total + sum(counts) for total, counts in zip(along, grid)]
                along_tracks += tracks * len(rows)
                # wires along the channel: the fullest cut across its height
                cut, column = max((sum(counts), index) for index, counts in enumerate(grid))
                line += (f", fullest cut {cut} nets of {tracks * len(rows):.0f} tracks "
                         f"({100 * cut / (tracks * len(rows)):.1f}%) at x {(columns[column] + 0.5) * gcell:.1f} um")
            print(line)
        if along_tracks:
            cut = max(along)
            print(f"  horizontal layers together: fullest cut {cut} nets of {along_tracks:.0f} tracks "
                  f"({100 * cut / along_tracks:.1f}%) at x {(columns[along.index(cut)] + 0.5) * gcell:.1f} um")

if __name__ == "__main__":
    main()
