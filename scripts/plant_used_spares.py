#!/usr/bin/env python3

import argparse
import csv
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\S*)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Write a used-spares list for a planted fault.")
    parser.add_argument("--spares", required=True, help="spare list of the release")
    parser.add_argument("--pick", action="append", default=[], help="spare of the list to name as used")
    parser.add_argument("--register", metavar="NETLIST", help="also name the first scan flop of NETLIST that is no spare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.spares, newline="") as file:
        release = {row["instance"]: row for row in csv.DictReader(file)}
    rows = []
    for name in args.pick:
        if name not in release:
            print(f"plant_used_spares: {name} is not in {args.spares}", file=sys.stderr)
            return 1
        rows.append({**release[name], "use": "planted"})
    if args.register:
        with open(args.register) as file:
            registers = [(name, cell) for cell, name in SCAN_FLOP.findall(file.read()) if not name.startswith("spare_")]
        if not registers:
            print(f"plant_used_spares: no scan flop in {args.register}", file=sys.stderr)
            return 1
        name, cell = registers[0]
        rows.append({"instance": name, "cell": cell, "x_um": "0.00", "y_um": "0.00", "cluster": "0", "use": "planted"})
    if not rows:
        parser.error("nothing to plant")

    with open(args.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["instance", "cell", "x_um", "y_um", "cluster", "use"])
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
