#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF abstract with every shape of one pin moved.")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    lines = arguments.lef.read_text().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif inside and words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            x0, y0, x1, y1 = values
            shifted = (x0 + arguments.dx, y0 + arguments.dy, x1 + arguments.dx, y1 + arguments.dy)
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT {' '.join(f'{value:.3f}' for value in shifted)} ;\n"
            moved += 1
    if not moved:
        print(f"plant: pin {arguments.pin} has no RECT in {arguments.lef}", file=sys.stderr)
        return 1
    arguments.out.write_text("".join(lines))
    print(f"plant: {moved} shapes of {arguments.pin} moved by ({arguments.dx:g}, {arguments.dy:g}) um into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
