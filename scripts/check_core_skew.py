#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

TILES = [f"u_tile{index}" for index in range(4)]


def main():
    parser = argparse.ArgumentParser(description="Hold the spread of clock arrivals at the tiles' registers, across all four tiles, to the skew limit.")
    parser.add_argument("arrivals", nargs="+", type=Path, help="CORNER_arrivals.tsv of the flat timing: group, pin, arrival in ns")
    parser.add_argument("--limit", type=float, default=0.6, help="ns")
    parser.add_argument("--aim", type=float, default=0.3, help="ns")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.arrivals:
        corner = path.name.split("_")[0]
        if not path.is_file():
            print(f"FAIL  {corner}: no {path}")
            failed += 1
            continue
        groups = {}
        for line in path.read_text().splitlines():
            group, pin, arrival = line.split("\t")
            groups.setdefault(group, []).append(float(arrival))

        # BY TILE
        counts = {len(groups.get(tile, [])) for tile in TILES}
        if 0 in counts or len(counts) != 1:
            print(f"FAIL  {corner}: registers by tile {' '.join(str(len(groups.get(tile, []))) for tile in TILES)}")
            failed += 1
            continue
        for tile in TILES:
            times = groups[tile]
            print(f"      {corner} {tile}: {len(times)} registers, {min(times):.3f} to {max(times):.3f} ns, mean {sum(times) / len(times):.3f}")
        tiles = [time for tile in TILES for time in groups[tile]]
        skew = max(tiles) - min(tiles)
        passed = skew <= arguments.limit
        print(("PASS  " if passed else "FAIL  ") + f"{corner} skew across the tiles {skew:.3f} ns (at most {arguments.limit}), "
              f"aim of {arguments.aim} {'met' if skew <= arguments.aim else 'missed'}")
        failed += not passed

        # TOP
        if groups.get("top"):
            top = groups["top"]
            print(f"      {corner} top's own: {len(top)} registers, {min(top):.3f} to {max(top):.3f} ns, spread {max(top) - min(top):.3f}")
            everything = tiles + top
            print(f"      {corner} tiles and top together: spread {max(everything) - min(everything):.3f} ns")

    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
