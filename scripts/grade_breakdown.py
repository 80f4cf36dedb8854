"""Tables of a release's timing at a new clock grade, by class of endpoint, from the sessions of
scripts/grade_timing.tcl."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("tile", "top", "flat")
MODES = ("func", "scan_shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
UNCERTAINTY = {"max": 0.22, "min": 0.05}
NUMERIC = ("slack", "period", "edge", "launch_latency", "launch_delay", "capture_latency", "library", "required",
           "arrival", "cell_delay", "wire_delay")
TILE = re.compile(r"^(u_tile[0-3])/")
CLASSES = ("recovery and removal", "between clk and cfg_clk", "clock-gate enables", "SRAM reads", "SRAM inputs",
           "into and out of the tiles", "between tiles", "top ports", "inside a tile", "registers of the top")


def fail(message):
    sys.exit(f"grade breakdown: {message}")


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    for row in rows:
        for key in NUMERIC:
            try:
                row[key] = float(row[key])
            except (KeyError, ValueError):
                fail(f"{path}: no number for {key} in {row}")
        row["depth"] = int(row["depth"])
    return rows


def tile_of(name):
    match = TILE.match(name)
    return match.group(1) if match else "top"


def unit_of(name):
    """The top's unit of an instance path (u_hub, g_bank, ...), or the tile's unit under u_tileN."""
    tile = tile_of(name)
    rest = name[len(tile) + 1:] if tile != "top" else name
    unit = re.split(r"[./]", rest)[0]
    unit = re.sub(r"\[\d+\]$", "", unit)
    return unit if tile == "top" else f"{tile}/{unit}"


def class_of(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["check"] in ("recovery", "removal"):
        return "recovery and removal"
    if row["launch_clock"] not in ("-", row["capture_clock"]) and row["capture_clock"] != "-":
        return "between clk and cfg_clk"
    if row["end_kind"] == "gate":
        return "clock-gate enables"
    if row["start_kind"] == "sram":
        return "SRAM reads"
    if row["end_kind"] == "sram":
        return "SRAM inputs"
    if row["start_kind"] == "tile" or row["end_kind"] == "tile":
        return "into and out of the tiles"
    start_tile, end_tile = tile_of(start), tile_of(end)
    if start_tile != end_tile:
        return "between tiles" if "top" not in (start_tile, end_tile) else "into and out of the tiles"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "top ports"
    return "inside a tile" if start_tile != "top" else "registers of the top"


def short(rows, side):
    return [row for row in rows if row["side"] == side and row["slack"] < 0]


def figures(rows):
    if not rows:
        return "0", "", ""
    return str(len(rows)), f"{min(row['slack'] for row in rows):+.3f}", f"{sum(row['slack'] for row in rows):.3f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def capture_time(row):
    """The capture edge with pessimism removal, from the required time and its other parts."""
    if row["side"] == "max":
        return row["required"] - row["capture_latency"] + UNCERTAINTY["max"] + row["library"]
    return row["required"] - row["capture_latency"] - UNCERTAINTY["min"] - row["library"]


def read_parts(row):
    """Splits an SRAM read's setup slack into the margin left by the SRAM's access time and the
    capturing flop's setup, the part after the SRAM's output, and the clock part."""
    pessimism = capture_time(row) - row["period"]
    margin = row["period"] - UNCERTAINTY["max"] - row["launch_delay"] - row["library"]
    after = row["cell_delay"] + row["wire_delay"]
    clock = row["launch_latency"] - row["capture_latency"] - pessimism
    if abs(margin - after - clock - row["slack"]) > 0.002:
        fail(f"the parts of {row['startpoint']} > {row['endpoint']} do not add up to its slack")
    return margin, after, clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--tile-view", type=Path, required=True, help="the tile's slow view of the release")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    paths = {}
    groups = {}
    periods = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                folder = args.sessions / level / mode / corner
                paths[level, mode, corner] = read_table(folder / "paths.tsv")
                groups[level, mode, corner] = {(row["group"], row["side"]): row
                                               for row in read_table(folder / "groups.tsv")}
    for name in ("r17", "grade"):
        table = args.sessions / "period" / name / "min_period.txt"
        if not table.is_file():
            fail(f"{table} is missing")
        periods[name] = [line.rstrip("\n").split("\t") for line in open(table) if line.strip()]
        registers = read_table(args.sessions / "period" / name / "groups.tsv")
        periods[name + " paths"] = [row for row in registers if row["group"] == "registers" and row["side"] == "max"]
    view = re.search(r'timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)',
                     args.tile_view.read_text())
    if not view:
        fail(f"no minimum_period in {args.tile_view}")

    text = ["Release 2.0 breakdown tables", "============================", ""]

    # SESSIONS
    text += ["Sessions", "--------", ""]
    rows = []
    for (level, mode, corner), table in paths.items():
        entry = [level, mode, corner]
        for side in ("max", "min"):
            count, worst, total = figures(short(table, side))
            least = min((row["slack"] for row in table if row["side"] == side), default=None)
            entry += [count, f"{least:+.3f}" if least is not None else "", total]
        rows.append(entry)
    text.append(list_table(["level", "mode", "corner", "late ends short", "late worst", "late total",
                            "early ends short", "early worst", "early total"], rows))

    # CLASSES
    text += ["Classes", "-------", ""]
    for key, table in paths.items():
        failing = [row for row in table if row["slack"] < 0]
        if not failing or key[0] == "tile":
            continue
        by_class = defaultdict(list)
        for row in failing:
            by_class[class_of(row)].append(row)
        text.append(f"{key[0]}, {key[1]}, {key[2]}:\n")
        rows = []
        for name in CLASSES:
            if name not in by_class:
                continue
            members = by_class[name]
            worst = min(members, key=lambda row: row["slack"])
            rows.append([name, *figures(members), worst["depth"], f"{worst['cell_delay']:.3f}",
                         f"{worst['wire_delay']:.3f}", f"``{worst['startpoint']}``", f"``{worst['endpoint']}``"])
        text.append(list_table(["class", "ends", "worst (ns)", "total (ns)", "levels", "cells (ns)", "wires (ns)",
                                "worst from", "worst to"], rows))

    # CELLS
    text += ["Cells on the short paths", "------------------------", ""]
    for key in [key for key in paths if key[0] == "flat"]:
        failing = {row["endpoint"]: class_of(row) for row in paths[key] if row["side"] == "max" and row["slack"] < 0}
        if not failing:
            continue
        table = args.sessions / "/".join(key) / "short_cells.tsv"
        if not table.is_file():
            fail(f"{table} is missing")
        cells = defaultdict(dict)
        with open(table) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                if row["endpoint"] not in failing:
                    fail(f"{table}: {row['endpoint']} is not a late endpoint below zero")
                cells[failing[row["endpoint"]]][row["instance"]] = (row["cell"], float(row["area"]))
        rows = []
        for name in CLASSES:
            if name not in cells:
                continue
            members = cells[name].values()
            weakest = [area for cell, area in members if cell.endswith("_1")]
            rows.append([name, sum(1 for value in failing.values() if value == name), len(members),
                         f"{sum(area for _, area in members):,.0f}", len(weakest), f"{sum(weakest):,.0f}"])
        text.append(f"{key[0]}, {key[1]}, {key[2]} (each cell once, on the worst path of each late endpoint):\n")
        text.append(list_table(["class", "ends", "cells", "area (um2)", "cells of drive 1", "their area (um2)"], rows))

    # UNITS
    text += ["Register paths by unit", "----------------------", ""]
    for key in [key for key in paths if key[0] != "tile"]:
        failing = [row for row in paths[key] if row["slack"] < 0 and class_of(row) in
                   ("registers of the top", "inside a tile")]
        if not failing:
            continue
        by_unit = defaultdict(list)
        for row in failing:
            by_unit[unit_of(row["endpoint"])].append(row)
        rows = []
        for unit, members in sorted(by_unit.items(), key=lambda item: min(row["slack"] for row in item[1])):
            worst = min(members, key=lambda row: row["slack"])
            rows.append([unit, *figures(members), worst["depth"],
                         f"{sum(row['depth'] for row in members) / len(members):.1f}",
                         f"{worst['launch_delay'] + worst['cell_delay']:.3f}", f"{worst['wire_delay']:.3f}",
                         f"{worst['launch_latency'] - worst['capture_latency']:+.3f}",
                         f"``{worst['startpoint']}``"])
        text.append(f"{key[0]}, {key[1]}, {key[2]} (the unit of the endpoint):\n")
        text.append(list_table(["unit", "ends", "worst (ns)", "total (ns)", "levels", "mean levels",
                                "cells with clock-to-output (ns)", "wires (ns)", "launch less capture clock (ns)",
                                "worst from"], rows))

    # PATTERNS
    text += ["Register paths by pattern", "-------------------------", ""]
    for key in [key for key in paths if key[0] == "flat"]:
        failing = [row for row in paths[key] if row["slack"] < 0]
        if not failing:
            continue
        by_pattern = defaultdict(list)
        for row in failing:
            pattern = tuple(re.sub(r"\[\d+\]", "[*]", row[name]) for name in ("startpoint", "endpoint"))
            by_pattern[pattern].append(row)
        rows = []
        for (start, end), members in sorted(by_pattern.items(), key=lambda item: min(row["slack"] for row in item[1])):
            rows.append([f"``{start}``", f"``{end}``", *figures(members),
                         f"{sum(row['depth'] for row in members) / len(members):.1f}",
                         f"{sum(row['wire_delay'] for row in members) / len(members):.3f}",
                         f"{sum(row['launch_latency'] - row['capture_latency'] for row in members) / len(members):+.3f}"])
        text.append(f"{key[0]}, {key[1]}, {key[2]}:\n")
        text.append(list_table(["from", "to", "ends", "worst (ns)", "total (ns)", "mean levels", "mean wires (ns)",
                                "mean launch less capture clock (ns)"], rows))

    # CROSSINGS
    text += ["Between clk and cfg_clk", "-----------------------", ""]
    rows = []
    for key in [key for key in paths if key[0] != "tile"]:
        for name in ("clk > cfg_clk", "cfg_clk > clk"):
            late, early = groups[key].get((name, "max")), groups[key].get((name, "min"))
            if late is None and early is None:
                rows.append([*key, name, "no timed path", "", "", ""])
                continue
            if late is None or early is None:
                fail(f"{name} has paths on one side only in the {' '.join(key)} session")
            rows.append([*key, name, f"{late['slack']:+.3f}", f"{early['slack']:+.3f}", f"``{late['startpoint']}``",
                         f"``{late['endpoint']}``"])
    text.append(list_table(["level", "mode", "corner", "paths", "setup (ns)", "hold (ns)", "worst setup from", "to"],
                           rows))

    # SRAMS
    text += ["SRAMs", "-----", ""]
    slow = groups["flat", "func", "slow_1p08V_125C"]
    fast = groups["flat", "func", "fast_1p32V_m40C"]
    slow_paths = paths["flat", "func", "slow_1p08V_125C"]
    macros = sorted({name.rsplit(" ", 1)[0] for name, _ in slow if name.rsplit(" ", 1)[-1] == "read"})
    if len(macros) != 21:
        fail(f"{len(macros)} SRAMs in the flat session, 21 expected")
    rows = []
    for macro in macros:
        read = slow.get((f"{macro} read", "max"))
        if read is None:
            fail(f"no read path of {macro}")
        margin, after, clock = read_parts(read)
        members = [row for row in slow_paths if row["slack"] < 0 and row["start_kind"] == "sram"
                   and row["startpoint"].startswith(macro + "/")]
        setups = {}
        for label in ("enable", "write", "address", "data"):
            row = slow.get((f"{macro} {label}", "max"))
            setups[label] = f"{row['slack']:+.3f}" if row else "none"
        read_hold = fast.get((f"{macro} read", "min"))
        if read_hold is None:
            fail(f"no read hold of {macro} at the fast corner")
        holds = [fast[(f"{macro} {label}", "min")]["slack"] for label in ("enable", "write", "address", "data", "mask")
                 if (f"{macro} {label}", "min") in fast]
        if not holds:
            fail(f"no input hold of {macro} at the fast corner")
        rows.append([f"``{macro}``", f"{read['slack']:+.3f}", *figures(members)[::2], f"{read['launch_delay']:.3f}",
                     f"{margin:.3f}", f"{read['cell_delay']:.3f}", f"{read['wire_delay']:.3f}", f"{clock:+.3f}",
                     setups["enable"], setups["write"],
                     setups["address"], setups["data"], f"{min(holds):+.3f}", f"{read_hold['slack']:+.3f}"])
    text.append(list_table(["SRAM", "read slack (ns)", "ends short", "total (ns)", "access (ns)", "margin (ns)",
                            "logic after the SRAM (ns)", "wires (ns)", "clock part (ns)", "A_MEN setup", "A_WEN setup", "address setup",
                            "data setup", "input hold, fast", "read hold, fast"], rows))
    text.append("The margin is the period less the setup uncertainty, the SRAM's access time at the layout's slew "
                "and load (late derate included) and the capturing flop's setup. The slack is the margin less the "
                "logic and wires after the SRAM's output and the clock part (the SRAM's clock arrival less "
                "the capturing register's, less pessimism removal).\n")

    # TILES
    text += ["Tile ports", "----------", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            table = groups["tile", mode, corner]
            for name in ("chain inputs", "chain outputs", "scan inputs", "scan outputs", "corner inputs",
                         "corner outputs", "control inputs", "registers"):
                late, early = table.get((name, "max")), table.get((name, "min"))
                if late is None or early is None:
                    fail(f"no {name} in the tile's {mode} {corner} session")
                rows.append([mode, corner, name, f"{late['slack']:+.3f}", f"{early['slack']:+.3f}"])
    text.append(list_table(["mode", "corner", "ports", "setup (ns)", "hold (ns)"], rows))

    text += ["Tiles at the top, flat", "----------------------", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            table = groups["flat", mode, corner]
            for (name, side), row in table.items():
                if not name.startswith(("top >", "u_tile")) or side != "max":
                    continue
                early = table.get((name, "min"))
                rows.append([mode, corner, name, f"{row['slack']:+.3f}", f"{early['slack']:+.3f}" if early else "not read",
                             f"``{row['startpoint']}``", f"``{row['endpoint']}``"])
    text.append(list_table(["mode", "corner", "paths", "setup (ns)", "hold (ns)", "worst setup from", "to"], rows))

    # LEAST PERIOD
    text += ["The tile's least period", "-----------------------", ""]
    text.append(f"The release's slow view of the tile carries minimum_period {view.group(1)} ns.\n")
    rows = []
    for name in ("r17", "grade"):
        for label, value in periods[name]:
            rows.append([name, label, value])
    text.append(list_table(["constraints", "figure", "period (ns)"], rows))
    rows = [[f"``{row['startpoint']}``", f"``{row['endpoint']}``", f"{row['slack']:+.3f}", row["depth"],
             f"{row['launch_delay'] + row['cell_delay']:.3f}", f"{row['wire_delay']:.3f}"]
            for row in periods["grade paths"][:6]]
    text.append("Worst register paths with ``scan_en`` free on the view's netlist and parasitics, at the grade:\n")
    text.append(list_table(["from", "to", "slack (ns)", "levels", "cells (ns)", "wires (ns)"], rows))

    # RETURN PATH
    text += ["Hub return path", "---------------", ""]
    rows = []
    for key in [key for key in paths if key[0] != "tile" and key[1] == "func"]:
        members = [row for row in paths[key] if row["side"] == "max" and "u_bank.read_data" in row["startpoint"]
                   and "u_hub.response_data" in row["endpoint"]]
        ranked = sorted(row["slack"] for row in paths[key] if row["side"] == "max")
        if not members:
            rows.append([*key, "none listed", "", "", ""])
            continue
        worst = min(row["slack"] for row in members)
        short_ones = [row for row in members if row["slack"] < 0]
        rows.append([*key, len(short_ones), f"{worst:+.3f}", f"{sum(row['slack'] for row in short_ones):.3f}",
                     ranked.index(worst) + 1])
    text.append(list_table(["level", "mode", "corner", "ends short", "worst (ns)", "total (ns)",
                            "rank of its worst end"], rows))

    args.out.write_text("\n".join(text))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
