#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys
from collections import Counter

AREA = {"sg13g2_buf_1": 7.2576, "sg13g2_buf_2": 9.072, "sg13g2_buf_4": 12.7008, "sg13g2_dlygate4sd1_1": 14.5152,
        "sg13g2_dlygate4sd2_1": 14.5152, "sg13g2_dlygate4sd3_1": 16.3296}
DELAY_CELLS = ("sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1", "sg13g2_buf_1")


def read_parts(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if len(rows) != 310:
        raise SystemExit(f"{path}: {len(rows)} branches, not 310")
    for row in rows:
        for key in ("slack_ns", "mean_ns", "launch_ns", "input_ns", "capture_ns", "uncertainty_ns", "crpr_ns", "library_ns",
                    "data_ns", "hold_ns"):
            row[key] = float(row[key])
        row["cells"] = [tuple(item.split(":")) for item in row["hold_cells"].split(",") if item]
        row["early"] = row["launch_ns"] + row["input_ns"] - row["mean_ns"]
        row["lag"] = row["capture_ns"] - row["mean_ns"]
        row["path"] = row["data_ns"] - row["launch_ns"] - row["input_ns"] - row["hold_ns"]
        row["need"] = row["hold_ns"] - row["slack_ns"]
    return rows


def read_names(path):
    with open(path, newline="") as file:
        return {row["instance"]: row["cell"] for row in csv.DictReader(file, delimiter="\t")}


def figure(values, worst=max):
    return f"{statistics.mean(values):+.3f} / {worst(values):+.3f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def cells_of(rows):
    """Each hold cell once, with its cell and whether it serves one register or both of its bit."""
    seen = {}
    for row in rows:
        for inst, cell, _ in row["cells"]:
            seen.setdefault(inst, {"cell": cell, "entries": set(), "port": row["port"]})["entries"].add(row["entry"])
    return seen


def fit(need, delays):
    """Cells that the route stage would string for a need: the longest first while it falls short,
    then the shortest that closes the rest."""
    chosen, left = [], need
    order = sorted(delays, key=delays.get, reverse=True)
    while left > 0:
        closing = [cell for cell in reversed(order) if delays[cell] >= left]
        cell = closing[0] if closing else order[0]
        chosen.append(cell)
        left -= delays[cell]
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Hold of the forward data branches by part, the cells that repair placed "
                                                 "and a prediction for a new early bound.")
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("NAME", "TSV"))
    parser.add_argument("--stages", nargs=2, action="append", default=[], metavar=("STAGE", "TSV"),
                        help="hold cell names of each stage of the layout of the first view, in flow order")
    parser.add_argument("--margin", type=float, required=True, help="the tree stage's hold margin (ns)")
    parser.add_argument("--relief", type=float, default=0.0, help="ns taken off every branch's need by a new early bound")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = [(name, read_parts(path)) for name, path in args.view]
    text = []

    # PARTS
    header = ["view", "entry", "early bound", "uncertainty", "capture after mean", "library hold", "path without repair",
              "need", "delay placed", "slack"]
    rows = []
    for name, parts in views:
        for entry in ("skid", "out"):
            branch = [row for row in parts if row["entry"] == entry]
            take = lambda key: [row[key] for row in branch]
            rows.append([name, entry, figure(take("early"), min), figure(take("uncertainty_ns")), figure(take("lag")),
                         figure(take("library_ns"), min), figure(take("path"), min), figure(take("need")),
                         figure(take("hold_ns")), figure(take("slack_ns"), min)])
    text += ["Parts of each branch's hold, mean / worst (ns)", "", table(header, rows)]

    # CELLS
    header = ["view", "cells", "area (um2)", "on both registers of a bit", "on one register"] + [cell.removeprefix("sg13g2_")
                                                                                           for cell in DELAY_CELLS]
    rows = []
    for name, parts in views:
        cells = cells_of(parts)
        kinds = Counter(value["cell"] for value in cells.values())
        both = sum(len(value["entries"]) == 2 for value in cells.values())
        area = sum(AREA[value["cell"]] for value in cells.values())
        rows.append([name, len(cells), f"{area:,.0f}", both, len(cells) - both] + [kinds.get(cell, 0) for cell in DELAY_CELLS])
    text += ["Hold cells on the forward data branches", "", table(header, rows)]

    # STAGES
    if args.stages:
        cells = cells_of(views[0][1])
        names = [(stage, read_names(path)) for stage, path in args.stages]
        first = Counter()
        for inst, value in cells.items():
            stage = next((stage for stage, found in names if inst in found), None)
            if stage is None:
                raise SystemExit(f"{inst} is in no stage's list")
            first[stage] += 1
        rows = [[stage, first.get(stage, 0), len(found)] for stage, found in names]
        text += [f"Stage at which each forward hold cell of {views[0][0]} first appears", "",
                 table(["stage", "forward hold cells added", "hold and delay cells in the layout"], rows)]

    # GAP
    name, parts = views[0]
    delays = {}
    for row in parts:
        for _, cell, delay in row["cells"]:
            delays.setdefault(cell, []).append(float(delay))
    delays = {cell: statistics.mean(values) for cell, values in delays.items() if cell in DELAY_CELLS}
    rows = []
    for entry in ("skid", "out"):
        branch = [row for row in parts if row["entry"] == entry]
        excess = [row["slack_ns"] - args.margin for row in branch]
        rows.append([entry, f"{statistics.mean(row['need'] for row in branch):.3f}",
                     f"{statistics.mean(row['hold_ns'] for row in branch):.3f}", f"{args.margin:.3f}",
                     f"{statistics.mean(excess):+.3f}"])
    text += [f"Delay placed against need in {name}, means (ns)", "",
             table(["entry", "need", "placed", "tree stage margin", "placed beyond need and margin"], rows)]

    # PREDICTION
    # One trunk string a bit serves both registers, so it is sized for the larger need.
    by_port = {}
    for row in parts:
        by_port.setdefault(row["port"], []).append(row)
    for relief in sorted({0.0, args.relief}):
        chosen = Counter()
        slacks = []
        for port, branches in by_port.items():
            need = max(row["need"] for row in branches) - relief + args.margin
            cells = fit(need, delays) if need > 0 else []
            chosen.update(cells)
            placed = sum(delays[cell] for cell in cells)
            slacks += [placed - (row["need"] - relief) for row in branches]
        area = sum(AREA[cell] * count for cell, count in chosen.items())
        kinds = ", ".join(f"{cell.removeprefix('sg13g2_')} {count}" for cell, count in sorted(chosen.items()))
        text += [f"Predicted with {relief:.2f} ns less need and the margin of {args.margin:.2f} ns: "
                 f"{sum(chosen.values())} cells, {area:,.0f} um2 ({kinds}), "
                 f"worst slack {min(slacks):+.3f} ns, mean {statistics.mean(slacks):+.3f} ns", ""]
    text.append("Mean fast delay of each cell on these branches: " +
                ", ".join(f"{cell.removeprefix('sg13g2_')} {delay:.3f} ns" for cell, delay in sorted(delays.items())))

    with open(args.out, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"forward hold report: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
