#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

DELAY_CELL = "sg13g2_dlygate4sd3_1"
STAGES = 2


def main():
    parser = argparse.ArgumentParser(description="Copy a top netlist with a tile's clock pin fed through delay cells in series.")
    parser.add_argument("netlist", type=Path, help="the top's routed netlist")
    parser.add_argument("tile", help="tile instance, such as u_tile1")
    parser.add_argument("out", type=Path, help="altered netlist")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    pattern = re.compile(rf"^( *)allier_tile +{re.escape(arguments.tile)} +\(\.clk\(([A-Za-z_][\w$]*)\),", re.MULTILINE)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        print(f"plant: {len(found)} instances of allier_tile {arguments.tile} with .clk first, expected 1", file=sys.stderr)
        return 1
    match = found[0]
    indent, clock = match.group(1), match.group(2)

    # NEW CELLS AND NETS
    cells = [f"{arguments.tile}_clock_delay_{stage}" for stage in range(STAGES)]
    nets = [f"{arguments.tile}_clock_delayed_{stage}" for stage in range(STAGES)]
    for name in cells + nets:
        if re.search(rf"\b{re.escape(name)}\b", text):
            print(f"plant: {name} is already in {arguments.netlist}", file=sys.stderr)
            return 1
    lines = [f"{indent}wire {net};\n" for net in nets]
    for cell, source, net in zip(cells, [clock] + nets[:-1], nets):
        lines.append(f"{indent}{DELAY_CELL} {cell} (.A({source}), .X({net}));\n")

    # TILE ON THE LAST STAGE
    start, end = match.span()
    instance = match.group(0).replace(f".clk({clock})", f".clk({nets[-1]})")
    arguments.out.write_text(text[:start] + "".join(lines) + instance + text[end:])
    print(f"plant: {arguments.tile}/clk from {clock} through {STAGES} {DELAY_CELL} ({' '.join(cells)}), written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
