#!/usr/bin/env python3

import argparse
import csv
import re
import sys

# Instance names as the flow's stages give them. Synthesis's own cells and the cells that repair
# rebuilds (remap<n>) fall to logic.
GROUPS = [
    ("fill", r"FILLER_.*|.*fill.*"),
    ("clock buffers", r"clkbuf_.*|clkload.*|reset_trunk_.*"),
    ("hold cells", r"hold\d+|hold_class\d+"),
    ("repair buffers", r"rebuffer\d+|fanout\d+|load_slew\d+|input\d+|output\d+|max_cap\d+|wire\d+|split\d+|"
                       r"max_length\d+|scan_enable_.*"),
    ("antenna diodes", r"tile_antenna_.*|ANTENNA_.*|antenna_.*|port_diode_?\d*"),
    ("spares", r"spare_.*"),
]


def group_of(name, cell):
    if re.fullmatch(r"sg13g2_(fill|decap)_\d+", cell):
        return "fill"
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return "logic"


def read(path):
    totals = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["block"] == "1":
                continue
            group = group_of(row["instance"], row["cell"])
            count, area = totals.get(group, (0, 0.0))
            totals[group] = (count + 1, area + float(row["area_um2"]))
    if not totals:
        raise SystemExit(f"{path}: no standard cells")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Cell area of a layout by group, macros and fill aside.")
    parser.add_argument("--layout", nargs=2, action="append", required=True, metavar=("NAME", "TSV"))
    args = parser.parse_args()

    layouts = [(name, read(path)) for name, path in args.layout]
    order = ["logic", "clock buffers", "repair buffers", "hold cells", "antenna diodes", "spares"]
    print("group\t" + "\t".join(name for name, _ in layouts))
    for group in order:
        print(group + "\t" + "\t".join(f"{totals.get(group, (0, 0.0))[1]:.0f}" for _, totals in layouts))
    print("cell area\t" + "\t".join(f"{sum(area for group, (_, area) in totals.items() if group != 'fill'):.0f}"
                                     for _, totals in layouts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
