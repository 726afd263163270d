#!/usr/bin/env python3
"""Metal-only comparison of two final layouts: the same instances, and masks changed only from M1 to M4."""

import argparse
import re
import time
from collections import Counter, defaultdict
from fractions import Fraction
from pathlib import Path

import klayout.db as db

from result import Result

PLACEMENT_KEYS = ("PLACED", "FIXED", "COVER")


# DEF: components and placement blockages

def def_statements(text, section):
    found = re.search(rf"^{section} (\d+) ;(.*?)^END {section}\b", text, re.S | re.M)
    if not found:
        return None, []
    statements = [record.split() for record in found.group(2).split(";")]
    return int(found.group(1)), [words for words in statements if words]


def read_def(path, result):
    if not Path(path).is_file():
        result.fail_to_run(f"missing DEF {path}")
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        result.fail_to_run(f"can't read {path}: {error}")
    if not re.search(r"^END DESIGN\b", text, re.M):
        result.fail_to_run(f"{path} has no END DESIGN, so it is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        result.fail_to_run(f"no UNITS line in {path}")
    scale = Fraction(int(units.group(1)))

    declared, statements = def_statements(text, "COMPONENTS")
    if declared is None:
        result.fail_to_run(f"no COMPONENTS in {path}")
    components = {}
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            result.fail_to_run(f"{path}: can't read the component record '{' '.join(words[:8])}'")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words[:-5]):
            if word in PLACEMENT_KEYS and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    result.fail_to_run(f"{path}: can't read the place of {name}")
                x = Fraction(int(words[index + 2])) / scale
                y = Fraction(int(words[index + 3])) / scale
                place = (x, y, words[index + 5])
        if place is None and "UNPLACED" not in words:
            result.fail_to_run(f"{path}: component {name} has no place")
        if name in components:
            result.fail_to_run(f"{path}: component {name} is listed twice")
        components[name] = (master, place)
    if len(components) != declared:
        result.fail_to_run(f"{path} declares {declared} components but lists {len(components)}")

    # placement blockages in microns, RECT and POLYGON alike
    blockages = []
    for words in def_statements(text, "BLOCKAGES")[1]:
        if len(words) < 2 or words[1] != "PLACEMENT":
            continue
        for index, word in enumerate(words):
            if word not in ("RECT", "POLYGON"):
                continue
            points = []
            for position in range(index + 1, len(words) - 3, 4):
                if words[position] != "(" or words[position + 3] != ")":
                    break
                points.append((Fraction(int(words[position + 1])) / scale, Fraction(int(words[position + 2])) / scale))
            if word == "RECT" and len(points) >= 2:
                (x1, y1), (x2, y2) = points[:2]
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            if len(points) < 3:
                result.fail_to_run(f"{path}: can't read a placement blockage")
            blockages.append(points)
    return components, blockages


def compare_instances(old, new):
    differences = defaultdict(list)
    for name in sorted(old.keys() | new.keys()):
        if name not in new:
            differences["only in the old layout"].append(f"{name} ({old[name][0]})")
            continue
        if name not in old:
            differences["only in the new layout"].append(f"{name} ({new[name][0]})")
            continue
        (old_master, old_place), (new_master, new_place) = old[name], new[name]
        if old_master != new_master:
            differences["master changed"].append(f"{name} {old_master} -> {new_master}")
        if (old_place is None) != (new_place is None) or (old_place and old_place[:2] != new_place[:2]):
            differences["moved"].append(f"{name} {describe_place(old_place)} -> {describe_place(new_place)}")
        if old_place and new_place and old_place[2] != new_place[2]:
            differences["orientation changed"].append(f"{name} {old_place[2]} -> {new_place[2]}")
    order = ("moved", "orientation changed", "master changed", "only in the old layout", "only in the new layout")
    return {kind: differences[kind] for kind in order if differences[kind]}


