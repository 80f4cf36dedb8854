#!/usr/bin/env python3

import argparse
import re
import sys

import supply_def


def main():
    parser = argparse.ArgumentParser(description="Hold the channels between the tiles to their width and keep them free of cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--tile-def", required=True, help="the tile's final DEF, for its chain pin tracks")
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and tile LEF")
    parser.add_argument("--tiles", nargs="+", default=[f"u_tile{index}" for index in range(4)], help="tile instances from west to east")
    parser.add_argument("--max-gap", type=float, default=20.0, help="widest channel, um")
    arguments = parser.parse_args()

    unit = 1.0 / supply_def.units(arguments.def_file)
    macros = supply_def.read_macros(arguments.lef)
    placed = supply_def.components(arguments.def_file)
    by_name = {name: (master, status, x, y, orientation) for name, master, status, x, y, orientation in placed}
    failed = 0

    # TILES
    boxes = []
    for tile in arguments.tiles:
        if tile not in by_name:
            print(f"FAIL  {tile} is not placed")
            return 1
        master, status, x, y, orientation = by_name[tile]
        width, height = (round(size / unit) for size in macros[master]["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
        print(f"      {tile} {status} {orientation} at ({x * unit:.2f}, {y * unit:.2f})")
    aligned = len({(box[1], box[3]) for box in boxes}) == 1 and len({by_name[tile][4] for tile in arguments.tiles}) == 1
    print(("PASS  " if aligned else "FAIL  ") + "tiles share one row and one orientation, so each east pin meets its partner's track")
    failed += not aligned

    # CHAIN TRACKS
    # The chain pins are on the tile's horizontal Metal3 tracks, which must fall on the top's.
    tracks = [dict(re.findall(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER Metal3", open(path).read(), re.M))
              for path in (arguments.def_file, arguments.tile_def)]
    (top_start, top_step), (tile_start, tile_step) = [(int(start), int(step)) for found in tracks for start, step in found.items()]
    offsets = {(box[1] + tile_start - top_start) % top_step for box in boxes}
    on_track = tile_step == top_step and offsets == {0}
    print(("PASS  " if on_track else "FAIL  ") + f"tile Metal3 tracks every {tile_step * unit:.2f} um fall on the top's "
          f"every {top_step * unit:.2f} um (offsets {' '.join(f'{offset * unit:.2f}' for offset in sorted(offsets))} um)")
    failed += not on_track

    # CHANNELS
    # Every cell counts, fill, taps, decap and antenna diodes too: the channels carry only the
    # chain wires.
    cells = [(name, master, x, y, orientation) for name, master, status, x, y, orientation in placed
             if macros.get(master, {}).get("class") not in ("BLOCK", None)]
    unknown = sorted({master for name, master, status, x, y, orientation in placed if master not in macros})
    if unknown:
        print(f"FAIL  masters without LEF: {' '.join(unknown[:5])}")
        failed += 1
    for west, east, west_name, east_name in zip(boxes, boxes[1:], arguments.tiles, arguments.tiles[1:]):
        gap = (east[0] - west[2]) * unit
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        inside = []
        for name, master, x, y, orientation in cells:
            width, height = (round(size / unit) for size in macros[master]["size"])
            if x < channel[2] and x + width > channel[0] and y < channel[3] and y + height > channel[1]:
                inside.append(name)
        passed = 0 < gap <= arguments.max_gap and not inside
        print(("PASS  " if passed else "FAIL  ") + f"channel {west_name} to {east_name}: {gap:.2f} um wide "
              f"(at most {arguments.max_gap:.2f}), {len(inside)} cells {' '.join(inside[:4])}")
        failed += not passed

    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
