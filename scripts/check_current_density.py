#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path

import supply_def

BUCKET = 20.0  # um


def read_technology(path):
    """Layers in order with type, least width and DC current density (mA/um, or mA a cut)."""
    layers = []
    layer = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "width": None, "density": None}
            continue
        if words == ["END", layer["name"]]:
            layers.append(layer)
            layer = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        words, statement = statement[:-1], []
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if len(words) != 3:
                raise ValueError(f"{path}: {layer['name']} gives its current density as a table")
            layer["density"] = float(words[2])
    return layers


def buckets_of(box, size):
    for column in range(int(box[0] // size), int(box[2] // size) + 1):
        for row in range(int(box[1] // size), int(box[3] // size) + 1):
            yield column, row


class Index:
    """Boxes by layer in square buckets, for finding those at a point."""

    def __init__(self, size):
        self.size = size
        self.cells = {}

    def add(self, layer, box, value):
        for key in buckets_of(box, self.size):
            self.cells.setdefault((layer, key), []).append((box, value))

    def at(self, layer, x, y, margin):
        found = []
        for box, value in self.cells.get((layer, (int(x // self.size), int(y // self.size))), []):
            if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                found.append((box, value))
        return found


def keep(entries, entry, count=4):
    """The few worst entries, in a short list."""
    if len(entries) < count:
        entries.append(entry)
    elif entry[0] > min(entries)[0]:
        entries.remove(min(entries))
        entries.append(entry)


def describe(entry, technology):
    ratio, layer, size, milliamps, x, y = entry
    limit = technology[layer]["density"]
    if technology[layer]["type"] == "CUT":
        return (f"{100 * ratio:.1f} % of the limit, {layer} {size} cuts, {milliamps:.3f} mA, "
                f"{milliamps / size:.3f} mA a cut of {limit} at ({x:.2f}, {y:.2f})")
    return (f"{100 * ratio:.1f} % of the limit, {layer} {size:.2f} um wide, {milliamps:.3f} mA, "
            f"{milliamps / size:.3f} mA/um of {limit} at ({x:.2f}, {y:.2f})")


def main():
    parser = argparse.ArgumentParser(description="Hold every supply segment and via of an IR-drop solution to the technology's DC current density.")
    parser.add_argument("--current", action="append", required=True, help="NET.current.csv of sign-off's ir check (amperes)")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the solution was made on")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for supply pins inside macros")
    parser.add_argument("--near", default="RM_IHPSG13_", help="masters whose surroundings are reported apart (the SRAMs)")
    parser.add_argument("--halo", type=float, default=20.0, help="how far beside those macros counts as near, um")
    arguments = parser.parse_args()

    layers = read_technology(arguments.tech_lef)
    order = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    technology = {layer["name"]: layer for layer in layers}
    missing = [name for name in order if technology[name]["density"] is None and name != "Cont"]
    if missing:
        print(f"CURRENT DENSITY FAIL: no DCCURRENTDENSITY for {' '.join(missing)}")
        return 1

    # SHAPES
    unit = 1.0 / supply_def.units(arguments.def_file)
    wires, placed_vias = supply_def.special_wiring(arguments.def_file)
    definitions = supply_def.via_definitions(arguments.def_file)
    shapes = Index(BUCKET)
    for net, layer, box, width, axis in wires:
        shapes.add(layer, tuple(value * unit for value in box), (width * unit, axis))
    macros = supply_def.read_macros(arguments.lef)
    near = []
    for name, master, status, x, y, orientation in supply_def.components(arguments.def_file):
        if master not in macros:
            continue
        width, height = macros[master]["size"]
        for layer, box in macros[master]["supply"]:
            placed = supply_def.place_box(box, x * unit, y * unit, width, height, orientation)
            across = min(placed[2] - placed[0], placed[3] - placed[1])
            shapes.add(layer, placed, (across, "x" if placed[2] - placed[0] >= placed[3] - placed[1] else "y"))
        if master.startswith(arguments.near):
            near.append((x * unit - arguments.halo, y * unit - arguments.halo,
                         x * unit + width + arguments.halo, y * unit + height + arguments.halo))
    vias = Index(BUCKET)
    for net, name, x, y in placed_vias:
        definition = definitions[name]
        cut = next(layer for layer in definition["shapes"] if technology.get(layer, {}).get("type") == "CUT")
        cuts = definition["cuts"] or len(definition["shapes"][cut])
        boxes = definition["shapes"][cut]
        box = (min(box[0] for box in boxes) + x, min(box[1] for box in boxes) + y,
               max(box[2] for box in boxes) + x, max(box[3] for box in boxes) + y)
        vias.add(cut, tuple(value * unit for value in box), cuts)

    # SEGMENTS AND VIAS
    failed = 0
    for path in arguments.current:
        net = Path(path).name.split(".")[0]
        if not Path(path).is_file():
            print(f"FAIL  {net}: no {path}")
            failed += 1
            continue
        worst = {"all": [], "near": []}
        by_layer = {}
        counts = {"segments": 0, "vias": 0, "guessed segments": 0, "guessed vias": 0, "over": 0}
        with open(path) as table:
            for row in csv.DictReader(table):
                layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
                x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                milliamps = abs(float(row["Current"])) * 1000.0
                if layer0 == layer1:
                    counts["segments"] += 1
                    axis = "x" if y0 == y1 and x0 != x1 else "y" if x0 == x1 and y0 != y1 else None
                    first = shapes.at(layer0, x0, y0, 0.005)
                    second = shapes.at(layer0, x1, y1, 0.005)
                    across = lambda box, value: value[0] if axis in (None, value[1]) else min(box[2] - box[0], box[3] - box[1])
                    common = {id(box) for box, value in second}
                    widths = [across(box, value) for box, value in first if id(box) in common]
                    if widths:
                        width = max(widths)
                    elif first and second:
                        # A segment from one shape into another, as across a cell's pin of several
                        # rectangles, gets the narrower of the two.
                        width = min(max(across(*shape) for shape in first), max(across(*shape) for shape in second))
                    else:
                        counts["guessed segments"] += 1
                        width = technology[layer0]["width"]
                    ratio = milliamps / width / technology[layer0]["density"]
                    entry = (ratio, layer0, width, milliamps, x0, y0)
                else:
                    counts["vias"] += 1
                    low, high = sorted((order.index(layer0), order.index(layer1)))
                    cut = next(name for name in order[low + 1:high] if technology[name]["type"] == "CUT")
                    found = []
                    for x, y in ((x0, y0), (x1, y1)):
                        for box, cuts in vias.at(cut, x, y, 2.0):
                            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                            found.append(((centre[0] - x) ** 2 + (centre[1] - y) ** 2, cuts))
                    if found:
                        cuts = min(found)[1]
                    else:
                        counts["guessed vias"] += 1
                        cuts = 1
                    ratio = milliamps / cuts / technology[cut]["density"]
                    entry = (ratio, cut, cuts, milliamps, x0, y0)
                keep(worst["all"], entry)
                by_layer[entry[1]] = max(by_layer.get(entry[1], entry), entry)
                if any(box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3] for box in near):
                    keep(worst["near"], entry)
                counts["over"] += ratio > 1.0
        print(f"      {net}: {counts['segments']} segments ({counts['guessed segments']} at the layer's least width, "
              f"no shape found), {counts['vias']} vias ({counts['guessed vias']} taken as one cut, no via found)")
        for scope, label in (("all", "anywhere"), ("near", f"within {arguments.halo:g} um of the SRAMs")):
            entries = sorted(worst[scope], reverse=True)
            if not entries:
                print(f"      {net} {label}: nothing")
                continue
            passed = entries[0][0] <= 1.0
            print(("PASS  " if passed else "FAIL  ") + f"{net} {label}: worst {describe(entries[0], technology)}")
            for entry in entries[1:4]:
                print(f"        {describe(entry, technology)}")
        print(f"      {net} by layer: " + ", ".join(f"{layer} {100 * by_layer[layer][0]:.1f} %"
                                                  for layer in order if layer in by_layer))
        if counts["over"]:
            print(f"FAIL  {net}: {counts['over']} segments and vias over the limit")
            failed += 1
        if not counts["segments"]:
            print(f"FAIL  {net}: no segments in {path}")
            failed += 1

    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
