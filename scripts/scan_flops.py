#!/usr/bin/env python3

import argparse
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\S*)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
USED_COLUMNS = ["instance", "cell", "x_um", "y_um", "cluster", "use"]


def main():
    parser = argparse.ArgumentParser(description="Count a netlist's scan flops, less the spare flops of its spare list, "
                                                 "and print the count alone on standard output.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the same level")
    parser.add_argument("--used", help="spares that an ECO wired into logic, whose flops are on a chain")
    args = parser.parse_args()

    try:
        with open(args.netlist) as file:
            flops = {name: cell for cell, name in INSTANCE.findall(file.read())}
        with open(args.spares, newline="") as file:
            reader = csv.DictReader(file)
            if not reader.fieldnames or "instance" not in reader.fieldnames or "cell" not in reader.fieldnames:
                raise ValueError(f"{args.spares}: not a spare list")
            listed = {row["instance"]: row["cell"] for row in reader}
        spares = {name: cell for name, cell in listed.items() if cell.startswith("sg13g2_sdf")}
        used_rows = []
        if args.used:
            with open(args.used, newline="") as file:
                reader = csv.DictReader(file)
                if reader.fieldnames != USED_COLUMNS:
                    raise ValueError(f"{args.used}: columns {reader.fieldnames}, not {','.join(USED_COLUMNS)}")
                used_rows = list(reader)
            if not used_rows:
                raise ValueError(f"{args.used}: no spares listed as used")
    except (OSError, ValueError) as error:
        print(f"scan_flops: {error}", file=sys.stderr)
        return 1

    # A spare flop that is missing from the netlist, or one that the list leaves out, would
    # put the count off by one, and the shift would fail far from the cause.
    problems = [f"spare flop {name} ({cell}) is not in {args.netlist}" for name, cell in sorted(spares.items())
                if flops.get(name) != cell]
    problems += [f"{name} is a spare flop that {args.spares} does not list" for name in sorted(flops)
                 if name.startswith("spare_") and name not in spares]

    # USED SPARE FLOPS
    # A used spare flop is on a chain and stays in the count. Rows of the other used spares
    # only have to be in the spare list.
    seen = set()
    used = set()
    for row in used_rows:
        name, cell = row["instance"], row["cell"]
        if name in seen:
            problems.append(f"{name} is listed twice in {args.used}")
            continue
        seen.add(name)
        if listed.get(name) != cell:
            kind = "spare flop" if cell is not None and cell.startswith("sg13g2_sdf") else "spare"
            problems.append(f"{name} ({cell}) in {args.used} is not a {kind} of {args.spares}")
        elif name in spares:
            used.add(name)
    for problem in problems:
        print(f"scan_flops: {problem}", file=sys.stderr)
    if problems:
        return 1

    count = len(flops) - len(spares) + len(used)
    if args.used:
        print(f"scan flops of {args.netlist}: {len(flops)} sg13g2_sdf cells, {len(spares)} spare flops of which "
              f"{len(used)} used, {len(spares) - len(used)} left out, {count} counted", file=sys.stderr)
    else:
        print(f"scan flops of {args.netlist}: {len(flops)} sg13g2_sdf cells, {len(spares)} spare flops left out, "
              f"{count} counted", file=sys.stderr)
    print(count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
