#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOP_UNITS = [
    ("bank crossbar (hub)", [r"u_hub\."]),
    ("window scheduler, pool and detection FIFO", [r"u_scheduler\."]),
    ("integral builder", [r"u_builder\."]),
    ("feature store and sequencer", [r"u_feature_store\."]),
    ("registers and AXI4-Lite slave", [r"u_regs\.", r"u_axil\."]),
]
# The SRAM wrappers, clock gates and synchronisers form a unit of their own, as in the cell
# count, and take precedence over the unit that holds them.
TOP_WRAPPERS = [r"^g_bank\[\d+\]\.u_bank\.", r"\.u_line_store\.", r"\.u_sram\.", r"\.u_gate\.", r"^u_core_reset\.",
                r"^u_config_reset\.", r"_sync\."]

TILE_UNITS = [
    ("corner ports", [r"^g_port\[\d+\]\.u_port\."]),
    ("contexts", [r"^u_contexts\."]),
    ("combiner", [r"^u_combiner\."]),
    ("forward and return buffers", [r"^u_fwd_buffer\.", r"^u_ret_buffer\."]),
    ("tile control and chain registers", [r"^[a-z_]+\[\d+\]\$", r"^[a-z_]+\$", r"^[a-z_]+_reg"]),
]

GROUPS = ["clock tree buffers", "clock gates", "register clock pins", "registers (data and leakage)",
          "combinational logic and layout buffers", "SRAM macros", "tiles"]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def clock_drivers(def_path):
    """Instances that drive a net marked USE CLOCK in the DEF."""
    drivers = set()
    text = Path(def_path).read_text()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    for statement in text[start:end].split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if pin in ("X", "Y", "GCLK", "Q"):
                drivers.add(inst.replace("\\", ""))
    if not drivers:
        sys.exit("power_breakdown: no clock net in the DEF")
    return drivers


def unit_of(name, units, wrappers):
    for pattern in wrappers:
        if re.search(pattern, name):
            return "wrappers and synchronisers"
    for unit, patterns in units:
        if any(re.search(pattern, name) for pattern in patterns):
            return unit
    return None


def register_group(name):
    return re.sub(r"\[\d+\]", "[]", name)


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:,.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a sign-off run with its power and layout")
    parser.add_argument("--registers", required=True, help="register table of power_clock_pins.tcl")
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--tile-mw", type=float, default=0.0, help="power of one tile from its own run")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    instances = read_tsv(run / "power" / "instances.tsv")
    registers = {row["instance"]: row for row in read_tsv(args.registers)}
    clocks = clock_drivers(run / "layout" / "final.def")
    units = TOP_UNITS if args.level == "top" else TILE_UNITS
    wrappers = TOP_WRAPPERS if args.level == "top" else []
    unit_names = [unit for unit, _ in units] + (["wrappers and synchronisers"] if wrappers else [])

    group = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    register_groups = defaultdict(lambda: [0, 0.0, 0.0])
    tiles = 0
    for row in instances:
        name = row["instance"]
        cell = row["cell"]
        total = float(row["total_w"])
        unit = unit_of(name, units, wrappers) or "not in a unit (flat logic, clock tree, layout cells)"
        if cell == "sg13g2_slgcp_1" and wrappers:
            unit = "wrappers and synchronisers"
        if cell == "allier_tile":
            tiles += 1
            continue
        if cell.startswith("RM_IHPSG13"):
            group["SRAM macros"] += total
            by_unit[unit]["SRAM macros"] += total
        elif name in registers:
            clock_pin = float(registers[name]["clock_pin_w"])
            group["register clock pins"] += clock_pin
            group["registers (data and leakage)"] += total - clock_pin
            by_unit[unit]["register clock pins"] += clock_pin
            by_unit[unit]["registers (data and leakage)"] += total - clock_pin
            by_unit[unit]["register count"] += 1
            entry = register_groups[register_group(name)]
            entry[0] += 1
            entry[1] += total
            entry[2] += clock_pin
        elif cell == "sg13g2_slgcp_1":
            group["clock gates"] += total
            by_unit[unit]["clock gates"] += total
        elif name in clocks:
            group["clock tree buffers"] += total
            by_unit[unit]["clock tree buffers"] += total
        else:
            group["combinational logic and layout buffers"] += total
            by_unit[unit]["combinational logic and layout buffers"] += total
    missing = set(registers) - {row["instance"] for row in instances}
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} registers are not in the instance table")
    group["tiles"] = tiles * args.tile_mw * 1e-3

    total = sum(group.values())
    stated = figures["power_mw"] * 1e-3
    if abs(total - stated) > 0.001 * stated:
        sys.exit(f"power_breakdown: groups add up to {total * 1e3:.3f} mW, the run states {stated * 1e3:.3f} mW")

    text = [f"Run ``{run}``: {figures['power_mw']:.2f} mW on {figures.get('workload_ns', 0):,.0f} ns of workload.\n"]
    rows = [[g, mw(group[g]), f"{100 * group[g] / total:.1f}"] for g in GROUPS if g != "tiles" or tiles]
    rows.append(["**all**", f"**{mw(total)}**", "100.0"])
    text.append("Groups:\n\n" + table(["group", "power (mW)", "share (%)"], rows, [40, 12, 10]))

    columns = ["register clock pins", "registers (data and leakage)", "clock gates", "SRAM macros",
               "clock tree buffers", "combinational logic and layout buffers"]
    rows = []
    for unit in unit_names + ["not in a unit (flat logic, clock tree, layout cells)"]:
        values = by_unit[unit]
        unit_total = sum(values[c] for c in columns)
        rows.append([unit, f"{int(values['register count']):,}"] + [mw(values[c]) for c in columns] + [mw(unit_total)])
    if tiles:
        rows.append([f"tiles ({tiles} x {args.tile_mw:.3f} mW, their own run)", "", "", "", "", "", "", "",
                     mw(group["tiles"])])
    text.append("\nUnits:\n\n" + table(["unit", "registers", "register clock pins (mW)", "registers, data (mW)",
                                        "clock gates (mW)", "SRAM macros (mW)", "clock tree (mW)",
                                        "other cells (mW)", "all (mW)"], rows, [28, 8, 9, 9, 8, 8, 8, 9, 9]))

    ranked = sorted(register_groups.items(), key=lambda item: -item[1][1])[:args.groups]
    rows = [[f"``{name}``", f"{count:,}", mw(power), f"{1e6 * power / count:.2f}", f"{100 * clock / power:.0f}"]
            for name, (count, power, clock) in ranked]
    text.append(f"\nRegister groups, the {len(rows)} largest by power:\n\n"
                + table(["register", "bits", "power (mW)", "per bit (uW)", "at the clock pin (%)"], rows,
                        [50, 8, 10, 10, 10]))
    Path(args.out).write_text("\n".join(text))
    print(f"power_breakdown: {total * 1e3:.3f} mW in {len(instances)} instances, {len(registers)} registers")


if __name__ == "__main__":
    main()
