#!/usr/bin/env python3
"""Scratch DEF for routing a metal-only change, and the splice of its routes back.

scratch: every net that the change did not touch becomes a special net with
its wires as special wires, which the router keeps as they are. A net that
lost a pin is routed again whole, if all of its wire lies on the layers that
may change. A net that only gained pins keeps its wire, and each new pin is
joined to the nearest old pin of the net by a branch net of its own.

splice: the routes of the touched nets and of the branches go into the
edited DEF, the branches appended to their nets' old wire.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    sys.exit(f"metal: {message}")


def read_lefs(paths):
    widths, pins, sizes = {}, {}, {}
    for path in paths:
        layer = macro = pin = None
        in_port = False
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and macro is None and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "AREA" and layer and macro is None and layer not in AREAS:
                AREAS[layer] = float(words[1])
            elif words[0] == "MACRO":
                macro, layer = words[1], None
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = []
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "LAYER" and in_port:
                port_layer = words[1]
            elif words[0] == "RECT" and in_port:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                pins[macro][pin].append((port_layer, x0, y0, x1, y1))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin, in_port = None, False
                elif macro and words[1] == macro:
                    macro = None
            elif words[0] == "END" and in_port:
                in_port = False
    return widths, pins, sizes


def sections(text):
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not (nets and special and components):
        fail("a DEF section is missing")
    return nets, special, components


def net_records(body):
    records = {}
    order = []
    for record in re.split(r"\n(?=\s*- )", body.strip("\n")):
        record = record.strip()
        if not record:
            continue
        if not record.startswith("- ") or not record.endswith(";"):
            fail(f"unreadable net record: {record[:60]}")
        name = record.split()[1]
        head, _, routing = record[:-1].partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])
        properties = "+" + head.split("+", 1)[1] if "+" in head else ""
        records[name] = {"pins": pins, "properties": properties.strip(),
                         "routing": ("ROUTED" + routing).strip() if routing else ""}
        order.append(name)
    return records, order


def placements(body):
    placed = {}
    for record in body.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if found:
            placed[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
    return placed


def pin_boxes(inst, pin, placed, lef_pins, sizes, units):
    master, x, y, orient = placed[inst]
    width, height = sizes[master]
    boxes = []
    for layer, x0, y0, x1, y1 in lef_pins[master].get(pin, []):
        if orient in ("FS", "S"):
            y0, y1 = height - y1, height - y0
        if orient in ("FN", "S"):
            x0, x1 = width - x1, width - x0
        boxes.append((layer, x + round(x0 * units), y + round(y0 * units), x + round(x1 * units), y + round(y1 * units)))
    if not boxes:
        fail(f"no shape for {inst}/{pin}")
    return boxes


def centre(inst, placed, sizes, units):
    master, x, y, _ = placed[inst]
    width, height = sizes[master]
    return (x + width * units / 2, y + height * units / 2)


def paths(routing):
    """The routing text as its paths, each with its shapes: wire segments,
    vias and patches on their layers, in DEF units."""
    found = []
    for path in re.split(r"\bNEW\b|\bROUTED\b", routing):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        shapes = []
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    shapes.append(("wire", layer, last, (x, y)))
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                dx0, dy0, dx1, dy1 = (int(v) for v in words[index + 2:end])
                shapes.append(("rect", layer, (last[0] + dx0, last[1] + dy0), (last[0] + dx1, last[1] + dy1)))
                index = end + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                index = end + 1
            else:
                shapes.append(("via", layer, last, word))
                index += 1
        if last is not None and not shapes:
            shapes.append(("point", layer, last, last))
        found.append({"text": " ".join(path.split()), "shapes": shapes})
    return found


def elements(routing):
    return [shape for path in paths(routing) for shape in path["shapes"]]


def joined_text(kept):
    if not kept:
        return ""
    return "ROUTED " + "\n      NEW ".join(path["text"] for path in kept)


DIE = [0, 0, 0, 0]
AREAS = {}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def via_layers(shape):
    below = shape[1]
    return {below, LAYER_ORDER[LAYER_ORDER.index(below) + 1]}


def shape_box(shape, widths, units):
    kind, layer, first, second = shape
    if kind == "rect":
        return (first[0], first[1], second[0], second[1])
    if kind in ("via", "point"):
        half = round(0.02 * units)
        return (first[0] - half, first[1] - half, first[0] + half, first[1] + half)
    half = round(widths[layer] * units / 2)
    return (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
            max(first[0], second[0]) + half, max(first[1], second[1]) + half)


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def cut(routing, leaving, staying, widths, units, anchors=(), changeable=None):
    """The wire left after the pins in leaving go: the paths on their shapes
    are removed, then every path that joins nothing at one of its ends, where
    a branch's anchor point counts as a join. A path with a shape on a layer
    that may not change stays, and a via pad of it that is left bare gets a
    short wire on its layer, along the wire that went, to keep the layer's
    minimum area."""
    before = paths(routing)
    kept = list(before)
    staying = list(staying) + [(layer, x - 1, y - 1, x + 1, y + 1) for (x, y), layer in anchors]
    kept = [path for path in kept
            if not any(shape[1] == box[0] and overlap(shape_box(shape, widths, units), box[1:])
                       or shape[0] == "via" and "M1" in via_layers(shape) and box[0] == "M1"
                       and overlap(shape_box(shape, widths, units), box[1:])
                       for shape in path["shapes"] for box in leaving)]
    def layers_of(shape):
        return via_layers(shape) if shape[0] == "via" else {shape[1]}

    while True:
        def ends(shape):
            if shape[0] == "wire":
                return [(shape[2], {shape[1]}), (shape[3], {shape[1]})]
            if shape[0] == "via":
                below, above = LAYER_ORDER.index(shape[1]), LAYER_ORDER.index(shape[1]) + 1
                return [(shape[2], {LAYER_ORDER[below]}), (shape[2], {LAYER_ORDER[above]})]
            if shape[0] == "rect":
                return [(None, {shape[1]}, shape_box(shape, widths, units))]
            return []

        dangling = []
        for index, path in enumerate(kept):
            for shape in path["shapes"]:
                for end in ends(shape):
                    point, layers = end[0], end[1]
                    box = end[2] if point is None else (point[0] - 1, point[1] - 1, point[0] + 1, point[1] + 1)
                    joined = any(other is not shape and layers & layers_of(other)
                                 and overlap(shape_box(other, widths, units), box)
                                 for other_path in kept for other in other_path["shapes"])
                    joined = joined or any(pin[0] in layers and overlap(pin[1:], box) for pin in staying)
                    if not joined:
                        dangling.append(index)
        if changeable is not None:
            dangling = [index for index in dangling if all(layers_of(shape) <= changeable for shape in kept[index]["shapes"])]
        if not dangling:
            break
        kept = [path for index, path in enumerate(kept) if index not in set(dangling)]
    if changeable is None:
        return kept

    # bare pads of the vias that stay
    patches = []
    gone = [shape for path in before if path not in kept for shape in path["shapes"] if shape[0] == "wire"]
    for path in kept:
        if all(layers_of(shape) <= changeable for shape in path["shapes"]):
            continue
        for shape in path["shapes"]:
            if shape[0] != "via":
                continue
            for layer in sorted(via_layers(shape) & changeable):
                point = shape[2]
                box = (point[0] - 1, point[1] - 1, point[0] + 1, point[1] + 1)
                joined = any(other is not shape and layer in layers_of(other)
                             and overlap(shape_box(other, widths, units), box)
                             for other_path in kept for other in other_path["shapes"])
                joined = joined or any(pin[0] == layer and overlap(pin[1:], box) for pin in staying)
                if joined:
                    continue
                along = [wire for wire in gone if wire[1] == layer and point in (wire[2], wire[3])]
                if not along:
                    fail(f"a via that stays at {point} is left bare on {layer}, with no wire that went along which to patch it")
                far = along[0][3] if along[0][2] == point else along[0][2]
                width = round(widths[layer] * units)
                length = math.ceil(AREAS.get(layer, 0.0) * units * units / width)
                span = math.dist(point, far)
                if length > span:
                    fail(f"the wire that went from the via at {point} on {layer} is too short for a patch")
                end = (point[0] + round((far[0] - point[0]) * length / span), point[1] + round((far[1] - point[1]) * length / span))
                patches.append({"text": f"{layer} ( {point[0]} {point[1]} ) ( {end[0]} {end[1]} )",
                                "shapes": [("wire", layer, point, end)]})
    return kept + patches


def special_text(shapes, widths, units, hidden):
    parts = []
    margin = round(0.036 * units)
    for kind, layer, first, second in shapes:
        if kind == "via":
            if any(box[1] - margin <= first[0] <= box[3] + margin and box[2] - margin <= first[1] <= box[4] + margin
                   for box in hidden):
                continue
            parts.append(f"NEW {layer} 0 ( {first[0]} {first[1]} ) {second}")
            continue
        if kind == "rect":
            (x0, y0), (x1, y1) = first, second
        else:
            half = round(widths[layer] * units / 2)
            x0, x1 = sorted((first[0], second[0]))
            y0, y1 = sorted((first[1], second[1]))
            x0, y0, x1, y1 = x0 - half, y0 - half, x1 + half, y1 + half
        if any(layer == box[0] and x0 <= box[3] and box[1] <= x1 and y0 <= box[4] and box[2] <= y1 for box in hidden):
            continue
        # a box as a flush special wire along its longer side, whose width
        # the database wants even: an odd one grows a unit, inside the die
        if (y1 - y0) % 2:
            y0, y1 = (y0, y1 + 1) if y1 < DIE[3] else (y0 - 1, y1)
        if (x1 - x0) % 2:
            x0, x1 = (x0, x1 + 1) if x1 < DIE[2] else (x0 - 1, x1)
        if x1 - x0 >= y1 - y0:
            middle = (y0 + y1) // 2
            parts.append(f"NEW {layer} {y1 - y0} ( {x0} {middle} ) ( {x1} {middle} )")
        else:
            middle = (x0 + x1) // 2
            parts.append(f"NEW {layer} {x1 - x0} ( {middle} {y0} ) ( {middle} {y1} )")
    if not parts:
        return ""
    return "+ ROUTED " + "\n    ".join(parts)[4:]


def scratch(args):
    text = Path(args.edited).read_text()
    widths, lef_pins, sizes = read_lefs(args.lef)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    DIE[:] = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    nets_match, special_match, components_match = sections(text)
    records, order = net_records(nets_match.group(2))
    placed = placements(components_match.group(2))

    moved = [line.split("\t") for line in Path(args.moved).read_text().splitlines() if line and not line.startswith("#")]
    lost, gained = {}, {}
    for inst, pin, left, joined in moved:
        if left:
            lost.setdefault(left, []).append((inst, pin))
        gained.setdefault(joined, []).append((inst, pin))
    for name in list(lost) + list(gained):
        if name not in records:
            fail(f"net {name} of the change is not in {args.edited}")
    changeable = set(args.layers)

    def anchor_of(inst, pin, wire):
        here = centre(inst, placed, sizes, units)
        points = []
        for path in wire:
            for shape in path["shapes"]:
                if shape[0] == "wire" and shape[1] in changeable and shape[1] != "M1":
                    points += [(shape[2], shape[1]), (shape[3], shape[1])]
                elif shape[0] == "via":
                    points += [(shape[2], layer) for layer in via_layers(shape) if layer in changeable and layer != "M1"]
        if not points:
            return None
        return min(points, key=lambda item: math.dist(here, item[0]))

    def boxes(pins):
        return [box for inst, pin in pins if inst != "PIN"
                for box in pin_boxes(inst, pin, placed, lef_pins, sizes, units)]

    # Each net that lost a pin is cut there, and its dangling wire goes. The
    # wire may go only from the layers that may change.
    # The anchors of the new pins are chosen first on the wire that is left
    # at the pins, before the dangling wire goes, so that wire which led to
    # a pin that left can serve the pin that took its place. The branch then
    # lands on that same point and layer, or a via kept for it would stand
    # alone on its other layer.
    kept_wire = {}
    chosen = {}
    for name, pins in lost.items():
        staying = [(i, p) for i, p in records[name]["pins"] if (i, p) not in pins]
        opened = [path for path in paths(records[name]["routing"])
                  if not any(shape[1] == box[0] and overlap(shape_box(shape, widths, units), box[1:])
                             or shape[0] == "via" and "M1" in via_layers(shape) and box[0] == "M1"
                             and overlap(shape_box(shape, widths, units), box[1:])
                             for shape in path["shapes"] for box in boxes(pins))]
        marks = []
        for inst, pin in gained.get(name, []):
            mark = anchor_of(inst, pin, opened)
            if mark:
                marks.append((tuple(mark[0]), mark[1]))
                chosen[(name, inst, pin)] = mark
        before = paths(records[name]["routing"])
        after = cut(records[name]["routing"], boxes(pins), boxes(staying), widths, units, anchors=marks,
                    changeable=changeable)
        removed = [path for path in before if path not in after]
        patched = [path for path in after if path not in before]
        for path in removed:
            for shape in path["shapes"]:
                layers = via_layers(shape) if shape[0] == "via" else {shape[1]}
                if not layers <= changeable:
                    fail(f"the cut of {name} removes wire on {sorted(layers - changeable)}")
        kept_wire[name] = after
        print(f"  cut {name}: {len(removed)} of {len(before)} paths removed, {len(patched)} pads patched")

    # New nets are routed whole. Every new pin of an old net is joined by a
    # branch of its own to the nearest point of the net's wire on a layer that
    # may change, or to its nearest old pin where no wire is left.
    route = [name for name in gained if not records[name]["routing"] and name not in kept_wire]
    route += [name for name in kept_wire if not kept_wire[name] and name not in route]
    branches = []
    for name, pins in gained.items():
        if name in route:
            continue
        wire = kept_wire.get(name, paths(records[name]["routing"]))
        for inst, pin in pins:
            here = centre(inst, placed, sizes, units)
            mark = chosen.get((name, inst, pin)) or anchor_of(inst, pin, wire)
            if mark:
                point, layer = mark
                anchor = {"point": list(point), "layer": layer}
                gap = math.dist(here, point) / units
            else:
                old = [(i, p) for i, p in records[name]["pins"] if i != "PIN" and (i, p) not in pins]
                target = min(old, key=lambda item: math.dist(here, centre(item[0], placed, sizes, units)))
                anchor = {"pin": list(target)}
                gap = math.dist(here, centre(target[0], placed, sizes, units)) / units
            branches.append({"net": name, "name": f"metal_branch_{len(branches)}", "new": [inst, pin],
                             "anchor": anchor, "um": round(gap, 2)})

    # Around each anchor the net's held wire is hidden, so that the branch can
    # reach it.
    hidden = {}
    anchor_pins = []
    for branch in branches:
        anchor = branch["anchor"]
        if "pin" in anchor:
            hidden.setdefault(branch["net"], []).extend(
                pin_boxes(anchor["pin"][0], anchor["pin"][1], placed, lef_pins, sizes, units))
        else:
            x, y = anchor["point"]
            half = round(widths[anchor["layer"]] * units / 2)
            hidden.setdefault(branch["net"], []).append((anchor["layer"], x - half, y - half, x + half, y + half))
            anchor_pins.append(f"- {branch['name']}_anchor + NET {branch['name']} + DIRECTION INPUT + USE SIGNAL\n"
                               f"  + LAYER {anchor['layer']} ( {-half} {-half} ) ( {half} {half} ) + FIXED ( {x} {y} ) N ;")
    anchors = {tuple(b["anchor"]["pin"]) for b in branches if "pin" in b["anchor"]} | {tuple(b["new"]) for b in branches}

    routed_nets, held = [], []
    for name in order:
        record = records[name]
        if name in route:
            pins = " ".join(f"( {i} {p} )" for i, p in record["pins"])
            routed_nets.append(f"- {name} {pins} {record['properties']} ;")
            continue
        kept = " ".join(f"( {i} {p} )" for i, p in record["pins"] if (i, p) not in anchors)
        wire = kept_wire[name] if name in kept_wire else paths(record["routing"])
        wiring = special_text([shape for path in wire for shape in path["shapes"]], widths, units, hidden.get(name, []))
        held.append(f"- {name} {kept} {wiring} + USE SIGNAL ;")
    for branch in branches:
        far = (f"( {branch['anchor']['pin'][0]} {branch['anchor']['pin'][1]} )" if "pin" in branch["anchor"]
               else f"( PIN {branch['name']}_anchor )")
        routed_nets.append(f"- {branch['name']} ( {branch['new'][0]} {branch['new'][1]} ) {far} + USE SIGNAL ;")

    out = text
    special_match = sections(out)[1]
    out = (out[:special_match.start()] + f"SPECIALNETS {int(special_match.group(1)) + len(held)} ;\n"
           + special_match.group(2) + "\n".join(held) + "\nEND SPECIALNETS\n" + out[special_match.end():])
    nets_match = sections(out)[0]
    out = out[:nets_match.start()] + f"NETS {len(routed_nets)} ;\n" + "\n".join(routed_nets) + "\nEND NETS\n" + out[nets_match.end():]
    pins_match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", out, re.S | re.M)
    out = (out[:pins_match.start()] + f"PINS {int(pins_match.group(1)) + len(anchor_pins)} ;\n" + pins_match.group(2)
           + "".join(line + "\n" for line in anchor_pins) + "END PINS\n" + out[pins_match.end():])
    Path(args.out).write_text(out)
    plan = {"route": sorted(route), "branches": branches,
            "cut": {name: joined_text(wire) for name, wire in kept_wire.items()}}
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    print(f"metal: {len(route)} nets routed whole, {len(kept_wire)} cut, {len(branches)} branches, {len(held)} nets held")
    for branch in branches:
        print(f"  branch {branch['name']}: {branch['net']} from {branch['new'][0]}/{branch['new'][1]} "
              f"to {branch['anchor']}, {branch['um']} um")


def splice(args):
    plan = json.loads(Path(args.plan).read_text())
    text = Path(args.edited).read_text()
    routed, _ = net_records(sections(Path(args.routed).read_text())[0].group(2))
    nets_match = sections(text)[0]
    records, order = net_records(nets_match.group(2))
    for name, wire in plan["cut"].items():
        records[name]["routing"] = wire
    for name in plan["route"]:
        if not routed.get(name, {}).get("routing"):
            fail(f"the router left {name} unrouted")
        records[name]["routing"] = routed[name]["routing"]
    for branch in plan["branches"]:
        wire = routed.get(branch["name"], {}).get("routing")
        if not wire:
            fail(f"the router left {branch['name']} unrouted")
        old = records[branch["net"]]["routing"]
        records[branch["net"]]["routing"] = (old + "\n      NEW" + wire[len("ROUTED"):]) if old else wire
    # the new wire may lie only on the layers that may change
    for name in plan["route"] + [b["name"] for b in plan["branches"]]:
        for shape in elements(routed[name]["routing"]):
            layers = via_layers(shape) if shape[0] == "via" else {shape[1]}
            if not layers <= set(args.layers):
                fail(f"{name} was routed on {sorted(layers - set(args.layers))}")
    lines = []
    for name in order:
        record = records[name]
        pins = " ".join(f"( {i} {p} )" for i, p in record["pins"])
        routing = f"\n      + {record['routing']}" if record["routing"] else ""
        lines.append(f"    - {name} {pins} {record['properties']}{routing} ;")
    out = text[:nets_match.start()] + f"NETS {len(order)} ;\n" + "\n".join(lines) + "\nEND NETS\n" + text[nets_match.end():]
    Path(args.out).write_text(out)
    print(f"metal: {len(plan['route'])} nets, {len(plan['cut'])} cuts and {len(plan['branches'])} branches spliced into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=["scratch", "splice"])
    parser.add_argument("--edited", required=True, help="the edited DEF, with the old wires")
    parser.add_argument("--moved", help="the pins that the change moved")
    parser.add_argument("--routed", help="the routed scratch DEF")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4"])
    parser.add_argument("--via-pattern", default=r"^(VIA12|VIA23|VIA34|via[123]_)",
                        help="the vias that may change, by name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "scratch":
        scratch(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
