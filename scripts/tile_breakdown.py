#!/usr/bin/env python3

import argparse
import csv
import json
import sys
from collections import Counter, defaultdict

ORDER = [
    ("hold chain", "hold and delay cells, chain inputs"),
    ("hold scan", "hold and delay cells, scan inputs"),
    ("hold corner", "hold and delay cells, corner ports"),
    ("hold control", "hold and delay cells, reset and scan enable"),
    ("hold other", "hold and delay cells, other ports"),
    ("hold internal", "hold and delay cells, internal"),
    ("clock tree", "clock tree buffers"),
    ("clock gates", "clock gates"),
    ("registers gated", "registers behind a clock gate"),
    ("registers ungated", "registers on the free clock"),
    ("logic", "logic"),
    ("layout buffers", "layout buffers"),
    ("scan enable tree", "scan enable tree"),
    ("antenna diodes", "antenna diodes"),
    ("spares", "spares"),
    ("fill", "fill"),
]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description="Split the tile's cell area and power by group.")
    parser.add_argument("--groups", required=True, help="TSV of instance, cell, area_um2, group")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--hold-delay", required=True, help="TSV of each chain and scan input's shortest path at the fast corner")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    arguments = parser.parse_args()

    power = {row["instance"]: float(row["total_w"]) * 1e3 for row in read_tsv(arguments.power)}
    figures = json.load(open(arguments.report))["figures"]

    count = Counter()
    area = defaultdict(float)
    milliwatts = defaultdict(float)
    cells = defaultdict(Counter)
    missing = []
    for row in read_tsv(arguments.groups):
        name = row["instance"].replace("\\", "")
        group = row["group"]
        if group not in dict(ORDER):
            sys.exit(f"tile_breakdown: unknown group '{group}' of {name}")
        if name not in power:
            missing.append(name)
            continue
        count[group] += 1
        area[group] += float(row["area_um2"])
        milliwatts[group] += power.pop(name)
        if group.startswith("hold"):
            cells[group][row["cell"]] += 1
    if missing or power:
        sys.exit(f"tile_breakdown: {len(missing)} instances without power, {len(power)} powered instances without a group")

    # TOTALS
    # Fill is outside sign-off's cell area, and every other group is inside it.
    cell_area = sum(area[group] for group, _ in ORDER if group != "fill")
    total_mw = sum(milliwatts.values())
    if abs(cell_area - figures["cell_area_um2"]) > 0.5:
        sys.exit(f"tile_breakdown: groups hold {cell_area:.1f} um2, sign-off {figures['cell_area_um2']:.1f}")
    if abs(total_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        sys.exit(f"tile_breakdown: groups draw {total_mw:.3f} mW, sign-off {figures['power_mw']:.3f}")

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - group", "     - cells", "     - area (um2)",
             "     - share of cell area (%)", "     - power (mW)", "     - share of power (%)"]
    for group, title in ORDER:
        if not count[group]:
            continue
        share = "" if group == "fill" else f"{100 * area[group] / cell_area:.1f}"
        lines += [f"   * - {title}", f"     - {count[group]:,}", f"     - {area[group]:,.0f}", f"     - {share}",
                  f"     - {milliwatts[group]:.3f}", f"     - {100 * milliwatts[group] / total_mw:.1f}"]
    lines += ["   * - **cell area and power**", f"     - {sum(count[g] for g, _ in ORDER if g != 'fill'):,}",
              f"     - **{cell_area:,.0f}**", "     - 100.0", f"     - **{total_mw:.3f}**", "     - 100.0", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - hold group", "     - cells by type"]
    for group, title in ORDER:
        if cells[group]:
            types = ", ".join(f"{cell.removeprefix('sg13g2_')} {number}" for cell, number in sorted(cells[group].items()))
            lines += [f"   * - {title.removeprefix('hold and delay cells, ')}", f"     - {types}"]

    # SHORTEST PATHS
    paths = read_tsv(arguments.hold_delay)
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - inputs", "     - ports", "     - hold cells a path",
              "     - hold delay a path (ns)", "     - worst hold slack (ns)", "     - mean hold slack (ns)"]
    for title, scan in (("chain inputs", False), ("scan inputs", True)):
        rows = [row for row in paths if row["port"].startswith("scan_in") == scan]
        if not rows:
            sys.exit(f"tile_breakdown: no {title} in {arguments.hold_delay}")
        mean = lambda key: sum(float(row[key]) for row in rows) / len(rows)
        lines += [f"   * - {title}", f"     - {len(rows)}", f"     - {mean('hold_cells'):.2f}", f"     - {mean('hold_delay_ns'):.3f}",
                  f"     - {min(float(row['slack_ns']) for row in rows):.3f}", f"     - {mean('slack_ns'):.3f}"]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
