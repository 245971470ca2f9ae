#!/usr/bin/env python3
import argparse
import collections
import re
import resource
import sys
import time

import klayout.db as db

from check_report import report, verdict

# Every layer below M1 routing belongs to the base masks: wells, fins, gates and their cut, active,
# implants and thresholds, the local interconnect, V0 and the cell boundary. ASAP7 draws its M0 level
# as LIG (gate) and LISD (source and drain). A layer is base when the first word of its name is here.
BASE_LAYERS = ("well", "P_SUB", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "SDT",
               "LIG", "LISD", "V0", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "BOUNDARY")

# The DEF reader writes placement blockages on a layer that the technology's map leaves without a
# number, and the GDS merge numbered it 31/0.
MERGE_LAYERS = {(31, 0): "PLACEMENT_BLK"}


# LAYER NAMES
def read_names(properties, technology):
    names = {}
    with open(properties) as handle:
        text = handle.read()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.+?)\s*</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)@", entry)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    with open(technology) as handle:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
            names.setdefault((int(layer), int(datatype)), name)
    for key, name in MERGE_LAYERS.items():
        names.setdefault(key, name)
    absent = [name for name in BASE_LAYERS if not any(found.split()[0] == name for found in names.values())]
    if absent:
        raise ValueError(f"no layer named {', '.join(absent)} in {properties} or {technology}")
    return names


def read_gds(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"{path}: {error}")
    if not layout.has_cell(top):
        raise ValueError(f"{path} has no cell {top}")
    return layout


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# SHAPES
# Polygons, boxes and paths are compared as polygons, exactly and without merging, and a shape drawn
# twice on one side counts once among the removed or added. Texts are counted by string and place.
def flat_region(layout, top, index):
    if index is None:
        return db.Region()
    region = db.Region(layout.cell(top).begin_shapes_rec(index))
    region.merged_semantics = False
    return region


def flat_texts(layout, top, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((text.string, text.x, text.y)
                               for text in db.Texts(layout.cell(top).begin_shapes_rec(index)).each())


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files shape by shape on every layer.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--layer-map", required=True, help="KLayout technology (.lyt) with the DEF layer map")
    args = parser.parse_args()
    start = time.time()
    try:
        names = read_names(args.layers, args.layer_map)
        old = read_gds(args.old, args.top)
        new = read_gds(args.new, args.top)
    except (OSError, ValueError) as error:
        print(f"MISS cannot read: {error}")
        return 2
    print(f"info old: {args.old}")
    print(f"info new: {args.new}")

    old_layers, new_layers = layers_of(old), layers_of(new)
    rows = []
    for key in sorted(set(old_layers) | set(new_layers)):
        old_index, new_index = old_layers.get(key), new_layers.get(key)
        old_shapes, new_shapes = flat_region(old, args.top, old_index), flat_region(new, args.top, new_index)
        if old_shapes.count() or new_shapes.count():
            rows.append((key, "shapes", old_shapes.count(), new_shapes.count(),
                         old_shapes.not_in(new_shapes).count(), new_shapes.not_in(old_shapes).count()))
        del old_shapes, new_shapes
        old_texts, new_texts = flat_texts(old, args.top, old_index), flat_texts(new, args.top, new_index)
        if old_texts or new_texts:
            rows.append((key, "texts", old_texts.total(), new_texts.total(),
                         (old_texts - new_texts).total(), (new_texts - old_texts).total()))

    # TABLE
    print(f"{'layer':<8} {'name':<18} {'kind':<7} {'old':>10} {'new':>10} {'removed':>8} {'added':>8}")
    for (layer, datatype), kind, old_count, new_count, removed, added in rows:
        name = names.get((layer, datatype), "?")
        print(f"{f'{layer}/{datatype}':<8} {name:<18} {kind:<7} {old_count:>10} {new_count:>10} "
              f"{removed:>8} {added:>8}")

    # VERDICT
    unnamed = sorted({f"{layer}/{datatype}" for (layer, datatype), *_ in rows if (layer, datatype) not in names})
    changed = [(key, kind, removed, added) for key, kind, _, _, removed, added in rows if removed or added]
    base = [f"{key[0]}/{key[1]} {names[key]} {kind} -{removed} +{added}" for key, kind, removed, added in changed
            if key in names and names[key].split()[0] in BASE_LAYERS]
    other = [f"{key[0]}/{key[1]} {names.get(key, '?')} {kind}" for key, kind, _, _ in changed
             if key not in names or names[key].split()[0] not in BASE_LAYERS]
    base_shapes = sum(row[2] for row in rows if row[0] in names and names[row[0]].split()[0] in BASE_LAYERS)
    print(f"info layers changed outside the base: {len(other)}{'  ' + ', '.join(other) if other else ''}")
    print(f"info time {time.time() - start:.0f} s, peak memory "
          f"{resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024:.0f} MB")
    report("base_layer_shapes_in_old", base_shapes, base_shapes > 0)
    report("unnamed_layers", len(unnamed), not unnamed, ", ".join(unnamed))
    report("base_layers_changed", len(base), not base, "; ".join(base))
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
