#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

# GDS layers of the kit, metal and the via below it
STAGES = [("Metal2", [8, 19, 10]), ("Metal3", [29, 30]), ("Metal4", [49, 50])]
PIN_LAYERS = {"Metal2": 10, "Metal3": 30}
DIODE = "sg13g2_antennanp"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+\s*)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             text, re.M):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        if "+ DIRECTION INPUT" not in block:
            continue
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not shape or not place:
            sys.exit(f"port_diode_stages: pin {block.split()[0]} has no shape or place")
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        centre = db.Point(int(place.group(1)) + (x1 + x2) // 2, int(place.group(2)) + (y1 + y2) // 2)
        pins[block.split()[0]] = (shape.group(1), centre)

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        ports = [pin for kind, pin in connections if kind == "PIN" and pin in pins]
        if ports:
            nets[ports[0]] = [(cell, pin) for cell, pin in connections if cell != "PIN"]
    return units, cells, pins, nets


def pin_point(lef, cells, units, cell, pin):
    master, x, y, orient = cells[cell]
    macro = lef[lef.index(f"MACRO {master}\n"):]
    macro = macro[:macro.index(f"END {master}\n")]
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro).groups())
    port = macro[macro.index(f"PIN {pin}\n"):]
    x1, y1, x2, y2 = (float(value) for value in re.search(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", port).groups())
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    if orient not in ("N", "S", "FN", "FS"):
        sys.exit(f"port_diode_stages: {cell} is turned {orient}")
    if orient in ("S", "FN"):
        centre_x = width - centre_x
    if orient in ("S", "FS"):
        centre_y = height - centre_y
    return db.Point(round(x + centre_x * units), round(y + centre_y * units))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the cells' LEF")
    parser.add_argument("--top", default="allier_tile")
    args = parser.parse_args()

    units, cells, pins, nets = read_def(args.def_file)
    lef = open(args.lef).read()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"port_diode_stages: no cell {args.top} in {args.gds}")

    # CONNECTIVITY BY STAGE
    # Each stage holds the metal up to its own layer, as the antenna rules count it. A gate is
    # protected if its diode joins it no later than the pin does, or the pin's own layer.
    extracted = []
    layers = []
    for name, numbers in STAGES:
        layers += numbers
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        regions = {number: netlist.make_layer(layout.layer(number, 0), str(number)) for number in layers}
        for region in regions.values():
            netlist.connect(region)
        for lower, upper in zip(layers, layers[1:]):
            netlist.connect(regions[lower], regions[upper])
        netlist.extract_netlist()
        extracted.append((name, netlist, regions))

    def first_stage(point, other_layer, other_point):
        for index, (name, netlist, regions) in enumerate(extracted):
            if other_layer not in regions:
                continue
            here = netlist.probe_net(regions[8], point)
            there = netlist.probe_net(regions[other_layer], other_point)
            if here is not None and there is not None and here.cluster_id == there.cluster_id:
                return index
        return len(extracted)

    # PORTS
    stage_names = [name for name, _ in STAGES] + ["never"]
    counts = {}
    open_gates = []
    for port, connections in sorted(nets.items()):
        layer, centre = pins[port]
        gates = [entry for entry in connections if cells[entry[0]][0] != DIODE]
        diodes = [entry for entry in connections if cells[entry[0]][0] == DIODE]
        if not gates:
            sys.exit(f"port_diode_stages: {port} reaches no gate")
        for cell, pin in gates:
            point = pin_point(lef, cells, units, cell, pin)
            joined = min([first_stage(point, 8, pin_point(lef, cells, units, *diode)) for diode in diodes],
                         default=len(extracted))
            reached = first_stage(point, PIN_LAYERS[layer], centre)
            exposed = max(reached, [name for name, _ in STAGES].index(layer))
            key = (layer, stage_names[joined], stage_names[reached])
            counts[key] = counts.get(key, 0) + 1
            if joined > exposed:
                open_gates.append(f"{port} ({cell}): diode by {stage_names[joined]}, pin by {stage_names[reached]}")

    # REPORT
    for (layer, joined, reached), count in sorted(counts.items()):
        print(f"{count:4d} gates behind {layer} pins: diode joined by {joined}, pin reached by {reached}")
    total = sum(counts.values())
    print(f"{total - len(open_gates)} of {total} gates have their diode no later than their pin")
    for line in open_gates[:20]:
        print(f"  open: {line}")
    return 1 if open_gates or not total else 0


if __name__ == "__main__":
    sys.exit(main())
