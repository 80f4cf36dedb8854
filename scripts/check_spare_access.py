#!/usr/bin/env python3

import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4"]
CUTS = ["Via1", "Via2", "Via3"]
USED_COLUMNS = ["instance", "cell", "x_um", "y_um", "cluster", "use"]
GRID = 5                       # manufacturing grid, in database units


class InputError(Exception):
    pass


# TECHNOLOGY
def read_tech(path, dbu):
    def units(value):
        return round(float(value) * dbu)

    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        if name in METALS:
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE)
            area = re.search(r"^\s*AREA\s+([\d.]+)\s*;", body, re.MULTILINE)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.DOTALL)
            if not width or not area or not table:
                raise InputError(f"{path}: {name} has no WIDTH, AREA or SPACINGTABLE")
            lengths = [units(value) for value in table.group(1).split()]
            rows = []
            for row in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.\s]+)", table.group(2)):
                spacings = [units(value) for value in row[1].split()]
                if len(spacings) != len(lengths):
                    raise InputError(f"{path}: {name} has a spacing row of {len(spacings)} values for {len(lengths)} lengths")
                rows.append((units(row[0]), spacings))
            layers[name] = {"width": units(width.group(1)), "area": float(area.group(1)) * dbu * dbu,
                            "lengths": lengths, "table": rows}
        elif name in CUTS:
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.MULTILINE)
            adjacent = re.search(r"^\s*SPACING\s+([\d.]+)\s+ADJACENTCUTS\s+(\d+)\s+WITHIN\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not spacing or not adjacent:
                raise InputError(f"{path}: {name} has no SPACING or ADJACENTCUTS rule")
            layers[name] = {"spacing": units(spacing.group(1)), "adjacent_spacing": units(adjacent.group(1)),
                            "adjacent_cuts": int(adjacent.group(2)), "within": units(adjacent.group(3))}
    missing = [name for name in METALS + CUTS if name not in layers]
    if missing:
        raise InputError(f"{path}: no layer {' '.join(missing)}")

    # Single-cut default vias, each as its three rectangles about its centre.
    vias = defaultdict(list)
    for match in re.finditer(r"^VIA\s+(\S+)\s+DEFAULT\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL | re.IGNORECASE):
        shapes = {}
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                if layer in shapes:
                    shapes = None
                    break
                shapes[layer] = tuple(units(value) for value in words[1:5])
        if not shapes or len(shapes) != 3:
            continue
        for index, cut in enumerate(CUTS):
            if set(shapes) == {METALS[index], cut, METALS[index + 1]}:
                vias[cut].append((match.group(1), shapes[METALS[index]], shapes[cut], shapes[METALS[index + 1]]))
    for cut in CUTS:
        if not vias[cut]:
            raise InputError(f"{path}: no single-cut default via on {cut}")
    return layers, vias


def spacing_for(rule, width, run):
    spacings = rule["table"][0][1]
    for row_width, row in rule["table"]:
        if width >= row_width:
            spacings = row
    value = spacings[0]
    for length, spacing in zip(rule["lengths"], spacings):
        if run >= length:
            value = spacing
    return value


def gap(a, b):
    return max(0, b[0] - a[2], a[0] - b[2]), max(0, b[1] - a[3], a[1] - b[3])


# Squared distances stay exact, so that a shape at the spacing itself is legal.
def too_close(a, b, spacing):
    dx, dy = gap(a, b)
    return dx * dx + dy * dy < spacing * spacing


def moved(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def covered(rect, parts):
    # Whether the union of parts covers rect, on the grid of their edges.
    clipped = [(max(rect[0], p[0]), max(rect[1], p[1]), min(rect[2], p[2]), min(rect[3], p[3])) for p in parts]
    clipped = [c for c in clipped if c[0] < c[2] and c[1] < c[3]]
    xs = sorted({rect[0], rect[2]} | {c[0] for c in clipped} | {c[2] for c in clipped})
    ys = sorted({rect[1], rect[3]} | {c[1] for c in clipped} | {c[3] for c in clipped})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(c[0] <= x1 and x2 <= c[2] and c[1] <= y1 and y2 <= c[3] for c in clipped):
                return False
    return True


# SHAPES
def read_shapes(path):
    data = {"tracks": defaultdict(list), "windows": {}, "pins": defaultdict(list), "shapes": []}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "units":
                    data["dbu"] = int(fields[1])
                elif kind == "margin":
                    data["margin"] = float(fields[1])
                elif kind == "database":
                    data["database"] = fields[1]
                elif kind == "die":
                    data["die"] = tuple(int(value) for value in fields[1:5])
                elif kind == "track" and len(fields) == 6:
                    data["tracks"][(fields[1], fields[2])].append(tuple(int(value) for value in fields[3:6]))
                elif kind == "window" and len(fields) == 6:
                    data["windows"][fields[1]] = tuple(int(value) for value in fields[2:6])
                elif kind == "pin" and len(fields) == 11:
                    instance, cluster, pin, direction, owner, layer = fields[1:7]
                    data["pins"][(instance, pin)].append({"cluster": cluster, "direction": direction, "owner": owner,
                                                          "layer": layer, "rect": tuple(int(value) for value in fields[7:11])})
                elif kind == "shape" and len(fields) == 7:
                    data["shapes"].append((fields[1], fields[2], tuple(int(value) for value in fields[3:7])))
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}: line {number} unparsed: {line.strip()[:80]}") from None
    for key in ("dbu", "margin", "database", "die"):
        if key not in data:
            raise InputError(f"{path}: no {key} line")
    if not data["pins"]:
        raise InputError(f"{path}: no spare pins")
    return data


def track_positions(patterns, low, high):
    positions = set()
    for origin, count, step in patterns:
        first = max(0, -(-(low - origin) // step))
        last = min(count - 1, (high - origin) // step)
        positions.update(origin + k * step for k in range(first, last + 1))
    return positions


class Shapes:
    """Other nets' rectangles on one layer, in bins of one micron, each with the spacing that
    its width asks of a new wire at any run length. A shape's width is that of its own
    rectangle, so two rectangles that merge into a wider shape are read as narrow."""

    def __init__(self, items, dbu, rule):
        self.bin = dbu
        self.bins = defaultdict(list)
        for owner, rect, width in items:
            spacing = spacing_for(rule, width, 1 << 40) if rule else 0
            item = (owner, rect, width, spacing)
            for i in range(rect[0] // self.bin, rect[2] // self.bin + 1):
                for j in range(rect[1] // self.bin, rect[3] // self.bin + 1):
                    self.bins[(i, j)].append(item)

    def near(self, rect, reach):
        found = {}
        for i in range((rect[0] - reach) // self.bin, (rect[2] + reach) // self.bin + 1):
            for j in range((rect[1] - reach) // self.bin, (rect[3] + reach) // self.bin + 1):
                for item in self.bins.get((i, j), ()):
                    found[id(item)] = item
        return found.values()

    def touches(self, rect, reach):
        """Whether a shape within its own spacing, at most reach, of rect exists."""
        for i in range((rect[0] - reach) // self.bin, (rect[2] + reach) // self.bin + 1):
            for j in range((rect[1] - reach) // self.bin, (rect[3] + reach) // self.bin + 1):
                for _, shape, _, spacing in self.bins.get((i, j), ()):
                    if too_close(rect, shape, spacing):
                        return True
        return False


# ACCESS
class Cluster:
    def __init__(self, name, window, shapes, data, rules, vias, reach):
        self.name = name
        self.rules = rules
        self.vias = vias
        self.reach = reach
        self.dbu = data["dbu"]
        die = data["die"]
        self.area = (max(window[0], die[0]), max(window[1], die[1]), min(window[2], die[2]), min(window[3], die[3]))
        self.by_layer = defaultdict(list)
        for layer, owner, rect in shapes:
            self.by_layer[layer].append((owner, rect, min(rect[2] - rect[0], rect[3] - rect[1])))
        self.owners = {layer: {item[0] for item in items} for layer, items in self.by_layer.items()}
        self.index = {}
        self.intervals = {}
        self.via_free = {}
        self.tracks = data["tracks"]
        self.widest = max(max(row[1]) for name in METALS for row in rules[name]["table"])

    def key(self, layers, owner):
        return owner if any(owner in self.owners.get(layer, ()) for layer in layers) else None

    def shapes(self, layer, owner):
        key = (layer, self.key([layer], owner))
        if key not in self.index:
            self.index[key] = Shapes([item for item in self.by_layer.get(layer, ()) if item[0] != owner], self.dbu,
                                     self.rules[layer] if layer in METALS else None)
        return self.index[key]

    def clashes(self, layer, rect, owner):
        """Owners of other nets' shapes on a metal layer that rect comes too close to, with the
        spacing of the actual run length."""
        rule = self.rules[layer]
        own_width = min(rect[2] - rect[0], rect[3] - rect[1])
        found = set()
        for other, shape, width, _ in self.shapes(layer, owner).near(rect, self.widest):
            run = max(min(rect[2], shape[2]) - max(rect[0], shape[0]), min(rect[3], shape[3]) - max(rect[1], shape[1]))
            if too_close(rect, shape, spacing_for(rule, max(width, own_width), run)):
                found.add(other)
        return found

    def cut_clashes(self, cut, rect, owner):
        rule = self.rules[cut]
        found = set()
        index = self.shapes(cut, owner)
        adjacent = [(other, shape) for other, shape, _, _ in index.near(rect, rule["within"])
                    if too_close(rect, shape, rule["within"])]
        for other, shape in adjacent:
            if too_close(rect, shape, rule["spacing"]):
                found.add(other)
                continue
            crowded = len(adjacent) >= rule["adjacent_cuts"] or 1 + sum(
                1 for _, third, _, _ in index.near(shape, rule["within"])
                if third != shape and too_close(shape, third, rule["within"])) >= rule["adjacent_cuts"]
            if crowded and too_close(rect, shape, rule["adjacent_spacing"]):
                found.add(other)
        return found

    def landing(self, x, y, variants, owner):
        """Whether one of the Via1 variants lands at x, y, and else the owners in the way. The
        Metal1 enclosure, inside the pin, takes the spacing of its actual run length."""
        blocking = set()
        for name, bottom, hole, top in variants:
            found = self.clashes("Metal1", moved(bottom, x, y), owner) | self.cut_clashes("Via1", moved(hole, x, y), owner) \
                | self.near_owners("Metal2", moved(top, x, y), owner)
            if not found:
                return True, set()
            blocking |= found
        return False, blocking

    def near_owners(self, layer, rect, owner):
        return {other for other, shape, _, spacing in self.shapes(layer, owner).near(rect, self.widest)
                if too_close(rect, shape, spacing)}

    def via_fits(self, cut, x, y, owner):
        """Whether a via of the cut layer fits at x, y, with the wider spacing of the widest run."""
        index = CUTS.index(cut)
        below, above = METALS[index], METALS[index + 1]
        key = (cut, x, y, self.key([below, cut, above], owner))
        if key not in self.via_free:
            self.via_free[key] = any(
                not self.shapes(below, owner).touches(moved(bottom, x, y), self.widest)
                and not self.shapes(above, owner).touches(moved(top, x, y), self.widest)
                and not self.cut_clashes(cut, moved(hole, x, y), owner)
                for name, bottom, hole, top in self.vias[cut])
        return self.via_free[key]

    def forbidden(self, layer, vertical, line, owner):
        """Open intervals along a line that a wire's extent must not meet."""
        key = (layer, vertical, line, self.key([layer], owner))
        if key in self.intervals:
            return self.intervals[key]
        half = self.rules[layer]["width"] // 2
        intervals = []
        for _, shape, _, spacing in self.shapes(layer, owner).near(
                (line, self.area[1], line, self.area[3]) if vertical else (self.area[0], line, self.area[2], line),
                self.widest + half):
            low, high, across = (shape[1], shape[3], (shape[0], shape[2])) if vertical else (shape[0], shape[2], (shape[1], shape[3]))
            side = max(0, across[0] - (line + half), (line - half) - across[1])
            if side >= spacing:
                continue
            along = math.isqrt(spacing * spacing - side * side - 1) + 1 if side else spacing
            intervals.append((low - along, high + along))
        intervals.sort()
        self.intervals[key] = intervals
        return intervals

    def segment_free(self, layer, vertical, line, a, b, owner):
        half = self.rules[layer]["width"] // 2
        low, high = min(a, b) - half, max(a, b) + half
        for start, end in self.forbidden(layer, vertical, line, owner):
            if start >= high:
                break
            if low < end:
                return False
        return True

    def sites(self, pin_rects):
        """Via1 centres whose Metal1 enclosure lies inside the pin."""
        tracks_x = track_positions(self.tracks[("Metal2", "x")], min(r[0] for r in pin_rects), max(r[2] for r in pin_rects))
        tracks_y = track_positions(self.tracks[("Metal3", "y")], min(r[1] for r in pin_rects), max(r[3] for r in pin_rects))
        sites = defaultdict(list)
        for via in self.vias["Via1"]:
            bottom = via[1]
            xs = set(tracks_x)
            ys = set(tracks_y)
            for rect in pin_rects:
                xs |= {(rect[0] + rect[2]) // 2, rect[0] - bottom[0], rect[2] - bottom[2]}
                ys |= {(rect[1] + rect[3]) // 2, rect[1] - bottom[1], rect[3] - bottom[3]}
            for x in xs:
                for y in ys:
                    x_grid, y_grid = x - x % GRID, y - y % GRID
                    if covered(moved(bottom, x_grid, y_grid), pin_rects):
                        sites[(x_grid, y_grid)].append(via)
        return sorted(sites.items())

    def access(self, pin_rects, owner):
        """The first escape found, or why there is none."""
        reach = self.reach
        box = (min(r[0] for r in pin_rects), min(r[1] for r in pin_rects), max(r[2] for r in pin_rects), max(r[3] for r in pin_rects))
        sites = self.sites(pin_rects)
        if not sites:
            return False, "no Via1 fits inside the pin", set()
        starts = []
        blocking = set()
        for (x, y), variants in sites:
            landed, found = self.landing(x, y, variants, owner)
            if landed:
                starts.append((x, y))
            else:
                blocking |= found
        if not starts:
            return False, f"no Via1 lands on the pin ({len(sites)} sites tried)", blocking

        xs = sorted(set(track_positions(self.tracks[("Metal2", "x")], self.area[0], self.area[2]))
                    | set(track_positions(self.tracks[("Metal4", "x")], self.area[0], self.area[2])) | {s[0] for s in starts})
        ys = sorted(set(track_positions(self.tracks[("Metal3", "y")], self.area[1], self.area[3])) | {s[1] for s in starts})

        def distance(i, j):
            return max(0, reach - max(box[0] - xs[i], xs[i] - box[2], box[1] - ys[j], ys[j] - box[3]))

        # A wire on a new layer must run far enough for the layer's least area before it
        # leaves by another via: the first move on each layer is that long and straight.
        # Wires may run either way on a layer, as the router's jogs do. The search goes first
        # where the pin's box is nearest to being cleared, and covers every state that it can
        # reach before it gives up.
        least = {layer: math.ceil(self.rules[layer]["area"] / self.rules[layer]["width"]) - self.rules[layer]["width"]
                 for layer in ("Metal2", "Metal3", "Metal4")}
        queue = []
        seen = set()
        for x, y in starts:
            state = ("Metal2", xs.index(x), ys.index(y), False)
            seen.add(state)
            heapq.heappush(queue, (distance(state[1], state[2]), state))
        while queue:
            _, (layer, i, j, settled) = heapq.heappop(queue)
            for vertical, direction in ((True, -1), (True, 1), (False, -1), (False, 1)):
                line = xs[i] if vertical else ys[j]
                positions = ys if vertical else xs
                here = j if vertical else i
                k = here
                while 0 <= k + direction < len(positions):
                    if not self.segment_free(layer, vertical, line, positions[k], positions[k + direction], owner):
                        break
                    k += direction
                    ni, nj = (i, k) if vertical else (k, j)
                    if distance(ni, nj) == 0:
                        return True, f"{layer} at {xs[ni] / self.dbu:.3f}, {ys[nj] / self.dbu:.3f}", set()
                    if settled or abs(positions[k] - positions[here]) >= least[layer]:
                        state = (layer, ni, nj, True)
                        if state not in seen:
                            seen.add(state)
                            heapq.heappush(queue, (distance(ni, nj), state))
                        break
            if not settled:
                continue
            level = METALS.index(layer)
            for cut, other in ((CUTS[level], METALS[level + 1]) if level < 3 else (None, None),
                               (CUTS[level - 1], METALS[level - 1]) if level > 1 else (None, None)):
                if cut is None:
                    continue
                state = (other, i, j, False)
                if state not in seen and self.via_fits(cut, xs[i], ys[j], owner):
                    seen.add(state)
                    heapq.heappush(queue, (distance(i, j), state))
        return False, f"Via1 lands ({len(starts)} sites) but no wire gets {reach / self.dbu:.1f} um out", set()


def read_used(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != USED_COLUMNS:
            raise InputError(f"{path}: columns {reader.fieldnames}, not {','.join(USED_COLUMNS)}")
        return {row["instance"] for row in reader}


def read_list(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["instance", "cell", "x_um", "y_um", "cluster"]:
            raise InputError(f"{path}: columns {reader.fieldnames}, not instance,cell,x_um,y_um,cluster")
        return {row["instance"]: row["cluster"] for row in reader}


def main():
    parser = argparse.ArgumentParser(description="Find a landing and an escape on Metal2 to Metal4 for every pin of every "
                                                 "unused spare, with every other net held.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--shapes", required=True, help="shapes near the clusters, from spare_access_shapes.tcl")
    parser.add_argument("--spares", required=True, help="the level's spare list")
    parser.add_argument("--used", help="spares that a change has used, which are left out")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from the pin's box that a wire must get")
    parser.add_argument("--table", help="every pin with its result, as a TSV")
    args = parser.parse_args()

    try:
        data = read_shapes(args.shapes)
        rules, vias = read_tech(args.tech_lef, data["dbu"])
        listed = read_list(args.spares)
        used = read_used(args.used) if args.used else set()
    except (OSError, ValueError, InputError) as error:
        print(f"check_spare_access: {error}", file=sys.stderr)
        print("SPARE ACCESS FAIL")
        return 1

    problems = []
    reach = round(args.reach * data["dbu"])
    if data["margin"] < args.reach + 0.8:
        problems.append(f"shapes were taken {data['margin']} um round the clusters, short of the reach and the widest spacing")
    pinned = {instance for instance, _ in data["pins"]}
    for name in sorted(set(listed) - pinned):
        problems.append(f"{name} is listed but has no signal pin in the shapes")
    for name in sorted(pinned - set(listed)):
        problems.append(f"{name} has pins in the shapes but is not listed")
    for name in sorted(used - set(listed)):
        problems.append(f"{name} is listed as used but is not a spare")

    by_cluster = defaultdict(list)
    for (instance, pin), parts in sorted(data["pins"].items()):
        if instance in used:
            continue
        layers = {part["layer"] for part in parts}
        if layers != {"Metal1"}:
            problems.append(f"{instance}/{pin} has pin shapes on {' '.join(sorted(layers))}, the check lands on Metal1 alone")
            continue
        by_cluster[parts[0]["cluster"]].append((instance, pin, parts))

    shapes = defaultdict(list)
    windows = data["windows"]
    size = 25 * data["dbu"]
    bins = defaultdict(list)
    for cluster, window in windows.items():
        for i in range(window[0] // size, window[2] // size + 1):
            for j in range(window[1] // size, window[3] // size + 1):
                bins[(i, j)].append(cluster)
    for layer, owner, rect in data["shapes"]:
        clusters = {cluster for i in range(rect[0] // size, rect[2] // size + 1)
                    for j in range(rect[1] // size, rect[3] // size + 1) for cluster in bins.get((i, j), ())}
        for cluster in clusters:
            window = windows[cluster]
            if rect[0] <= window[2] and window[0] <= rect[2] and rect[1] <= window[3] and window[1] <= rect[3]:
                shapes[cluster].append((layer, owner, rect))

    results = []
    for cluster in sorted(by_cluster, key=int):
        if cluster not in windows:
            problems.append(f"cluster {cluster} has no window in the shapes")
            continue
        judge = Cluster(cluster, windows[cluster], shapes[cluster], data, rules, vias, reach)
        for instance, pin, parts in by_cluster[cluster]:
            owner = parts[0]["owner"]
            rects = [part["rect"] for part in parts]
            found, how, blocking = judge.access(rects, owner)
            results.append((instance, pin, parts[0]["direction"], owner, found, how, sorted(blocking)))

    failed = [result for result in results if not result[4]]
    if args.table:
        with open(args.table, "w") as table:
            table.write("instance\tpin\tdirection\tnet\taccess\thow\tin_the_way\n")
            for instance, pin, direction, owner, found, how, blocking in results:
                net = "" if owner.startswith("pin:") else owner
                table.write(f"{instance}\t{pin}\t{direction}\t{net}\t{'yes' if found else 'no'}\t{how}\t{' '.join(blocking)}\n")

    # REPORT
    spares = {result[0] for result in results}
    print(f"spare access {args.level}: {data['database']}")
    print(f"spare access {args.level}: {len(spares)} unused spares, {len(results)} pins, {len(results) - len(failed)} with "
          f"access, {len(failed)} without, {len(used)} used spares left out, reach {args.reach} um")
    by_kind = defaultdict(int)
    for result in failed:
        by_kind[result[2]] += 1
    if failed:
        print(f"spare access {args.level}: without access " + ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(by_kind.items())))
    for instance, pin, direction, owner, found, how, blocking in failed:
        print(f"no access: {instance}/{pin} {direction.lower()}: {how}"
              + (f", in the way {' '.join(blocking[:4])}" if blocking else ""))
    for problem in problems:
        print(f"problem: {problem}")
    verdict = "FAIL" if failed or problems or not results else "PASS"
    print(f"SPARE ACCESS {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
