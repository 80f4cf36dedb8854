#!/usr/bin/env python3

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict

from tile_breakdown import ORDER

FORWARD = [
    ("skid registers", "forward buffer, skid entry registers"),
    ("out registers", "forward buffer, out entry registers"),
    ("skid multiplexer", "forward buffer, skid multiplexers"),
    ("out feedback multiplexer", "forward buffer, out feedback multiplexers"),
    ("out select multiplexer", "forward buffer, out select multiplexers"),
    ("clock gate", "forward buffer, clock gate"),
    ("clock branch", "forward buffer, clock branch"),
]
GOING = ("skid multiplexer", "out feedback multiplexer")
GATES = 40
BIN_NS = 0.01


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def read_loads(path):
    counts = None
    for line in open(path):
        match = re.search(r"LOADS \S*u_fwd_buffer\S* running (\d+) push (\d+) advance (\d+) skid (\d+) out (\d+)", line)
        if match:
            counts = dict(zip(("running", "push", "advance", "skid", "out"), map(int, match.groups())))
    for line in open(path):
        match = re.search(r"^checks \d+ errors (\d+) cycles (\d+)", line)
        if match and counts:
            if int(match.group(1)):
                sys.exit(f"forward_breakdown: the bench run in {path} has errors")
            counts["cycles"] = int(match.group(2))
            return counts
    sys.exit(f"forward_breakdown: no load counts of u_fwd_buffer in {path}")