def plural(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def describe_place(place):
    if place is None:
        return "unplaced"
    return f"({float(place[0]):g}, {float(place[1]):g})"


# layer names from the kit's layer map and the platform's stream-out technology

def read_layer_map(path, result):
    if not Path(path).is_file():
        result.fail_to_run(f"missing layer map {path}")
    names = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or not words[2].isdigit() or not words[3].isdigit():
            result.fail_to_run(f"{path}: can't read the line '{line.strip()}'")
        names.setdefault((int(words[2]), int(words[3])), (words[0], words[1]))
    if not names:
        result.fail_to_run(f"no layers in {path}")
    return names


def read_technology_map(path, result):
    if not Path(path).is_file():
        result.fail_to_run(f"missing technology {path}")
    names = {}
    for found in re.finditer(r"<layer-map>layer_map\((.*?)\)</layer-map>", Path(path).read_text()):
        for entry in re.findall(r"'([^']*)'", found.group(1)):
            parts = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
            if not parts:
                result.fail_to_run(f"{path}: can't read the layer map entry '{entry}'")
            mask, _, purpose = parts.group(1).partition(".")
            names.setdefault((int(parts.group(2)), int(parts.group(3))), (mask, purpose.lower() or "drawing"))
    if not names:
        result.fail_to_run(f"no layer map in {path}")
    return names


# GDS: every cell's shapes by layer and its instances with their transforms

def shape_key(shape, layout):
    if shape.is_box():
        key = str(shape.box)
    elif shape.is_polygon() or shape.is_simple_polygon():
        key = "polygon " + str(shape.polygon)
    elif shape.is_path():
        key = "path " + str(shape.path)
    elif shape.is_text():
        key = "text " + str(shape.text)
    elif shape.is_edge():
        key = "edge " + str(shape.edge)
    elif shape.is_point():
        key = "point " + str(shape.point)
    else:
        key = str(shape)
    if shape.prop_id:
        key += " " + str(sorted(layout.properties(shape.prop_id)))
    return key


class Stream:
    def __init__(self, path, result):
        if not Path(path).is_file():
            result.fail_to_run(f"missing GDS {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            result.fail_to_run(f"can't read {path}: {error}")
        layout = self.layout
        self.tops = sorted(cell.name for cell in layout.top_cells())
        self.layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                       for index in layout.layer_indexes()}

        self.shapes = {}
        self.instances = {}
        self.own_counts = {}
        for cell in layout.each_cell():
            shapes = {}
            for index, layer in self.layers.items():
                if not cell.shapes(index).is_empty():
                    shapes[layer] = Counter(shape_key(shape, layout) for shape in cell.shapes(index).each())
            self.shapes[cell.name] = shapes
            self.own_counts[cell.name] = Counter({layer: sum(keys.values()) for layer, keys in shapes.items()})
            instances = Counter()
            for instance in cell.each_inst():
                transform = instance.cplx_trans if instance.is_complex() else instance.trans
                array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
                repeat = instance.na * instance.nb if instance.is_regular_array() else 1
                properties = f" {sorted(layout.properties(instance.prop_id))}" if instance.prop_id else ""
                instances[(instance.cell.name, f"{transform}{array}{properties}", repeat)] += 1
            self.instances[cell.name] = instances

        # each cell's shapes with all below it, and how often it is placed under the top cells
        self.flat_counts = {}
        for cell_index in layout.each_cell_bottom_up():
            name = layout.cell(cell_index).name
            flat = Counter(self.own_counts[name])
            for (child, _, repeat), count in self.instances[name].items():
                for layer, number in self.flat_counts[child].items():
                    flat[layer] += number * repeat * count
            self.flat_counts[name] = flat
        self.placements = Counter({name: 1 for name in self.tops})
        for cell_index in layout.each_cell_top_down():
            name = layout.cell(cell_index).name
            for (child, _, repeat), count in self.instances[name].items():
                self.placements[child] += self.placements[name] * count * repeat

    def used_layers(self):
        return {layer for counts in self.flat_counts.values() for layer, number in counts.items() if number}

    def layer_region(self, cell, layer):
        index = self.layout.find_layer(*layer)
        return db.Region(self.layout.cell(cell).shapes(index))


def name_blockage_layer(stream, blockages, names, result):
    """The stream-out numbers the placement blockage layer itself, so it is found by its shapes."""
    unnamed = sorted(layer for layer in stream.used_layers() if layer not in names)
    if not blockages or not unnamed:
        return {}
    scale = 1 / Fraction(str(stream.layout.dbu))
    expected = db.Region()
    for points in blockages:
        expected.insert(db.Polygon([db.Point(int(x * scale), int(y * scale)) for x, y in points]))
    found = {}
    for top in stream.tops:
        for layer in unnamed:
            if stream.own_counts[top][layer] != len(blockages) or stream.flat_counts[top][layer] != len(blockages):
                continue
            if (stream.layer_region(top, layer) ^ expected).is_empty():
                found[layer] = ("PLACEMENT_BLK", "blockage")
    if len(found) > 1:
        result.note(f"{stream.path}: layers {', '.join(f'{layer}/{datatype}' for layer, datatype in found)} all match the DEF's placement blockages")
        return {}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--old-gds", required=True)
    parser.add_argument("--new-gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's layer map: name, purpose, layer and datatype")
    parser.add_argument("--technology", required=True, help="the platform's stream-out technology, for the flow's own layers")
    parser.add_argument("--allowed", nargs="+", default=["M1", "M2", "M3", "M4", "V1", "V2", "V3"])
    parser.add_argument("--show", type=int, default=20, help="differences listed of each kind")
    parser.add_argument("--name", default="metal_only")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = Result(args.name, args.out)
    start = time.monotonic()
    failures = []

    # instances
    old_components, old_blockages = read_def(args.old_def, result)
    new_components, new_blockages = read_def(args.new_def, result)
    differences = compare_instances(old_components, new_components)
    changed_instances = len({line.split()[0] for lines in differences.values() for line in lines})
    result.figure("components_old", len(old_components))
    result.figure("components_new", len(new_components))
    result.figure("instance_differences", changed_instances)
    print(f"instances: {len(old_components)} old, {len(new_components)} new, {changed_instances} differ")
    for kind, lines in differences.items():
        result.figure(f"instances_{kind.replace(' ', '_')}", len(lines))
        print(f"  {kind}: {len(lines)}")
        for line in lines[:args.show]:
            print(f"    {line}")
        if len(lines) > args.show:
            print(f"    ... {len(lines) - args.show} more")
    if changed_instances:
        kinds = ", ".join(f"{len(lines)} {kind}" for kind, lines in differences.items())
        failures.append(f"{plural(changed_instances, 'instance')} {'differs' if changed_instances == 1 else 'differ'} ({kinds})")

    # layers
    kit_names = read_layer_map(args.layer_map, result)
    flow_names = read_technology_map(args.technology, result)
    old = Stream(args.old_gds, result)
    new = Stream(args.new_gds, result)
    if old.layout.dbu != new.layout.dbu:
        result.fail_to_run(f"database units differ: {old.layout.dbu} and {new.layout.dbu} um")
    if old.tops != new.tops:
        failures.append(f"top cells differ: {' '.join(old.tops)} and {' '.join(new.tops)}")
    names = dict(flow_names)
    names.update(kit_names)
    old_names = {**names, **name_blockage_layer(old, old_blockages, names, result)}
    new_names = {**names, **name_blockage_layer(new, new_blockages, names, result)}
    unnamed = sorted((old.used_layers() - old_names.keys()) | (new.used_layers() - new_names.keys()))
    if unnamed:
        failures.append("no name for layer " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
    names = {**old_names, **new_names}
    layers = old.used_layers() | new.used_layers()
    result.figure("layers", len(layers))
    from_flow = sorted(layer for layer in layers if layer not in kit_names and layer in flow_names)
    from_def = sorted(layer for layer in layers if layer not in kit_names and layer not in flow_names and layer in names)
    result.note(f"{len(layers)} layers compared, {len(layers) - len(from_flow) - len(from_def) - len(unnamed)} named by the kit's layer map"
                + "".join(f", {layer[0]}/{layer[1]} {names[layer][0]} by the platform's technology" for layer in from_flow)
                + "".join(f", {layer[0]}/{layer[1]} {names[layer][0]} by the DEF's placement blockages" for layer in from_def))

    def mask(layer):
        return names[layer][0] if layer in names else f"{layer[0]}/{layer[1]}"

    # cell by cell, weighted by how often each cell is placed
    added = Counter()
    removed = Counter()
    cell_lines = []
    only_old = sorted(old.shapes.keys() - new.shapes.keys())
    only_new = sorted(new.shapes.keys() - old.shapes.keys())
    if only_old:
        cell_lines.append(f"cells only in the old layout: {' '.join(only_old[:args.show])}")
    if only_new:
        cell_lines.append(f"cells only in the new layout: {' '.join(only_new[:args.show])}")
    placed_off_mask = set()
    for cell in sorted(old.shapes.keys() & new.shapes.keys()):
        for layer in sorted(old.shapes[cell].keys() | new.shapes[cell].keys()):
            old_keys = old.shapes[cell].get(layer, Counter())
            new_keys = new.shapes[cell].get(layer, Counter())
            if old_keys == new_keys:
                continue
            more = sum((new_keys - old_keys).values())
            fewer = sum((old_keys - new_keys).values())
            added[layer] += more * new.placements[cell]
            removed[layer] += fewer * old.placements[cell]
            cell_lines.append(f"{cell} {mask(layer)} {layer[0]}/{layer[1]}: +{more} -{fewer} shapes")
        if old.instances[cell] == new.instances[cell]:
            continue
        for stream, instances, side in ((new, new.instances[cell] - old.instances[cell], added),
                                        (old, old.instances[cell] - new.instances[cell], removed)):
            for (child, _, repeat), count in instances.items():
                repeat *= count * stream.placements[cell]
                layers = {layer for layer, number in stream.flat_counts[child].items() if number}
                if not layers or any(mask(layer) not in args.allowed for layer in layers):
                    placed_off_mask.add(child)
                for layer in layers:
                    side[layer] += stream.flat_counts[child][layer] * repeat
        more = sum((new.instances[cell] - old.instances[cell]).values())
        fewer = sum((old.instances[cell] - new.instances[cell]).values())
        cell_lines.append(f"{cell} instances: +{more} -{fewer}")
    if placed_off_mask:
        failures.append(f"{plural(len(placed_off_mask), 'cell')} beyond the allowed masks placed or unplaced")

    # changed masks
    by_mask = defaultdict(lambda: [Counter(), Counter()])
    for layer in added.keys() | removed.keys():
        by_mask[mask(layer)][0][layer] += added[layer]
        by_mask[mask(layer)][1][layer] += removed[layer]
    outside = sorted(name for name in by_mask if name not in args.allowed)
    print(f"masks changed: {len(by_mask)}")
    print(f"  {'mask':14} {'layers':22} {'added':>9} {'removed':>9}  allowed")
    for name in sorted(by_mask):
        more, fewer = by_mask[name]
        layers = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(more.keys() | fewer.keys()))
        print(f"  {name:14} {layers:22} {sum(more.values()):>9} {sum(fewer.values()):>9}  {'yes' if name in args.allowed else 'no'}")
        result.figure(f"mask_{name}", {"added": sum(more.values()), "removed": sum(fewer.values())})
    print(f"cell differences: {len(cell_lines)}")
    for line in cell_lines[:args.show]:
        print(f"  {line}")
    if len(cell_lines) > args.show:
        print(f"  ... {len(cell_lines) - args.show} more")
    if placed_off_mask:
        print(f"cells beyond the allowed masks, placed or unplaced: {len(placed_off_mask)}")
        print("  " + " ".join(sorted(placed_off_mask)[:args.show]) + (" ..." if len(placed_off_mask) > args.show else ""))
    if outside:
        failures.append(f"{plural(len(outside), 'mask')} changed outside {' '.join(args.allowed)}: {' '.join(outside)}")

    seconds = time.monotonic() - start
    result.figure("masks_changed", sorted(by_mask))
    result.figure("masks_outside", outside)
    result.figure("cell_differences", len(cell_lines))
    result.figure("seconds", round(seconds, 1))
    if failures:
        result.finish(False, "; ".join(failures))
    changed = " ".join(sorted(by_mask)) or "none"
    result.finish(True, f"same {len(new_components)} instances, masks changed: {changed} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
