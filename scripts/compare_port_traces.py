#!/usr/bin/env python3

import argparse
import re
import sys


class TraceError(Exception):
    pass


def read_trace(path):
    ports = []
    changes = []
    end = None
    try:
        text = open(path).read()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if end is not None:
            raise TraceError(f"{path}:{number}: text after the end line")
        if line.startswith("port "):
            match = re.fullmatch(r"port (\w+) (\d+)", line)
            if not match or changes:
                raise TraceError(f"{path}:{number}: bad port line")
            ports.append((match.group(1), int(match.group(2))))
            continue
        match = re.fullmatch(r"end (\d+) samples (\d+) clk cycles", line)
        if match:
            end = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.fullmatch(r"(\d+) ([01xz]+)", line)
        width = sum(size for _, size in ports)
        if not match or len(match.group(2)) != width:
            raise TraceError(f"{path}:{number}: unparsed line")
        time = int(match.group(1))
        if changes and time <= changes[-1][0]:
            raise TraceError(f"{path}:{number}: time does not advance")
        changes.append((time, match.group(2)))
    if not ports:
        raise TraceError(f"{path}: no port table")
    if not changes:
        raise TraceError(f"{path}: no samples")
    if end is None:
        raise TraceError(f"{path}: no end line, so the run stopped early")
    return ports, changes, end


def port_values(ports, bits):
    values = {}
    position = 0
    for name, width in ports:
        values[name] = bits[position:position + width]
        position += width
    return values


def differing_ports(ports, golden, candidate, golden_x, allowed=None):
    names = []
    golden_values = port_values(ports, golden)
    candidate_values = port_values(ports, candidate)
    for name, _ in ports:
        loose = golden_x
        if golden_x and allowed is not None:
            qualifier = allowed.get(name)
            loose = qualifier is not None and "1" not in golden_values[qualifier] + candidate_values[qualifier]
        if not bits_match(golden_values[name], candidate_values[name], loose):
            names.append(name)
    return names, golden_values, candidate_values


def bits_match(golden, candidate, golden_x):
    if golden == candidate:
        return True
    if not golden_x:
        return False
    return all(g == c or g in "xz" for g, c in zip(golden, candidate))


def main():
    parser = argparse.ArgumentParser(description="Compare two port traces of allier_top sample by sample.")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--name", default="")
    parser.add_argument("--golden-x", choices=["exact", "dont_care"], default="exact",
                        help="dont_care lets an x or z bit of the golden match any value")
    parser.add_argument("--x-allowed", action="append", default=[], metavar="PORT:VALID",
                        help="with dont_care, the only ports where a golden x may match, each while its valid is not 1")
    parser.add_argument("--shown", type=int, default=5, help="differences printed")
    args = parser.parse_args()
    golden_x = args.golden_x == "dont_care"
    allowed = dict(item.split(":", 1) for item in args.x_allowed) if args.x_allowed else None
    label = f"{args.name}: " if args.name else ""

    try:
        golden_ports, golden_changes, golden_end = read_trace(args.golden)
        candidate_ports, candidate_changes, candidate_end = read_trace(args.candidate)
    except TraceError as error:
        print(f"{label}FAIL {error}")
        return 1

    if golden_ports != candidate_ports:
        print(f"{label}FAIL the two traces list different ports")
        return 1

    # Walk both change lists in time order; a value holds until its trace's next change.
    golden_times = {time: bits for time, bits in golden_changes}
    candidate_times = {time: bits for time, bits in candidate_changes}
    golden_value = None
    candidate_value = None
    differences = 0
    refined = 0
    refined_ports = set()
    first = None
    for time in sorted(set(golden_times) | set(candidate_times)):
        golden_value = golden_times.get(time, golden_value)
        candidate_value = candidate_times.get(time, candidate_value)
        if golden_value is None or candidate_value is None:
            differences += 1
            first = first or (time, None, None, None)
            continue
        if golden_value[2:] == candidate_value[2:]:
            continue
        names, golden_ports_now, candidate_ports_now = differing_ports(
            golden_ports, golden_value, candidate_value, golden_x, allowed)
        if not names:
            refined += 1
            refined_ports.update(differing_ports(golden_ports, golden_value, candidate_value, False)[0])
            continue
        differences += 1
        if differences <= args.shown:
            print(f"{label}difference at {time} ps:")
            for name in names:
                print(f"  {name}: golden {golden_ports_now[name]} candidate {candidate_ports_now[name]}")
        first = first or (time, names, golden_ports_now, candidate_ports_now)

    samples, cycles = golden_end
    if differences:
        print(f"{label}FAIL the ports differ at {differences} changes, the first at {first[0]} ps "
              f"of {samples} samples")
        return 1
    if golden_end != candidate_end:
        print(f"{label}FAIL the golden ran {golden_end[0]} samples ({golden_end[1]} clk cycles), "
              f"the candidate {candidate_end[0]} ({candidate_end[1]})")
        return 1
    note = ""
    if refined:
        note = f", {refined} changes equal only where the golden held x ({', '.join(sorted(refined_ports))})"
    print(f"{label}PASS {samples} samples over {cycles} clk cycles, every port equal{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
