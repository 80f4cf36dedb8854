#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description="Count the delay cells on the forward data branches against a goal.")
    parser.add_argument("parts", help="branch table of scripts/forward_hold_parts.tcl")
    parser.add_argument("--goal", type=int, required=True, help="most delay cells allowed")
    parser.add_argument("--branches", type=int, default=310)
    args = parser.parse_args()

    with open(args.parts, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if len(rows) != args.branches:
        print(f"FAIL  {len(rows)} branches in {args.parts}, not {args.branches}")
        return 1
    cells = {}
    for row in rows:
        for item in filter(None, row["hold_cells"].split(",")):
            fields = item.split(":")
            if len(fields) != 3:
                print(f"FAIL  unparsed hold cell '{item}' on {row['port']}")
                return 1
            cells[fields[0]] = fields[1]
    delay = Counter(cell for cell in cells.values() if cell.startswith("sg13g2_dlygate"))
    total = sum(delay.values())
    mix = ", ".join(f"{cell} {count}" for cell, count in sorted(delay.items()))
    passed = total <= args.goal
    print(("PASS  " if passed else "FAIL  ") + f"{total} delay cells on the forward data branches (at most {args.goal}): {mix}; "
          f"{len(cells) - total} other hold cells")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
