#!/usr/bin/env python3

import argparse
import importlib.util
import sys
from collections import defaultdict
from pathlib import Path

spec = importlib.util.spec_from_file_location("check_spare_access", Path(__file__).with_name("check_spare_access.py"))
access = importlib.util.module_from_spec(spec)
spec.loader.exec_module(access)

# Nets that a corridor may not move: supplies, and clock nets with their own rules.
FIXED = ("VDD", "VSS", "clk", "cfg_clk")


def fixed(owner):
    return owner in FIXED or owner.startswith(("clknet", "clkbuf", "pin:"))


def main():
    parser = argparse.ArgumentParser(description="For each spare pin without access, a Metal2 corridor from the pin and "
                                                 "the nets whose wires cross it.")
    parser.add_argument("--shapes", required=True, help="spare_access_shapes.tcl's table of the routed layout")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    data = access.read_shapes(args.shapes)
    rules, vias = access.read_tech(args.tech_lef, data["dbu"])
    listed = access.read_list(args.spares)
    dbu = data["dbu"]
    reach = round(args.reach * dbu)
    spacing = access.spacing_for(rules["Metal2"], rules["Metal2"]["width"], 1 << 40)
    half = rules["Metal2"]["width"] // 2 + spacing

    by_cluster = defaultdict(list)
    for (instance, pin), parts in sorted(data["pins"].items()):
        if instance in listed:
            by_cluster[parts[0]["cluster"]].append((instance, pin, parts))
    metal2 = defaultdict(list)
    for layer, owner, rect in data["shapes"]:
        if layer == "Metal2":
            for cluster, window in data["windows"].items():
                if rect[2] > window[0] and rect[0] < window[2] and rect[3] > window[1] and rect[1] < window[3]:
                    metal2[cluster].append((owner, rect))

    plans = []
    checked = 0
    for cluster, pins in sorted(by_cluster.items()):
        window = data["windows"][cluster]
        shapes = [item for item in data["shapes"] if item[2][2] > window[0] and item[2][0] < window[2]
                  and item[2][3] > window[1] and item[2][1] < window[3]]
        judge = access.Cluster(cluster, window, shapes, data, rules, vias, reach)
        for instance, pin, parts in pins:
            checked += 1
            rects = [part["rect"] for part in parts]
            owner = parts[0]["owner"]
            found, _, _ = judge.access(rects, owner)
            if found:
                continue

            # CORRIDORS
            # A Metal2 track through the pin, run past the reach up or down, with room for a
            # wire and its spacing either side. The one that crosses the fewest nets is taken.
            box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
            best = None
            for (x, _), _ in judge.sites(rects):
                for low, high in ((box[1], box[3] + reach + spacing), (box[1] - reach - spacing, box[3])):
                    corridor = (x - half, low, x + half, high)
                    nets = {other for other, rect in metal2[cluster] if other != owner and rect[2] > corridor[0]
                            and rect[0] < corridor[2] and rect[3] > corridor[1] and rect[1] < corridor[3]}
                    if any(fixed(net) for net in nets):
                        continue
                    if best is None or len(nets) < len(best[1]):
                        best = (corridor, nets)
            if best is None:
                print(f"spare escape: {instance}/{pin} has no corridor free of supplies and clocks", file=sys.stderr)
                return 1
            plans.append((instance, pin, best[0], sorted(best[1])))

    with open(args.out, "w") as file:
        file.write("instance\tpin\tx0\ty0\tx1\ty1\tnets\n")
        for instance, pin, corridor, nets in plans:
            file.write(f"{instance}\t{pin}\t" + "\t".join(str(value) for value in corridor) + "\t" + " ".join(nets) + "\n")
    print(f"spare escape: {checked} pins, {len(plans)} without access, "
          f"{len({net for _, _, _, nets in plans for net in nets})} nets to route again")
    for instance, pin, corridor, nets in plans:
        print(f"spare escape: {instance}/{pin} corridor ({corridor[0] / dbu:.3f}, {corridor[1] / dbu:.3f}) - "
              f"({corridor[2] / dbu:.3f}, {corridor[3] / dbu:.3f}) um, nets {' '.join(nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
