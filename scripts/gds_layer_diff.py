#!/usr/bin/env python3
"""Lists the layers on which two GDS files of one design differ.

    gds_layer_diff.py --before A.gds --after B.gds --top TOP --map LAYERS.map

Compares the top cell's own shapes layer by layer, and the cells that it places (name,
transformation), so a change of metal alone shows only on its wiring layers and its vias'
cells. Subcells are not opened: a standard cell or macro that moved shows as a placement.
With --allow-layer and --allow-cell, anything else that differs fails.
"""

import argparse
import fnmatch
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and not line.startswith("#"):
            names[(int(words[2]), int(words[3]))] = words[0]
    return names


def shapes(layout, cell, index):
    found = []
    iterator = cell.shapes(index).each()
    for shape in iterator:
        found.append(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map, for names")
    parser.add_argument("--allow-layer", action="append", default=[], help="a layer name that may change")
    parser.add_argument("--allow-cell", action="append", default=[], help="a pattern of placed cells (vias) that may change")
    args = parser.parse_args()
    names = layer_names(args.map)

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds_layer_diff: no cell {args.top} in {path}")
        layouts.append((layout, top))

    keys = set()
    for layout, top in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = 0
    problems = []
    for key in sorted(keys):
        counts = []
        for layout, top in layouts:
            index = layout.find_layer(key[0], key[1])
            counts.append(sorted(shapes(layout, top, index)) if index is not None else [])
        before, after = counts
        if before != after:
            removed = len(set(before) - set(after))
            added = len(set(after) - set(before))
            name = names.get(key, "")
            print(f"layer {key[0]}/{key[1]} {name}: {len(before)} shapes before, {len(after)} after, "
                  f"{removed} removed, {added} added")
            changed += 1
            if name not in args.allow_layer:
                problems.append(f"layer {key[0]}/{key[1]} {name or 'without a name'} changed")

    # Vias come as placed cells, so the cut layers show here, by the via cell's name.
    placements = []
    for layout, top in layouts:
        placements.append({f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in top.each_inst()})
    differ = {}
    for side, found in (("removed", placements[0] - placements[1]), ("added", placements[1] - placements[0])):
        for placement in found:
            cell = placement.split()[0]
            differ.setdefault(cell, {"removed": 0, "added": 0})[side] += 1
    for cell, count in sorted(differ.items()):
        print(f"cell {cell}: {count['removed']} placements removed, {count['added']} added")
        if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.allow_cell):
            problems.append(f"placements of {cell} changed")
    print(f"placements: {len(placements[0])} before, {len(placements[1])} after")
    print(f"layers changed: {changed}, placed cells changed: {len(differ)}")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"MASKS {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
