#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

TILES = [f"u_tile{index}" for index in range(4)]
HEADER = ["tile", "pin", "from_inputs", "to_outputs", "registers", "mean"]
SUFFIX = "_tile_clocks.tsv"
LAUNCH_HEADER = ["tile", "register", "arrival"]
LAUNCH_SUFFIX = "_tile_launch.tsv"


def read_table(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"header is not {' '.join(HEADER)}")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[0] not in TILES or fields[0] in rows:
            raise ValueError(f"unparsed line '{line}'")
        try:
            counts = tuple(int(field) for field in fields[2:5])
            rows[fields[0]] = {"pin": float(fields[1]), "counts": counts, "mean": float(fields[5])}
        except ValueError:
            raise ValueError(f"unparsed line '{line}'") from None
    missing = [tile for tile in TILES if tile not in rows]
    if missing:
        raise ValueError(f"no row for {' '.join(missing)}")
    return rows


def read_launch_table(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != LAUNCH_HEADER:
        raise ValueError(f"header is not {' '.join(LAUNCH_HEADER)}")
    registers = {tile: {} for tile in TILES}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(LAUNCH_HEADER) or fields[0] not in TILES or not fields[1] or fields[1] in registers[fields[0]]:
            raise ValueError(f"unparsed line '{line}'")
        try:
            registers[fields[0]][fields[1]] = float(fields[2])
        except ValueError:
            raise ValueError(f"unparsed line '{line}'") from None
    return registers


def main():
    parser = argparse.ArgumentParser(description="Hold the spread of clock arrivals between the tiles, at their clock pins and over their chain registers, to a bound, and the lead of the top's launching registers on each tile's mean to the same bound.")
    parser.add_argument("tables", nargs="+", type=Path, help="MODE_CORNER_tile_clocks.tsv of the flat timing")
    parser.add_argument("--launch", action="append", type=Path, required=True, help="MODE_CORNER_tile_launch.tsv of the same sessions")
    parser.add_argument("--bound", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    failed = 0
    sessions = {}
    for path in arguments.tables:
        session = path.name.removesuffix(SUFFIX)
        if not path.is_file():
            print(f"FAIL  {session}: no {path}")
            failed += 1
            continue
        try:
            sessions[session] = read_table(path)
        except ValueError as error:
            print(f"FAIL  {session}: {path}: {error}")
            failed += 1

    launches = {}
    for path in arguments.launch:
        session = path.name.removesuffix(LAUNCH_SUFFIX)
        if not path.is_file():
            print(f"FAIL  {session}: no {path}")
            failed += 1
            continue
        try:
            launches[session] = read_launch_table(path)
        except ValueError as error:
            print(f"FAIL  {session}: {path}: {error}")
            failed += 1
    named = {path.name.removesuffix(SUFFIX) for path in arguments.tables}
    launch_named = {path.name.removesuffix(LAUNCH_SUFFIX) for path in arguments.launch}
    for session in sorted(named ^ launch_named):
        print(f"FAIL  {session}: " + ("no launch table" if session in named else "a launch table without its tile table"))
        failed += 1

    # REGISTER COUNTS
    # The tiles are identical and the cones are traced on every arc, so every tile of every
    # session must give the same counts.
    counts = {rows[tile]["counts"] for rows in sessions.values() for tile in TILES}
    if len(counts) > 1 or any(0 in count for count in counts):
        for session, rows in sessions.items():
            print(f"FAIL  {session}: chain registers (inputs, outputs, together) " + "  ".join(f"{tile} {rows[tile]['counts']}" for tile in TILES))
        failed += 1
        sessions = {}
    elif counts:
        from_inputs, to_outputs, registers = counts.pop()
        print(f"      chain registers per tile: {registers} ({from_inputs} after the chain and scan inputs, {to_outputs} before the outputs)")

    # SPREAD
    for session, rows in sessions.items():
        print(f"      {session:<28}" + "".join(f"{tile:>9}" for tile in TILES))
        for key, label in (("pin", "clock pin"), ("mean", "chain register mean")):
            times = {tile: rows[tile][key] for tile in TILES}
            print(f"      {label:<28}" + "".join(f"{times[tile]:9.3f}" for tile in TILES))
        for key, label in (("pin", "clock pins"), ("mean", "chain register means")):
            times = {tile: rows[tile][key] for tile in TILES}
            latest = max(TILES, key=times.get)
            earliest = min(TILES, key=times.get)
            spread = times[latest] - times[earliest]
            passed = spread <= arguments.bound
            print(("PASS  " if passed else "FAIL  ") + f"{session} {label} spread {spread:.3f} ns (at most {arguments.bound}), "
                  f"latest {latest}, earliest {earliest}")
            failed += not passed

    # LAUNCH REGISTERS AT THE TOP
    # Each register of the top that launches into a tile's chain or scan inputs may lead the
    # tile's chain register mean by the bound at most. Tile 0's forward inputs always come from
    # the top, so a tile 0 without such registers means that the trace found nothing.
    for session, rows in sessions.items():
        if session not in launches:
            continue
        for tile in TILES:
            registers = launches[session][tile]
            if not registers:
                if tile == TILES[0]:
                    print(f"FAIL  {session} {tile} launch registers at the top: none found")
                    failed += 1
                else:
                    print(f"      {session} {tile} launch registers at the top: none")
                continue
            mean = rows[tile]["mean"]
            earliest = min(registers, key=registers.get)
            early = [name for name, arrival in registers.items() if mean - arrival > arguments.bound]
            margin = registers[earliest] - mean + arguments.bound
            passed = not early
            print(("PASS  " if passed else "FAIL  ") + f"{session} {tile} launch registers at the top: {len(registers)}, "
                  f"earliest {earliest} at {registers[earliest]:.3f} ns, mean {mean:.3f} ns, "
                  f"lead {mean - registers[earliest]:.3f} ns (at most {arguments.bound}), margin {margin:.3f} ns"
                  + ("" if passed else f", {len(early)} over the bound"))
            failed += not passed

    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
