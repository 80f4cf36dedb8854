#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path
from collections import defaultdict
from fnmatch import fnmatchcase

SPARE = re.compile(r"spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"sg13g2_s?df")
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)|.*tap", re.IGNORECASE)
TIE_OUTPUTS = {"L_LO": "low", "L_HI": "high"}

USED_COLUMNS = ["instance", "cell", "x_um", "y_um", "cluster", "use"]

# Positions in the list carry two decimals.
PLACE_TOLERANCE_UM = 0.006


class InputError(Exception):
    pass


def read_plan(path):
    """Role to cell, and each input's tie role, as placement reads them."""
    roles = {}
    ties = {}
    with open(path) as plan:
        for number, line in enumerate(plan, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) == 4:
                roles[words[2]] = words[3]
            elif words[0] == "tie" and len(words) > 2:
                for load in words[2:]:
                    role, _, pin = load.partition("/")
                    ties[(role, pin)] = words[1]
            else:
                raise InputError(f"{path}: line {number} unparsed: {line.strip()}")
    if not roles or not ties:
        raise InputError(f"{path}: no cells or no ties")
    strays = sorted({tie for tie in ties.values() if tie not in roles} | {role for role, _ in ties if role not in roles})
    if strays:
        raise InputError(f"{path}: roles with no cell: {' '.join(strays)}")
    return roles, ties


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return macros


