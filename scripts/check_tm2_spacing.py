#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

import supply_def

TOP_METAL2 = (134, 0)


def shapes(path):
    """TopMetal2 as one merged region, and the database unit in um."""
    region = db.Region()
    if path.suffix == ".gds":
        layout = db.Layout()
        layout.read(str(path))
        index = layout.find_layer(*TOP_METAL2)
        if index is None:
            return region, layout.dbu
        region.insert(layout.top_cell().begin_shapes_rec(index))
        return region.merged(), layout.dbu
    unit = 1.0 / supply_def.units(path)
    wires, vias = supply_def.special_wiring(path)
    definitions = supply_def.via_definitions(path)
    for net, layer, box, width, axis in wires:
        if layer == "TopMetal2":
            region.insert(db.Box(*box))
    for net, name, x, y in vias:
        for box in definitions[name]["shapes"].get("TopMetal2", []):
            region.insert(db.Box(x + box[0], y + box[1], x + box[2], y + box[3]))
    for box in supply_def.pin_shapes(path, "TopMetal2"):
        region.insert(db.Box(*box))
    return region.merged(), unit


def main():
    parser = argparse.ArgumentParser(description="Hold TopMetal2 to the kit's recommended spacing of wide lines (TM2.bR).")
    parser.add_argument("--layout", required=True, type=Path, help="final DEF or GDS of the top")
    parser.add_argument("--rules", required=True, type=Path, help="the kit's DRC rule values (sg13g2_tech_default.json)")
    arguments = parser.parse_args()

    rules = json.loads(arguments.rules.read_text())["drc_rules"]
    space, width, run = rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]
    region, unit = shapes(arguments.layout)
    scale = lambda um: int(round(um / unit))
    print(f"tm2 spacing: {arguments.layout}, {region.count()} TopMetal2 shapes")
    if region.is_empty():
        print("TM2 SPACING FAIL: no TopMetal2 shapes")
        return 1

    # WIDE LINES
    # Opening by half the width keeps the parts that are wider than the rule's width, as the kit's deck does.
    wide = region.sized(-scale(width / 2)).sized(scale(width / 2))
    print(f"tm2 spacing: {wide.count()} of them wider than {width} um")

    # PAIRS
    # Every pair with a wide line and a parallel run over the limit, out to ten times the spacing, to show the margin.
    # Shielding is off, because a wide line lies in both inputs and would hide itself.
    pairs = region.separation_check(wide, scale(10 * space), False, db.Metrics.Projection, None, scale(run) + 1, None, False)
    distances = sorted(pair.distance() * unit for pair in pairs.each())
    failed = [pair for pair in pairs.each() if pair.distance() * unit < space - 1e-9]
    closest = f"{distances[0]:.3f} um" if distances else f"none within {10 * space} um"
    print(f"tm2 spacing: closest pair with a run over {run} um: {closest}, limit {space} um")
    for pair in failed[:10]:
        box = pair.bbox()
        print(f"  {pair.distance() * unit:.3f} um from ({box.left * unit:.2f}, {box.bottom * unit:.2f}) "
              f"to ({box.right * unit:.2f}, {box.top * unit:.2f})")
    if failed:
        print(f"TM2 SPACING FAIL: {len(failed)} edge pairs under {space} um")
        return 1
    print("TM2 SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