def main():
    parser = argparse.ArgumentParser(description="Release 1.6 breakdown of the tile's forward buffer.")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--forward", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--hold-cells", required=True)
    parser.add_argument("--ready", required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--gate-area", type=float, required=True)
    parser.add_argument("--hold-goal", type=float, default=0.029)
    parser.add_argument("--route-target", type=float, default=0.08)
    parser.add_argument("--area-spread", type=float, required=True)
    parser.add_argument("--power-margin", type=float, required=True)
    parser.add_argument("--top-power-margin", type=float, required=True)
    parser.add_argument("--top-area-goal", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    power = {row["instance"]: row for row in read_tsv(arguments.power)}
    figures = json.load(open(arguments.report))["figures"]
    top = json.load(open(arguments.top_report))["figures"]
    forward = {row["instance"]: row for row in read_tsv(arguments.forward)}
    milliwatts = lambda name: float(power[name]["total_w"]) * 1e3

    # GROUPS
    count = Counter()
    area = defaultdict(float)
    drawn = defaultdict(float)
    for row in read_tsv(arguments.groups):
        name = row["instance"].replace("\\", "")
        group = row["group"]
        role = forward.get(name, {}).get("role")
        if role in dict(FORWARD):
            group = role
        if name not in power:
            sys.exit(f"forward_breakdown: {name} has no power")
        count[group] += 1
        area[group] += float(row["area_um2"])
        drawn[group] += milliwatts(name)
    titles = dict(FORWARD + ORDER)
    unknown = set(count) - set(titles)
    if unknown:
        sys.exit(f"forward_breakdown: unknown groups {sorted(unknown)}")
    cell_area = sum(area[group] for group in count if group != "fill")
    total_mw = sum(drawn.values())
    if abs(cell_area - figures["cell_area_um2"]) > 0.5:
        sys.exit(f"forward_breakdown: groups hold {cell_area:.1f} um2, sign-off {figures['cell_area_um2']:.1f}")
    if abs(total_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        sys.exit(f"forward_breakdown: groups draw {total_mw:.3f} mW, sign-off {figures['power_mw']:.3f}")

    lines = ["Groups", "------", ""]
    rows = []
    for group, title in FORWARD + ORDER:
        if count[group]:
            share = "" if group == "fill" else f"{100 * area[group] / cell_area:.1f}"
            rows.append([title, f"{count[group]:,}", f"{area[group]:,.0f}", share, f"{drawn[group]:.3f}",
                         f"{100 * drawn[group] / total_mw:.1f}"])
    rows.append(["**cell area and power**", f"{sum(count[g] for g in count if g != 'fill'):,}", f"**{cell_area:,.0f}**",
                 "100.0", f"**{total_mw:.3f}**", "100.0"])
    lines += table(["group", "cells", "area (um2)", "share of cell area (%)", "power (mW)", "share of power (%)"], rows)
    kinds = defaultdict(Counter)
    for row in forward.values():
        kinds[row["role"]][row["cell"].removeprefix("sg13g2_")] += 1
    rows = [[title.removeprefix("forward buffer, "), ", ".join(f"{cell} {number}" for cell, number in sorted(kinds[role].items()))]
            for role, title in FORWARD if role in kinds]
    selects = [row for row in forward.values() if row["role"] == "select buffers"]
    rows.append(["buffers that drive only multiplexers that go (inside logic and layout buffers above)",
                 f"{len(selects)} cells, {sum(float(row['area_um2']) for row in selects):,.0f} um2, "
                 f"{sum(milliwatts(row['instance']) for row in selects):.3f} mW"])
    lines += table(["forward buffer group", "cells by type"], rows)

    # HOLD
    delays = {row["cell"]: row for row in read_tsv(arguments.hold_cells)}
    hold_power = defaultdict(list)
    for row in read_tsv(arguments.groups):
        if row["group"] == "hold chain":
            hold_power[row["cell"]].append(milliwatts(row["instance"].replace("\\", "")))
    branches = read_tsv(arguments.hold)
    if len(branches) != 310:
        sys.exit(f"forward_breakdown: {len(branches)} branches, 310 expected")
    inverters = [float(row["inverter_ns"]) for row in branches if row["entry"] == "skid" and float(row["inverter_ns"]) > 0]
    inverter_ns = sum(inverters) / len(inverters)

    def repair(slack, target):
        cells = Counter()
        while slack < target:
            for cell, row in delays.items():
                if float(row["delay_ns"]) >= target - slack or cell == list(delays)[-1]:
                    cells[cell] += 1
                    slack += float(row["delay_ns"])
                    break
        return cells

    def cost(cells):
        cell_area = sum(number * float(delays[cell]["area_um2"]) for cell, number in cells.items())
        cell_mw = sum(number * sum(hold_power[cell]) / len(hold_power[cell]) for cell, number in cells.items())
        return sum(cells.values()), cell_area, cell_mw

    cases = {}
    for case, extra in (("predicted", 0.0), ("with an inverter back on the out entry", inverter_ns)):
        predicted = {}
        for row in branches:
            slack = float(row["slack_ns"]) - float(row["going_ns"]) + (extra if row["entry"] == "out" else 0.0)
            predicted[(row["port"], row["entry"])] = slack
        goal_cells = Counter()
        route_cells = Counter()
        for slack in predicted.values():
            goal_cells += repair(slack, arguments.hold_goal)
            route_cells += repair(slack, arguments.route_target)
        cases[case] = (predicted, goal_cells, route_cells)

    predicted, goal_cells, route_cells = cases["predicted"]
    rows = []
    for entry in ("skid", "out"):
        mine = [row for row in branches if row["entry"] == entry]
        slacks = [predicted[(row["port"], entry)] for row in mine]
        rows.append([f"{entry} entry", len(mine), f"{min(float(r['slack_ns']) for r in mine):+.3f}",
                     f"{sum(float(r['slack_ns']) for r in mine) / len(mine):+.3f}",
                     f"{sum(float(r['going_ns']) for r in mine) / len(mine):.3f}",
                     f"{max(float(r['going_ns']) for r in mine):.3f}", f"{min(slacks):+.3f}",
                     f"{sum(slacks) / len(slacks):+.3f}", sum(1 for s in slacks if s < arguments.hold_goal)])
    lines += ["Hold on the forward data branches", "---------------------------------", ""]
    lines += table(["branches", "count", "worst slack today (ns)", "mean slack today (ns)", "mean delay that goes (ns)",
                    "largest delay that goes (ns)", "worst predicted (ns)", "mean predicted (ns)",
                    f"under +{arguments.hold_goal:.3f} ns"], rows)
    rows = []
    for cell, row in delays.items():
        rows.append([cell, row["count"], row["delay_ns"], f"{float(row['area_um2']):.3f}",
                     f"{1e3 * sum(hold_power[cell]) / len(hold_power[cell]):.2f}" if hold_power[cell] else "n/a"])
    lines += table(["hold cell", "arcs on these paths", "mean fast delay (ns)", "area (um2)", "mean power in the chain group (uW)"], rows)

    edges = [round(-0.05 + BIN_NS * step, 6) for step in range(17)]
    histogram = Counter()
    for slack in predicted.values():
        if slack < edges[0]:
            histogram["below"] += 1
            continue
        histogram[min(int(math.floor((slack - edges[0]) / BIN_NS)), len(edges) - 2)] += 1
    rows = []
    if histogram["below"]:
        rows.append([f"below {edges[0]:+.2f}", histogram["below"], ""])
    for index in range(len(edges) - 1):
        low = edges[index]
        label = f"{low + 0.0:+.2f} to {round(low + BIN_NS, 6) + 0.0:+.2f}" if index < len(edges) - 2 else f"{low:+.2f} and above"
        skid = sum(1 for (port, entry), slack in predicted.items() if entry == "skid" and
                   (min(int(math.floor((slack - edges[0]) / BIN_NS)), len(edges) - 2) == index))
        rows.append([label, histogram[index], skid, histogram[index] - skid])
    lines += ["Predicted slack of the 310 branches at the fast corner:", ""]
    lines += table(["predicted slack (ns)", "branches", "skid", "out"], rows)

    rows = []
    for case, (predicted_case, goal_case, route_case) in cases.items():
        for target, cells in ((arguments.hold_goal, goal_case), (arguments.route_target, route_case)):
            number, cell_area, cell_mw = cost(cells)
            kinds_text = ", ".join(f"{cell.removeprefix('sg13g2_')} {n}" for cell, n in sorted(cells.items()))
            rows.append([case, f"+{target:.3f}", number, kinds_text, f"{cell_area:,.0f}", f"{cell_mw:.4f}"])
    lines += table(["case", "to (ns)", "hold cells", "by type", "area (um2)", "power (mW)"], rows)
    lines.append(f"Mean inverter arc of the skid multiplexers at the fast corner: {inverter_ns:.4f} ns.")
    lines.append("")

    # POWER OF THE GATED ENTRIES
    # A register's clock pin now toggles only on the cycles that its entry loads. Each new gate
    # is clocked by the forward clock and drives the wires of one leaf buffer of today's branch,
    # which is kept in the estimate.
    loads = read_loads(arguments.loads)
    pins = {row["instance"]: float(row["clock_pin_w"]) * 1e3 for row in read_tsv(arguments.registers)}
    clock_pin = {entry: sum(pins[name] for name, row in forward.items() if row["role"] == f"{entry} registers")
                 for entry in ("skid", "out")}
    ratio = {"skid": loads["push"] / loads["running"], "out": loads["advance"] / loads["running"]}
    saved_pins = sum(clock_pin[entry] * (1 - ratio[entry]) for entry in clock_pin)
    saved_mux = sum(drawn[group] for group in GOING)
    gate_name = next(name for name, row in forward.items() if row["role"] == "clock gate")
    leaves = [name for name, row in forward.items() if row["role"] == "clock branch" and name.startswith("clkbuf_leaf")]
    leaf_switching = sum(float(power[name]["switching_w"]) * 1e3 for name in leaves) / len(leaves)
    gate_internal = float(power[gate_name]["internal_w"]) * 1e3 * loads["running"] / loads["cycles"]
    per_gate = {entry: gate_internal + leaf_switching * ratio[entry] for entry in ratio}
    gates_mw = GATES // 2 * (per_gate["skid"] + per_gate["out"])
    goal_number, goal_area, goal_mw = cost(goal_cells)
    area_margin = arguments.area_spread + cost(route_cells)[1] - goal_area
    gate_area = GATES * arguments.gate_area
    tile_area = figures["cell_area_um2"] - area["skid multiplexer"] - area["out feedback multiplexer"] + gate_area + goal_area
    tile_mw = figures["power_mw"] - saved_pins - saved_mux + gates_mw + goal_mw
    tile_saving_mw = figures["power_mw"] - tile_mw
    area_goal = math.ceil((tile_area + area_margin) / 100) * 100
    power_goal = math.ceil((tile_mw + arguments.power_margin) * 1000) / 1000
    top_mw = top["power_mw"] - 4 * tile_saving_mw
    top_goal = math.ceil((top_mw + arguments.top_power_margin) * 100) / 100

    lines += ["Power of the gated entries", "--------------------------", ""]
    rows = [
        ["forward clock runs (cycles of the bench run)", f"{loads['running']:,} of {loads['cycles']:,}", ""],
        ["skid entry loads (push)", f"{loads['push']:,}", f"{100 * ratio['skid']:.1f}% of the forward clock"],
        ["out entry loads (advance)", f"{loads['advance']:,}", f"{100 * ratio['out']:.1f}% of the forward clock"],
        ["skid registers' clock pins today (mW)", f"{clock_pin['skid']:.4f}", f"{clock_pin['skid'] * ratio['skid']:.4f} gated"],
        ["out registers' clock pins today (mW)", f"{clock_pin['out']:.4f}", f"{clock_pin['out'] * ratio['out']:.4f} gated"],
        ["multiplexers that go (mW)", f"{saved_mux:.4f}", f"{area['skid multiplexer'] + area['out feedback multiplexer']:,.0f} um2"],
        [f"{GATES} clock gates (mW)", f"{gates_mw:.4f}",
         f"{1e3 * per_gate['skid']:.2f} uW a skid gate, {1e3 * per_gate['out']:.2f} uW an out gate"],
        ["hold cells added, to the tile's goal (mW)", f"{goal_mw:.4f}", f"{goal_number} cells, {goal_area:,.0f} um2"],
        ["**tile saving (mW)**", f"**{tile_saving_mw:.4f}**", f"{4 * tile_saving_mw:.3f} mW for four tiles"],
    ]
    lines += table(["item", "value", "note"], rows)

    # FWD_OUT_READY CONE
    ready = {row["item"]: row["value"] for row in read_tsv(arguments.ready)}
    lead = float(ready["gate_clock_ns"]) + float(ready["gate_setup_ns"]) - float(ready["register_setup_ns"])
    lines += ["Setup of the fwd_out_ready cone", "-------------------------------", ""]
    rows = [
        ["worst setup from fwd_out_ready to the out registers, slow corner (ns)", f"{float(ready['register_worst_ns']):+.3f}",
         ready["register_worst_end"].replace("$", "\\$")],
        ["median of the 155 out registers (ns)", f"{float(ready['register_median_ns']):+.3f}", ""],
        ["probe gate's CLK to GCLK delay (ns)", f"{float(ready['gate_clock_ns']):.3f}",
         f"on the wires of {ready['leaf_buffer']} ({ready['leaf_registers']} registers), whose own delay is "
         f"{float(ready['leaf_buffer_ns']):.3f} ns"],
        ["setup of the gate's enable (ns)", f"{float(ready['gate_setup_ns']):.3f}", "u_fwd_gate.u_cell"],
        ["setup of the out register (ns)", f"{float(ready['register_setup_ns']):.3f}", ""],
        ["lead of the gate (ns)", f"{lead:.3f}", ""],
        ["**estimated worst slack at a gate enable (ns)**", f"**{float(ready['register_worst_ns']) - lead:+.3f}**", ""],
    ]
    lines += table(["item", "value", "note"], rows)

    # GOALS
    lines += ["Goals", "-----", ""]
    rows = [
        ["allier_tile", "cell_area_um2", "max", f"{area_goal:.0f}", f"{figures['cell_area_um2']:,.0f}",
         f"{tile_area:,.0f} predicted, plus {area_margin:,.0f} um2"],
        ["allier_tile", "power_mw", "max", f"{power_goal:.3f}", f"{figures['power_mw']:.3f}",
         f"{tile_mw:.3f} predicted, plus {arguments.power_margin:.3f} mW"],
        ["allier_tile", "setup_slack_ns", "min", "0.030", f"{figures['setup_slack_ns']:+.3f}", "as release 1.4"],
        ["allier_tile", "hold_slack_ns", "min", "0.029", f"{figures['hold_slack_ns']:+.3f}", "as release 1.4"],
        ["allier_tile", "clock_skew_ns", "max", "0.170", f"{figures['clock_skew_ns']:.3f}", "as release 1.4"],
        ["allier_tile", "ir_drop_pct", "max", "0.060", f"{figures['ir_drop_pct']:.3f}", "as release 1.4"],
        ["allier_top", "cell_area_um2", "max", f"{arguments.top_area_goal:.0f}", f"{top['cell_area_um2']:,.0f}",
         "as release 1.4, the tiles are macros at the top"],
        ["allier_top", "power_mw", "max", f"{top_goal:.2f}", f"{top['power_mw']:.2f}",
         f"{top_mw:.2f} predicted, plus {arguments.top_power_margin:.2f} mW"],
        ["allier_top", "setup_slack_ns", "min", "0.150", f"{top['setup_slack_ns']:+.3f}", "as release 1.4"],
        ["allier_top", "hold_slack_ns", "min", "0.085", f"{top['hold_slack_ns']:+.3f}", "as release 1.4"],
        ["allier_top", "clock_skew_ns", "max", "0.250", f"{top['clock_skew_ns']:.3f}", "as release 1.4"],
        ["allier_top", "ir_drop_pct", "max", "0.120", f"{top['ir_drop_pct']:.3f}", "as release 1.4"],
    ]
    lines += table(["configuration", "figure", "bound", "release 1.6 goal", "release 1.4", "derivation"], rows)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
