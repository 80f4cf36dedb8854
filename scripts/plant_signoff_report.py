#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

TOOL_REASON = ("tool: planted row, as for the density windows over the notch, which the deck reads as empty "
               "beyond the L; make check-density-windows stands in")
GOAL_FIGURES = "not met: 890,899 um2 against the goal of 890,700 (planted row). "
THREE_ATTEMPTS = ("Three attempts: (1) power recovery at global route, (2) power recovery on sign-off's parasitics, "
                  "and (3) finer hold cells on the tile's chain inputs")
ONE_ATTEMPT = "Three attempts: (1) power recovery at global route"
SLACK_FIGURES = "not met: -0.041 ns at 150 MHz (planted row). "
SLACK_ATTEMPTS = ("Three attempts: (1) setup repair on sign-off's parasitics, (2) a denser placement around the "
                  "forward chain buffers, and (3) larger drivers on the chain outputs")
SLACK_ONE_ATTEMPT = "Three attempts: (1) setup repair on sign-off's parasitics"
SLACK_ITEM = "setup/func/slow_1p08V_125C"
BLOCK_REASON = "listed at the block's level"


def item(name, reason=None):
    found = {"name": name, "status": "fail", "text": "planted"}
    if reason is not None:
        found["pending"] = reason
    return found


def report(level, verdict, drc, goals, slack=None, grade="137"):
    name = level if grade == "137" else f"{level}_{grade}"
    checks = {"lock": {"status": "pass", "items": [{"name": "pending", "status": "pass", "text": "planted"}]},
              "drc": {"status": "open" if drc else "pass", "items": drc or [{"name": "deck", "status": "pass", "text": "planted"}]},
              "slack": {"status": "open" if slack else "pass",
                        "items": slack or [{"name": SLACK_ITEM, "status": "pass", "text": "planted"}]}}
    if goals is not None:
        checks["goals"] = {"status": "open" if goals else "pass",
                           "items": goals or [{"name": "power_mw", "status": "pass", "text": "planted"}]}
    return {"version": "planted by scripts/plant_signoff_report.py", "name": name, "top": level, "verdict": verdict,
            "release": False, "not_run": [], "figures": {}, "checks": checks, "inputs": {}}


# CASES
# Each is a small report.json in the layout of sign-off's own, with only the checks that the
# verdict rule reads. A top case names the tile case whose run its levels check read, which
# must be planted first.
CASES = {
    "pass-tile": (report("allier_tile", "PASS", [], None), None),
    "open-tile": (report("allier_tile", "OPEN", [item("rule/AFil.g2", TOOL_REASON)], None), None),
    "open-top": (report("allier_top", "OPEN", [item("rule/AFil.g2", TOOL_REASON), item("rule/M1Fil.h", TOOL_REASON)],
                        [item("cell_area_um2", GOAL_FIGURES + THREE_ATTEMPTS)]), "pass-tile"),
    "one-attempt-top": (report("allier_top", "OPEN", [item("rule/AFil.g2", TOOL_REASON)],
                               [item("cell_area_um2", GOAL_FIGURES + ONE_ATTEMPT)]), "pass-tile"),
    "no-reason-top": (report("allier_top", "OPEN", [item("rule/AFil.g2", TOOL_REASON)], [item("cell_area_um2")]), "pass-tile"),
    "fail-top": (report("allier_top", "FAIL", [item("rule/AFil.g2", TOOL_REASON), item("rule/M1.b")], None), "pass-tile"),
    "pass-tile-150": (report("allier_tile", "PASS", [], None, grade="150"), None),
    "slack-tile-150": (report("allier_tile", "OPEN", [], None, [item(SLACK_ITEM, SLACK_FIGURES + SLACK_ATTEMPTS)], "150"), None),
    "one-attempt-tile-150": (report("allier_tile", "OPEN", [], None, [item(SLACK_ITEM, SLACK_FIGURES + SLACK_ONE_ATTEMPT)],
                                    "150"), None),
    "open-top-150": (report("allier_top", "OPEN", [item("rule/AFil.g2", TOOL_REASON)], [], grade="150"), "slack-tile-150"),
    "tile-137-top-150": (report("allier_top", "PASS", [], [], grade="150"), "pass-tile"),
    "one-attempt-top-150": (report("allier_top", "OPEN", [item("rule/AFil.g2", TOOL_REASON)],
                                   [item("setup_slack_ns", SLACK_FIGURES + SLACK_ONE_ATTEMPT)], grade="150"), "pass-tile-150"),
}


def levels_check(tile_folder):
    """The levels check of a top that read the planted tile run in tile_folder."""
    verdict = json.loads((tile_folder / "report.json").read_text())["verdict"]
    found = {"name": "allier_tile", "status": "pass" if verdict == "PASS" else "fail",
             "text": f"{tile_folder}/report.json says {verdict}"}
    if verdict == "OPEN":
        found["pending"] = BLOCK_REASON
    return {"status": "pass" if verdict == "PASS" else "open", "items": [found]}


def main():
    parser = argparse.ArgumentParser(description="Write a planted sign-off report for the hand-off verdict rule.")
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder that takes report.json, beside the other cases")
    arguments = parser.parse_args()

    planted, tile_case = CASES[arguments.case]
    if tile_case:
        planted["checks"]["levels"] = levels_check(arguments.out.parent / tile_case)
    arguments.out.mkdir(parents=True, exist_ok=True)
    target = arguments.out / "report.json"
    target.write_text(json.dumps(planted, indent=1) + "\n")
    print(f"plant: {arguments.case} ({planted['name']}, SIGNOFF {planted['verdict']}) in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
