#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


def functional_period(limits):
    """The functional period of clk in a level's limits, which names its speed grade."""
    for clock in limits.get("timing", {}).get("clock", []):
        if "clk" in clock.get("name", []) and "func" in clock.get("modes", []):
            return clock["period_ns"]
    return None


def drops(path):
    """Static drop in percent of each rail, from a sign-off report, the layouts that have changed since it ran, and its clock period."""
    report = json.loads(Path(path).read_text())
    items = report["checks"]["ir"]["items"]
    rails = {}
    for item in items:
        match = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"\s*([\d.eE+-]+)\s*%", item["text"])
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    stale = [name for name, digest in report["inputs"].items() if name.endswith((".def", ".gds", ".odb"))
             and (not Path(name).is_file() or hashlib.sha256(Path(name).read_bytes()).hexdigest() != digest)]
    return rails, stale, report.get("figures", {}).get("period_clk_ns")


def main():
    parser = argparse.ArgumentParser(description="Hold each level's static drop and their sum per rail to the split of the budget.")
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--tile-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--total", type=float, default=3.0, help="budget of both levels on one rail, percent")
    arguments = parser.parse_args()

    failed = 0
    levels = {}
    for level, report, limits in (("tile", arguments.tile, arguments.tile_limits), ("top", arguments.top, arguments.top_limits)):
        if not Path(report).is_file():
            print(f"FAIL  {level}: no sign-off report {report}")
            return 1
        rails, stale, period = drops(report)
        limits_table = tomllib.loads(Path(limits).read_text())
        limit = limits_table["limits"]["ir_drop_pct"]
        if not rails:
            print(f"FAIL  {level}: {report} holds no drop per rail")
            return 1

        # The drop follows the power at the run's clock, so a run of another grade is no answer.
        grade_period = functional_period(limits_table)
        if grade_period is None:
            print(f"FAIL  {level}: {limits} has no functional period of clk")
            failed += 1
        elif period is None or abs(period - grade_period) > 0.0005:
            print(f"FAIL  {level}: {report} was run at a clk period of {period} ns, {limits} is at {grade_period} ns")
            failed += 1
        else:
            print(f"PASS  {level}: run at {period} ns, as {limits}")
        if stale:
            print(f"FAIL  {level}: {report} was run on an older {' '.join(stale[:3])}")
            failed += 1
        for rail, drop in sorted(rails.items()):
            passed = drop <= limit
            print(("PASS  " if passed else "FAIL  ") + f"{level} {rail}: {drop:.4f} % (at most {limit})")
            failed += not passed
        levels[level] = rails

    # SUM PER RAIL
    for rail in sorted(set(levels["tile"]) | set(levels["top"])):
        if rail not in levels["tile"] or rail not in levels["top"]:
            print(f"FAIL  {rail}: not in both reports")
            failed += 1
            continue
        total = levels["tile"][rail] + levels["top"][rail]
        passed = total <= arguments.total
        print(("PASS  " if passed else "FAIL  ") + f"tile and top {rail}: {total:.4f} % (at most {arguments.total})")
        failed += not passed

    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
