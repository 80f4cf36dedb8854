#!/usr/bin/env python3

import argparse
import re
import statistics
import sys


def pin_setups(path, pattern):
    """Setup constraint of each matching input pin at the first index of its table, the worse of
    rise and fall."""
    text = open(path).read()
    setups = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        if not re.fullmatch(pattern, name):
            continue
        depth, at = 1, match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        body = text[match.end():at]
        values = []
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", body, re.DOTALL):
            if "setup_rising" not in arc.group(1):
                continue
            for table in re.finditer(r'values\(\s*"([^"]+)"', arc.group(1)):
                values.append(float(table.group(1).split(",")[0]))
        if not values:
            raise SystemExit(f"{path}: no setup arc on {name}")
        setups[name] = max(values)
    if not setups:
        raise SystemExit(f"{path}: no pin matches {pattern}")
    return setups


def main():
    parser = argparse.ArgumentParser(description="Setup of input pins in timing views, worst and mean.")
    parser.add_argument("--view", action="append", nargs=2, metavar=("NAME", "LIB"), required=True)
    parser.add_argument("--pins", default=r"fwd_in_data\[\d+\]|fwd_in_kind")
    args = parser.parse_args()

    print("view\tpins\tmean_ns\tworst_ns\tworst_pin")
    for name, path in args.view:
        setups = pin_setups(path, args.pins)
        worst = max(setups, key=setups.get)
        print(f"{name}\t{len(setups)}\t{statistics.mean(setups.values()):.3f}\t{setups[worst]:.3f}\t{worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
