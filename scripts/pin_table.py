#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap
from pathlib import Path

import check_abstract

BEGIN = ".. pin tables begin"
END = ".. pin tables end"
EDGES = ["west", "south", "east", "north", "notch, facing east", "notch, facing north",
         "notch, facing west", "notch, facing south"]


def along(edge, rect):
    """Position of a pin along its edge: y on an edge that faces east or west, x otherwise."""
    if edge in ("west", "east") or edge.endswith(("east", "west")):
        return "y", (rect[1] + rect[3]) / 2
    return "x", (rect[0] + rect[2]) / 2


def pitch_of(positions):
    steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
    return f"{steps.pop():.2f}" if len(steps) == 1 else "varies"


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def names(pins):
    """Port names in position order, with runs of consecutive bits of one bus written as a range."""
    runs = []
    for base, bit in pins:
        last = runs[-1] if runs else None
        if (last and bit is not None and last[0] == base and last[2] is not None
                and bit - last[2] == (last[3] or bit - last[2]) and abs(bit - last[2]) == 1):
            last[3] = bit - last[2]
            last[2] = bit
        else:
            runs.append([base, bit, bit, None])
    text = []
    for base, first, last, _ in runs:
        if first is None:
            text.append(f"``{base}``")
        elif first == last:
            text.append(f"``{base}[{first}]``")
        else:
            text.append(f"``{base}[{first}:{last}]``")
    return ", ".join(text)


def signal_rows(macro, outline):
    edges = {}
    for pin, data in macro["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        layer, rect, _ = data["shapes"][0]
        edge = check_abstract.edge_of(rect, outline, macro["size"])
        axis, position = along(edge, rect)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        edges.setdefault((edge, layer, axis), []).append((position, base, bit))

    # A row holds a run of pins at one pitch along one edge.
    rows = []
    for (edge, layer, axis), pins in edges.items():
        pins.sort()
        runs = [[pins[0]]]
        for pin in pins[1:]:
            run = runs[-1]
            step = round(pin[0] - run[-1][0], 3)
            if len(run) == 1 or step == round(run[1][0] - run[0][0], 3):
                run.append(pin)
            else:
                runs.append([pin])
        for run in runs:
            positions = [position for position, _, _ in run]
            span = f"{axis} = {positions[0]:.2f}" if len(run) == 1 else f"{axis} = {positions[0]:.2f} to {positions[-1]:.2f}"
            rows.append((EDGES.index(edge) if edge in EDGES else len(EDGES), positions[0],
                         [edge, names([(base, bit) for _, base, bit in run]), layer, str(len(run)), span,
                          pitch_of(positions) if len(run) > 1 else ""]))
    return [row for *_, row in sorted(rows, key=lambda row: row[:2])]


def supply_rows(macro):
    groups = {}
    for pin, data in macro["pins"].items():
        if data["use"] not in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1), _ in data["shapes"]:
            horizontal = x1 - x0 >= y1 - y0
            if horizontal:
                key = (pin, layer, "horizontal", round(y1 - y0, 3), f"x = {x0:.2f} to {x1:.2f}")
                groups.setdefault(key, []).append((y0 + y1) / 2)
            else:
                key = (pin, layer, "vertical", round(x1 - x0, 3), f"y = {y0:.2f} to {y1:.2f}")
                groups.setdefault(key, []).append((x0 + x1) / 2)
    rows = []
    for (pin, layer, direction, width, extent), centres in sorted(groups.items()):
        centres.sort()
        axis = "y" if direction == "horizontal" else "x"
        rows.append([f"``{pin}``", layer, direction, f"{width:.2f}", str(len(centres)), extent,
                     f"{axis} = {centres[0]:.2f} to {centres[-1]:.2f}", pitch_of(centres) if len(centres) > 1 else ""])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the pin and supply strap tables of a block from its LEF abstract.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--source", required=True, help="the layout that the abstract was written from, as the text names it")
    parser.add_argument("--update", help="reStructuredText file whose generated part is replaced; without it the tables are printed")
    args = parser.parse_args()

    try:
        macro = check_abstract.read_macro(args.lef, args.macro)
    except (check_abstract.AbstractError, OSError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    outline = [rect for layer, rect, _ in macro["obstructions"] if layer == check_abstract.OUTLINE_LAYER]
    outline = outline or [(0.0, 0.0) + macro["size"]]

    lines = [f"{BEGIN}: generated by scripts/pin_table.py, do not edit", ""]
    lines += textwrap.wrap(f"The two tables below are generated by ``scripts/pin_table.py`` from the abstract of "
                           f"{args.source}. Positions are pin centres in um from the block's origin.", 94)
    lines.append("")
    lines += table(["edge", "ports", "layer", "pins", "position (um)", "pitch (um)"], signal_rows(macro, outline),
                   [14, 30, 10, 6, 26, 8])
    lines.append("")
    lines += table(["net", "layer", "direction", "width (um)", "straps", "extent (um)", "centres (um)", "pitch (um)"],
                   supply_rows(macro), [8, 12, 12, 8, 8, 24, 24, 8])
    lines += ["", END]
    text = "\n".join(lines) + "\n"

    if not args.update:
        sys.stdout.write(text)
        return 0
    path = Path(args.update)
    document = path.read_text()
    start = document.find(BEGIN)
    stop = document.find(END)
    if start < 0 or stop < start:
        print(f"pin table: {path} has no '{BEGIN}' and '{END}' lines", file=sys.stderr)
        return 1
    path.write_text(document[:start] + text + document[stop + len(END) + 1:])
    print(f"pin table: {sum(1 for pin in macro['pins'])} pins of {args.macro} written into {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