def def_section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.MULTILINE)
    end = re.search(rf"^END {name}\s*$", text, re.MULTILINE)
    if not start or not end or end.start() < start.end():
        raise InputError(f"no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise InputError(f"{path}: no UNITS line")
    dbu = float(units.group(1))

    components = {}
    place = re.compile(r"\+\s*(FIXED|PLACED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
    for statement in def_section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = place.search(statement)
        if not found or found.group(2) is None:
            raise InputError(f"{path}: component {words[1]} is not placed")
        status, x, y, orient = found.groups()
        components[words[1]] = {"cell": words[2], "status": status, "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient}

    # Only the nets that reach a spare are read.
    connections = {}
    nets = {}
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in def_section(text, "NETS").split(";"):
        if "spare_" not in statement:
            continue
        head = statement.split("\n+", 1)[0].split(" + ", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = pin.findall(head)
        nets[words[1]] = pins
        for instance, name in pins:
            connections[(instance, name)] = words[1]
    return components, nets, connections


def footprint(component, macros):
    width, height = macros[component["cell"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def read_list(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["instance", "cell", "x_um", "y_um", "cluster"]:
            raise InputError(f"{path}: columns {reader.fieldnames}, not instance,cell,x_um,y_um,cluster")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: no spares listed")
    return rows


def read_used(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != USED_COLUMNS:
            raise InputError(f"{path}: columns {reader.fieldnames}, not {','.join(USED_COLUMNS)}")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: no spares listed as used")
    for line, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            raise InputError(f"{path}: line {line} does not have the {len(USED_COLUMNS)} columns")
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise InputError(f"{path}: line {line} has no position in um")
    return rows


def direction(instance, pin_name, components, macros):
    if instance == "PIN":
        return "PORT"
    pin = macros[components[instance]["cell"]]["pins"].get(pin_name) if instance in components else None
    return pin["direction"] if pin else None


def main():
    parser = argparse.ArgumentParser(description="Check a level's spare clusters against its final DEF: place, ties, "
                                                 "distance from every register and share of the cell area.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare list written by the placement stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros in the DEF")
    parser.add_argument("--reach", type=float, default=200.0, help="um from a register's centre to a full cluster's centre")
    parser.add_argument("--dense-reach", type=float, default=None, help="um for the registers of the dense units")
    parser.add_argument("--dense-unit", action="append", default=[], help="pattern of the instance names of a dense unit")
    parser.add_argument("--share-min", type=float, default=1.5, help="%% of the cell area")
    parser.add_argument("--share-max", type=float, default=3.0, help="%% of the cell area")
    parser.add_argument("--used", help="spares that an ECO wired into logic, with the columns of the spare list and use")
    parser.add_argument("--plan", default=Path(__file__).resolve().parent.parent / "flow" / "spare_plan.txt",
                        help="cells and ties of a cluster, as placement reads them")
    args = parser.parse_args()
    if args.dense_unit and args.dense_reach is None:
        parser.error("--dense-unit needs --dense-reach")

    problems = []
    try:
        plan_cells, plan_ties = read_plan(args.plan)
        macros = read_lefs(args.lef)
        components, nets, connections = read_def(args.def_file)
        listed = read_list(args.spares)
        used_rows = read_used(args.used) if args.used else None
    except (OSError, ValueError, InputError) as error:
        print(f"check_spares: {error}", file=sys.stderr)
        print("SPARES FAIL")
        return 1
    unknown = sorted({component["cell"] for component in components.values()} - set(macros))
    if unknown:
        print(f"check_spares: cells in no LEF: {' '.join(unknown[:10])}", file=sys.stderr)
        print("SPARES FAIL")
        return 1

    # LIST AGAINST LAYOUT
    clusters = defaultdict(dict)
    seen = set()
    for row in listed:
        name = row["instance"]
        match = SPARE.match(name)
        if name in seen:
            problems.append(f"{name} is listed twice")
            continue
        seen.add(name)
        if not match or match.group(2) not in plan_cells:
            problems.append(f"{name}: not a spare's name")
            continue
        number, role = int(match.group(1)), match.group(2)
        if row["cluster"] != str(number):
            problems.append(f"{name}: listed in cluster {row['cluster']}")
        if row["cell"] != plan_cells[role]:
            problems.append(f"{name}: listed as {row['cell']}, the role takes {plan_cells[role]}")
        component = components.get(name)
        if component is None:
            problems.append(f"{name}: listed but not in the layout")
            continue
        if component["cell"] != row["cell"]:
            problems.append(f"{name}: {component['cell']} in the layout, {row['cell']} in the list")
        if component["status"] != "FIXED":
            problems.append(f"{name}: {component['status']}, not FIXED")
        if abs(component["x"] - float(row["x_um"])) > PLACE_TOLERANCE_UM or \
                abs(component["y"] - float(row["y_um"])) > PLACE_TOLERANCE_UM:
            problems.append(f"{name}: at {component['x']:.3f}, {component['y']:.3f} um, listed at {row['x_um']}, {row['y_um']}")
        clusters[number][role] = name
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in seen)
    for name in unlisted:
        problems.append(f"{name}: in the layout but not listed")

    # USED LIST
    used = {}
    if used_rows is not None:
        release = {}
        for row in listed:
            release.setdefault(row["instance"], row)
        for row in used_rows:
            name = row["instance"]
            spare = release.get(name)
            if name in used:
                problems.append(f"{name} is listed as used twice")
                continue
            if spare is None:
                problems.append(f"{name} is listed as used but is not in the spare list")
                continue
            used[name] = row["use"]
            if row["cell"] != spare["cell"] or row["cluster"] != spare["cluster"] or \
                    abs(row["x"] - float(spare["x_um"])) > PLACE_TOLERANCE_UM or \
                    abs(row["y"] - float(spare["y_um"])) > PLACE_TOLERANCE_UM:
                problems.append(f"{name} is listed as used as {row['cell']} at {row['x_um']}, {row['y_um']} in cluster "
                                f"{row['cluster']}, but the spare list has {spare['cell']} at {spare['x_um']}, "
                                f"{spare['y_um']} in cluster {spare['cluster']}")
            if not row["use"].strip():
                problems.append(f"{name} is listed as used but with no use")
            if name not in components:
                problems.append(f"{name} is listed as used but is not in the layout")

    def stray(name):
        return f" ({name} is changed but not listed as used)" if used_rows is not None else ""

    full = {}
    for number, roles in sorted(clusters.items()):
        missing = sorted(set(plan_cells) - set(roles))
        if missing:
            problems.append(f"cluster {number} lacks {' '.join(missing)}")
            continue
        boxes = [footprint(components[name], macros) for name in roles.values()]
        full[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    # TIES AND OPEN OUTPUTS
    # Every input of a cluster hangs on a net that one of the cluster's own ties drives, and
    # which holds nothing else but that cluster's inputs. The diodes stay open. A used spare
    # is judged on its use instead, and the unused inputs of its cluster keep the ties that
    # placement gave them.
    ties = inputs = 0
    free_ties = []
    for number, roles in sorted(clusters.items()):
        members = set(roles.values())
        for role, name in sorted(roles.items()):
            pins = macros[components[name]["cell"]]["pins"]
            if name in used:
                faults = []
                signals = 0
                for pin_name, pin in sorted(pins.items()):
                    if pin["use"] in ("POWER", "GROUND"):
                        continue
                    net = connections.get((name, pin_name))
                    if net is None:
                        faults.append(f"{pin_name} is open")
                    elif pin["direction"] != "OUTPUT":
                        if not any(direction(instance, other, components, macros) in ("OUTPUT", "INOUT", "PORT")
                                   for instance, other in nets[net]):
                            faults.append(f"{pin_name} is on net {net}, which has no driver")
                        elif not any(instance in members and other in TIE_OUTPUTS for instance, other in nets[net]):
                            signals += 1
                    else:
                        loads = [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin_name)
                                 and direction(instance, other, components, macros) in ("INPUT", "INOUT", "PORT")]
                        if not loads:
                            faults.append(f"{pin_name} drives no load")
                        elif pin_name in TIE_OUTPUTS and all(instance in seen and instance not in used for instance, _ in loads):
                            faults.append(f"{pin_name} ties unused spares alone")
                if not signals and any(pin["direction"] == "INPUT" for pin in pins.values()):
                    faults.insert(0, f"no input is off the ties of cluster {number}")
                if faults:
                    problems.append(f"{name} is listed as used but {' and '.join(faults)}")
                continue
            for pin_name, pin in sorted(pins.items()):
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                net = connections.get((name, pin_name))
                if role.startswith("diode") or pin["direction"] == "OUTPUT" and pin_name not in TIE_OUTPUTS:
                    if net is not None:
                        problems.append(f"{name}/{pin_name} is on net {net}, it must stay open{stray(name)}")
                    continue
                if pin_name in TIE_OUTPUTS:
                    loads = [(instance, other) for instance, other in nets.get(net, []) if (instance, other) != (name, pin_name)]
                    strays = [f"{instance}/{other}" for instance, other in loads if instance not in members]
                    planned = [roles.get(load) for (load, _), tie in plan_ties.items() if tie == role]
                    if used_rows is not None and not loads and all(load in used for load in planned):
                        free_ties.append(name)
                    elif net is None or used_rows is not None and not loads:
                        problems.append(f"{name}/{pin_name} ties nothing")
                    elif strays:
                        problems.append(f"{name} also drives {' '.join(strays[:3])}{stray(name)}")
                    else:
                        ties += 1
                    continue
                inputs += 1
                if net is None:
                    problems.append(f"{name}/{pin_name} is open, not tied{stray(name)}")
                    continue
                drivers = [(instance, other) for instance, other in nets[net]
                           if instance in members and other in TIE_OUTPUTS]
                # Placement ties an input high where its tie is a tie-high cell.
                wanted = "high" if plan_ties.get((role, pin_name), "").startswith("tiehi") else "low"
                planned = roles.get(plan_ties.get((role, pin_name)))
                if len(drivers) != 1:
                    problems.append(f"{name}/{pin_name}: net {net} has no tie of cluster {number}{stray(name)}")
                elif TIE_OUTPUTS[drivers[0][1]] != wanted:
                    problems.append(f"{name}/{pin_name} is tied {TIE_OUTPUTS[drivers[0][1]]}, not {wanted}{stray(name)}")
                elif used_rows is not None and drivers[0][0] != planned:
                    problems.append(f"{name}/{pin_name} is tied by {drivers[0][0]}, placed on {planned}{stray(name)}")

    # DISTANCE
    registers = []
    for name, component in components.items():
        if name.startswith("spare_") or not REGISTER.match(component["cell"]):
            continue
        x1, y1, x2, y2 = footprint(component, macros)
        plain = name.replace("\\", "")
        dense = any(fnmatchcase(plain, pattern) for pattern in args.dense_unit)
        registers.append((plain, (x1 + x2) / 2, (y1 + y2) / 2, dense))
    if not registers:
        problems.append("no registers in the layout")

    worst = {False: None, True: None}
    over = {False: 0, True: 0}
    if full:
        for plain, x, y, dense in registers:
            distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in full.items())
            if worst[dense] is None or distance > worst[dense][0]:
                worst[dense] = (distance, plain, number)
            if distance > (args.dense_reach if dense else args.reach):
                over[dense] += 1
    elif registers:
        problems.append("no full cluster")

    # SHARE
    spare_area = sum(macros[row["cell"]]["size"][0] * macros[row["cell"]]["size"][1] for row in listed if row["cell"] in macros)
    cell_area = 0.0
    for name, component in components.items():
        macro = macros[component["cell"]]
        if not macro["class"].startswith("CORE") or name.startswith("spare_"):
            continue
        if macro["class"] in ("CORE SPACER", "CORE WELLTAP") or NOT_COUNTED.match(component["cell"]):
            continue
        cell_area += macro["size"][0] * macro["size"][1]
    share = 100 * spare_area / cell_area if cell_area else 0.0
    if not args.share_min <= share <= args.share_max:
        problems.append(f"spare share {share:.2f}% is outside {args.share_min}% to {args.share_max}%")

    # REPORT
    print(f"spares {args.level}: {len(clusters)} clusters, {len(full)} full, {len(listed)} cells listed, "
          f"{sum(1 for name in components if name.startswith('spare_'))} in the layout")
    print(f"ties {args.level}: {inputs} inputs checked, {ties} tie cells")
    if used_rows is not None:
        for number, roles in sorted(clusters.items()):
            taken = [role for role in plan_cells if roles.get(role) in used]
            left = [role for role in plan_cells if role in roles and roles[role] not in used]
            if taken:
                print(f"used {args.level} cluster {number}: {' '.join(taken)} used, {len(left)} left ({' '.join(left)})")
        for name in free_ties:
            print(f"free tie {args.level}: {name} has no load left, every input that it tied is used")
        print(f"used {args.level}: {len(used)} spare cells used, {len(seen) - len(used)} unused")
    print(f"share {args.level}: {spare_area:,.0f} um2 of spares over {cell_area:,.0f} um2 of cells, {share:.2f}% "
          f"(goal {args.share_min}% to {args.share_max}%)")
    for dense in (False, True):
        if dense and not args.dense_unit:
            continue
        group = "dense units" if dense else "registers"
        count = sum(1 for register in registers if register[3] == dense)
        limit = args.dense_reach if dense else args.reach
        if worst[dense] is None:
            if count:
                problems.append(f"{group}: no distance measured")
            else:
                problems.append(f"{group}: no register matches {' '.join(args.dense_unit) if dense else 'a flop'}")
            continue
        distance, plain, number = worst[dense]
        print(f"distance {args.level} {group}: {count} registers, farthest {distance:.2f} um ({plain} to cluster {number}), "
              f"limit {limit:.0f} um, {over[dense]} beyond")
        if over[dense]:
            problems.append(f"{over[dense]} {group} lie farther than {limit:.0f} um from a full cluster")
    for problem in problems[:40]:
        print(f"problem: {problem}")
    if len(problems) > 40:
        print(f"problem: {len(problems) - 40} more")
    print(f"SPARES {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
