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


def item(name, reason=None):
    found = {"name": name, "status": "fail", "text": "planted"}
    if reason is not None:
        found["pending"] = reason
    return found


def report(level, verdict, drc, goals):
    checks = {"lock": {"status": "pass", "items": [{"name": "pending", "status": "pass", "text": "planted"}]},
              "drc": {"status": "open" if drc else "pass", "items": drc or [{"name": "deck", "status": "pass", "text": "planted"}]}}
    if goals is not None:
        checks["goals"] = {"status": "open" if goals else "pass",
                           "items": goals or [{"name": "power_mw", "status": "pass", "text": "planted"}]}
    return {"version": "planted by scripts/plant_signoff_report.py", "name": level, "top": level, "verdict": verdict,
            "release": False, "not_run": [], "figures": {}, "checks": checks, "inputs": {}}


# CASES
# Each is a small report.json in the layout of sign-off's own, with only the checks that the
# verdict rule reads.
CASES = {
    "pass-tile": report("allier_tile", "PASS", [], None),
    "open-tile": report("allier_tile", "OPEN", [item("rule/AFil.g2", TOOL_REASON)], None),
    "open-top": report("allier_top", "OPEN", [item("rule/AFil.g2", TOOL_REASON), item("rule/M1Fil.h", TOOL_REASON)],
                       [item("cell_area_um2", GOAL_FIGURES + THREE_ATTEMPTS)]),
    "one-attempt-top": report("allier_top", "OPEN", [item("rule/AFil.g2", TOOL_REASON)],
                              [item("cell_area_um2", GOAL_FIGURES + ONE_ATTEMPT)]),
    "no-reason-top": report("allier_top", "OPEN", [item("rule/AFil.g2", TOOL_REASON)], [item("cell_area_um2")]),
    "fail-top": report("allier_top", "FAIL", [item("rule/AFil.g2", TOOL_REASON), item("rule/M1.b")], None),
}


def main():
    parser = argparse.ArgumentParser(description="Write a planted sign-off report for the hand-off verdict rule.")
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder that takes report.json")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    target = arguments.out / "report.json"
    target.write_text(json.dumps(CASES[arguments.case], indent=1) + "\n")
    print(f"plant: {arguments.case} ({CASES[arguments.case]['name']}, SIGNOFF {CASES[arguments.case]['verdict']}) in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
