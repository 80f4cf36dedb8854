#!/usr/bin/env python3
"""Puts the touched nets' wiring from the router's scratch DEF into the start DEF.

    splice.py --start CONNECT.def --routed ROUTE.def --nets NETS.txt --out SPLICED.def

Every other line of the start DEF stays as it is. The scratch session holds the untouched nets
as special wiring, so its DEF differs elsewhere and only the named nets are read from it. A
via that the router defined for the new wires is added to the start's VIAS.
"""

import argparse
import re
import sys


def sections(lines):
    def find(pattern):
        for index, line in enumerate(lines):
            if re.match(pattern, line):
                return index
        sys.exit(f"splice: no line matches {pattern}")
    return find(r"NETS \d+ ;"), find(r"END NETS"), find(r"VIAS \d+ ;"), find(r"END VIAS")


def nets(lines, start, end):
    entries, order = {}, []
    for line in lines[start + 1:end]:
        found = re.match(r"\s*- (\S+)", line)
        if found:
            order.append(found[1])
            entries[found[1]] = []
        if not order:
            sys.exit("splice: a line before the first net")
        entries[order[-1]].append(line)
    return entries, order


def vias(lines, start, end):
    entries, order = {}, []
    for line in lines[start + 1:end]:
        found = re.match(r"\s*- (\S+)", line)
        if found:
            order.append(found[1])
            entries[found[1]] = []
        if order:
            entries[order[-1]].append(line)
    return entries


def pins(entry):
    head = "".join(entry).split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = open(args.nets).read().split()
    if not names:
        sys.exit("splice: no net is named")
    start = open(args.start).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    net_start, net_end, via_start, via_end = sections(start)
    start_nets, order = nets(start, net_start, net_end)
    routed_nets, _ = nets(routed, *sections(routed)[:2])
    start_vias = vias(start, via_start, via_end)
    routed_vias = vias(routed, *sections(routed)[2:])

    added_vias = set()
    for name in names:
        if name not in start_nets or name not in routed_nets:
            sys.exit(f"splice: {name} is missing from a DEF")
        if pins(start_nets[name]) != pins(routed_nets[name]):
            sys.exit(f"splice: {name} has other pins in the routed DEF")
        if "+ ROUTED" not in "".join(routed_nets[name]):
            sys.exit(f"splice: {name} has no wiring in the routed DEF")
        for via in re.findall(r"\) (\S+)", "".join(routed_nets[name]).split("+ ROUTED", 1)[1]):
            if via in routed_vias and via not in start_vias:
                added_vias.add(via)
        start_nets[name] = routed_nets[name]

    out = start[:via_start]
    out.append(f"VIAS {len(start_vias) + len(added_vias)} ;\n")
    out.extend(start[via_start + 1:via_end])
    for via in sorted(added_vias):
        out.extend(routed_vias[via])
    out.extend(start[via_end:net_start + 1])
    for name in order:
        out.extend(start_nets[name])
    out.extend(start[net_end:])
    with open(args.out, "w") as file:
        file.writelines(out)
    print(f"splice: {len(names)} nets from {args.routed}, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
