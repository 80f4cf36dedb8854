#!/usr/bin/env python3

import argparse
import re
import sys

OUTLINE_LAYER = "OVERLAP"


class AbstractError(Exception):
    pass


# LEF READING

def tokens(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                if word.endswith(";") and word != ";":
                    yield number, word[:-1]
                    yield number, ";"
                else:
                    yield number, word


def statement(stream):
    words = []
    for number, word in stream:
        if word == ";":
            return words
        words.append(word)
    raise AbstractError("the file ends inside a statement")


def geometry(words, where):
    """Rectangles of one RECT or rectilinear POLYGON statement, in microns."""
    kind, values = words[0], words[1:]
    if values and values[0] == "MASK":
        values = values[2:]
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        raise AbstractError(f"{where}: cannot read {' '.join(words)}")
    if kind == "RECT" and len(numbers) == 4:
        x0, y0, x1, y1 = numbers
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    if kind == "POLYGON" and len(numbers) >= 8 and len(numbers) % 2 == 0:
        return polygon_rects(list(zip(numbers[0::2], numbers[1::2])), where)
    raise AbstractError(f"{where}: cannot read {' '.join(words)}")


def read_shapes(stream, where):
    """The LAYER, RECT and POLYGON statements of a PORT or OBS block, up to its END."""
    shapes = []
    layer = None
    for number, word in stream:
        if word == "END":
            return shapes
        words = [word] + statement(stream)
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise AbstractError(f"{where}, line {number}: a shape before any LAYER")
            for rect in geometry(words, f"{where}, line {number}"):
                shapes.append((layer, rect, words[0] == "POLYGON"))
        elif words[0] == "VIA":
            raise AbstractError(f"{where}, line {number}: VIA shapes are not read by this check")
        else:
            raise AbstractError(f"{where}, line {number}: unexpected statement {' '.join(words)}")
    raise AbstractError(f"{where}: the file ends inside a block")


def read_macro(path, name):
    stream = tokens(path)
    macro = None
    for number, word in stream:
        if word == "MACRO":
            _, found = next(stream)
            if found == name:
                macro = {"size": None, "pins": {}, "obstructions": []}
                break
    if macro is None:
        raise AbstractError(f"{path}: no MACRO {name}")
    for number, word in stream:
        if word == "END":
            _, closing = next(stream)
            if closing != name:
                raise AbstractError(f"{path}, line {number}: END {closing} inside MACRO {name}")
            break
        if word == "PIN":
            _, pin = next(stream)
            macro["pins"][pin] = read_pin(stream, pin, f"{path}, pin {pin}")
        elif word == "OBS":
            macro["obstructions"] += read_shapes(stream, f"{path}, OBS")
        else:
            words = [word] + statement(stream)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise AbstractError(f"{path}, line {number}: cannot read {' '.join(words)}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and [float(value) for value in words[1:3]] != [0.0, 0.0]:
                raise AbstractError(f"{path}, line {number}: the check expects ORIGIN 0 0")
    else:
        raise AbstractError(f"{path}: no END {name}")
    if macro["size"] is None:
        raise AbstractError(f"{path}: MACRO {name} has no SIZE")
    return macro


def read_pin(stream, pin, where):
    shapes = []
    use = "SIGNAL"
    direction = None
    for number, word in stream:
        if word == "END":
            _, closing = next(stream)
            if closing != pin:
                raise AbstractError(f"{where}, line {number}: END {closing}")
            return {"use": use, "direction": direction, "shapes": shapes}
        if word == "PORT":
            shapes += read_shapes(stream, where)
            continue
        words = [word] + statement(stream)
        if words[0] == "USE" and len(words) == 2:
            use = words[1]
        elif words[0] == "DIRECTION" and len(words) >= 2:
            direction = " ".join(words[1:])
    raise AbstractError(f"{where}: the file ends inside the pin")


def read_def_outline(path):
    """The DIEAREA of a DEF, in microns, as a list of points."""
    units = None
    with open(path) as file:
        text = ""
        for line in file:
            text += line
            if line.startswith(("COMPONENTS", "PINS", "ROW")):
                break
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if match:
        units = int(match.group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if units is None or area is None:
        raise AbstractError(f"{path}: no UNITS or DIEAREA before the first row")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


# GEOMETRY
# Coordinates are microns, compared on the 1 nm grid of the kit's database unit.

def grid(value):
    return round(value * 1000)


def polygon_rects(points, where="outline"):
    """Disjoint rectangles that tile a rectilinear polygon, one row of them per band of y."""
    points = [(grid(x), grid(y)) for x, y in points]
    if points[0] == points[-1]:
        points = points[:-1]
    count = len(points)
    for index in range(count):
        (xa, ya), (xb, yb) = points[index], points[(index + 1) % count]
        if xa != xb and ya != yb:
            raise AbstractError(f"{where}: the polygon is not rectilinear at ({xa / 1000}, {ya / 1000})")
    ys = sorted({y for _, y in points})
    rects = []
    for y0, y1 in zip(ys, ys[1:]):
        middle = (y0 + y1) / 2
        crossings = sorted(xa for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1])
                           if xa == xb and (ya < middle) != (yb < middle))
        if len(crossings) % 2:
            raise AbstractError(f"{where}: the polygon is not closed")
        for x0, x1 in zip(crossings[0::2], crossings[1::2]):
            rects.append((x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    return rects


def overlap(a, b):
    """Area of the overlap of two rectangles in square nanometres, on the grid."""
    width = min(grid(a[2]), grid(b[2])) - max(grid(a[0]), grid(b[0]))
    height = min(grid(a[3]), grid(b[3])) - max(grid(a[1]), grid(b[1]))
    return width * height if width > 0 and height > 0 else 0


def area(rect):
    return overlap(rect, rect)


def union_area(rects, within):
    """Area of the union of rectangles, each clipped to the rectangle within."""
    clipped = []
    for rect in rects:
        box = (max(grid(rect[0]), grid(within[0])), max(grid(rect[1]), grid(within[1])),
               min(grid(rect[2]), grid(within[2])), min(grid(rect[3]), grid(within[3])))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= x0 and box[2] >= x1)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


def outside(rect, outline):
    """Area of a rectangle that lies outside the outline's disjoint rectangles."""
    return area(rect) - sum(overlap(rect, piece) for piece in outline)


def edge_of(rect, outline, size):
    """The outline edge that a pin touches: a side of the bounding box or of the notch."""
    width, height = size
    x0, y0, x1, y1 = (grid(value) for value in rect)
    if x0 <= 0:
        return "west"
    if y0 <= 0:
        return "south"
    if x1 >= grid(width):
        return "east"
    if y1 >= grid(height):
        return "north"
    probes = {"notch, facing east": (x1, (y0 + y1) / 2, 1, 0), "notch, facing north": ((x0 + x1) / 2, y1, 0, 1),
              "notch, facing west": (x0, (y0 + y1) / 2, -1, 0), "notch, facing south": ((x0 + x1) / 2, y0, 0, -1)}
    for name, (x, y, dx, dy) in probes.items():
        px, py = x + dx / 2, y + dy / 2
        inside = any(grid(piece[0]) <= px <= grid(piece[2]) and grid(piece[1]) <= py <= grid(piece[3])
                     for piece in outline)
        if not inside:
            return name
    return "inside"


# CHECK

def check(macro, name, notch, def_outline, strap_gap):
    problems = []
    width, height = macro["size"]
    box = (0.0, 0.0, width, height)
    stated = [rect for layer, rect, _ in macro["obstructions"] if layer == OUTLINE_LAYER]
    outline = stated or [box]
    if union_area(outline, box) != sum(area(rect) for rect in outline):
        problems.append(f"the {OUTLINE_LAYER} shapes overlap each other or leave the bounding box")
    outline_area = sum(area(rect) for rect in outline)
    print(f"abstract {name}: {width:.2f} x {height:.2f} um, outline "
          f"{'on ' + OUTLINE_LAYER + ' in ' + str(len(stated)) + ' rectangles' if stated else 'not stated, taken as the bounding box'}, "
          f"{outline_area / 1e6:,.0f} um2")

    # OUTLINE AGAINST THE RULE
    if notch == "quarter":
        quarter = (width / 2, height / 2, width, height)
        expected = area(box) - area(quarter)
        print(f"notch rule: the northeast quarter, x >= {width / 2:.3f} and y >= {height / 2:.3f} um")
        if not stated:
            problems.append(f"the abstract states no L: it has no {OUTLINE_LAYER} polygon")
        if sum(overlap(rect, quarter) for rect in outline) or outline_area != expected:
            taken = sum(overlap(rect, quarter) for rect in outline) / 1e6
            problems.append(f"the outline is not the bounding box less its northeast quarter "
                            f"({taken:,.0f} um2 of the quarter lies inside it, outline {outline_area / 1e6:,.0f} um2 "
                            f"against {expected / 1e6:,.0f} um2)")
        forbidden = [quarter]
    elif notch == "none":
        print("notch rule: none, the outline is the bounding box")
        if outline_area != area(box):
            problems.append("the outline is not the whole bounding box")
        forbidden = []
    else:
        print("notch rule: whatever the stated outline leaves of the bounding box")
        forbidden = []

    if def_outline is not None:
        layout = polygon_rects(def_outline, "DEF DIEAREA")
        layout_area = sum(area(rect) for rect in layout)
        common = sum(overlap(a, b) for a in layout for b in outline)
        if not (common == layout_area == outline_area):
            problems.append(f"the outline differs from the layout's DIEAREA "
                            f"({common / 1e6:,.0f} um2 in common of {outline_area / 1e6:,.0f} and {layout_area / 1e6:,.0f} um2)")
        else:
            print(f"outline: equal to the layout's DIEAREA, {len(def_outline)} points")

    def misplaced(rect):
        return outside(rect, outline) > 0 or any(overlap(rect, zone) for zone in forbidden)

    # OBSTRUCTIONS
    blocked = {}
    for layer, rect, _ in macro["obstructions"]:
        if layer != OUTLINE_LAYER:
            blocked.setdefault(layer, []).append(rect)
    if not blocked:
        problems.append("the abstract has no obstructions")
    # A supply strap may be left open between its end and the outline, so that the grid above
    # can join it on its own layer.
    access = {}
    for data in macro["pins"].values():
        if data["use"] not in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1), _ in data["shapes"]:
            for px0, py0, px1, py1 in outline:
                if not (px0 <= x0 and x1 <= px1 and py0 <= y0 and y1 <= py1):
                    continue
                if x1 - x0 >= y1 - y0:
                    ends = [((px0, y0, x0, y1), x0 - px0), ((x1, y0, px1, y1), px1 - x1)]
                else:
                    ends = [((x0, py0, x1, y0), y0 - py0), ((x0, y1, x1, py1), py1 - y1)]
                for end, gap in ends:
                    if 0 < gap <= strap_gap:
                        access.setdefault(layer, []).append(end)
    stray, uncovered, opened = {}, {}, {}
    for layer, rects in blocked.items():
        for rect in rects:
            if misplaced(rect):
                stray.setdefault(layer, rect)
        covered = sum(union_area(rects + access.get(layer, []), piece) for piece in outline)
        opened[layer] = sum(1 for end in access.get(layer, []) if union_area(rects, end) < area(end))
        if covered != outline_area:
            uncovered[layer] = (outline_area - covered) / 1e6
    if stray:
        layer, rect = next(iter(stray.items()))
        problems.append(f"obstructions reach into the notch or past the outline on {len(stray)} layers "
                        f"({' '.join(stray)}), such as {layer} (%g %g %g %g)" % rect)
    if uncovered:
        layer, open_area = next(iter(uncovered.items()))
        problems.append(f"obstructions leave part of the outline open on {len(uncovered)} layers ({' '.join(uncovered)}), "
                        f"such as {open_area:,.1f} um2 on {layer}")
    print(f"obstructions: {len(blocked)} layers ({' '.join(blocked)})")
    for layer, count in opened.items():
        if count:
            print(f"supply access: {count} strap ends open to the outline on {layer}")

    # PINS
    edges = {}
    astray = {}
    for pin, data in macro["pins"].items():
        if not data["shapes"]:
            problems.append(f"pin {pin} has no shape")
        for layer, rect, _ in data["shapes"]:
            if misplaced(rect):
                astray[pin] = astray.get(pin, 0) + 1
        if data["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect, _ in data["shapes"][:1]:
            edges.setdefault(edge_of(rect, outline, macro["size"]), []).append(pin)
    if astray:
        named = [f"{pin} ({count} shapes)" if count > 1 else pin for pin, count in astray.items()]
        problems.append(f"{len(astray)} pins lie in the notch or outside the outline: {', '.join(named[:8])}"
                        + (f" and {len(named) - 8} more" if len(named) > 8 else ""))
    signal = sum(len(pins) for pins in edges.values())
    print(f"pins: {len(macro['pins'])}, of which {signal} signal pins by edge: "
          + ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(edges.items())))
    if "inside" in edges:
        problems.append(f"{len(edges['inside'])} signal pins are not on the outline's edge, such as {edges['inside'][0]}")
    return problems, forbidden


def check_gds(path, outline, size, forbidden):
    """Shapes of the merged layout that reach into the notch or a forbidden zone, by layer."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = 1 / layout.dbu
    box = db.Box(0, 0, round(size[0] * scale), round(size[1] * scale))
    inside = db.Region()
    for rect in outline:
        inside.insert(db.Box(*(round(value * scale) for value in rect)))
    notch = db.Region(box) - inside
    for zone in forbidden:
        notch += db.Region(db.Box(*(round(value * scale) for value in zone)))
    notch.merge()
    found = []
    for index in layout.layer_indexes() if not notch.is_empty() else []:
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, notch.bbox(), True)) & notch
        if not shapes.is_empty():
            found.append(f"{layout.get_info(index)} ({shapes.count()} shapes)")
    outside_box = db.Region(top.bbox()) - db.Region(box)
    if not outside_box.is_empty():
        found.append(f"the layout's extent {top.bbox()} reaches past the abstract's size")
    return notch.area() * layout.dbu ** 2, found


def main():
    parser = argparse.ArgumentParser(description="Read a LEF abstract back and fail if its notch holds an obstruction or a pin.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--notch", choices=["quarter", "none", "outline"], required=True,
                        help="quarter: the outline must be the bounding box less its northeast quarter; "
                             "none: a rectangle; outline: whatever the OVERLAP polygon states")
    parser.add_argument("--strap-gap", type=float, default=20.0,
                        help="widest gap between a supply strap's end and the outline that may be left unobstructed, um")
    parser.add_argument("--def", dest="def_file", help="layout whose DIEAREA the outline must equal")
    parser.add_argument("--gds", help="merged layout that must have no shape in the notch (needs the klayout module)")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef, args.macro)
        def_outline = read_def_outline(args.def_file) if args.def_file else None
        problems, forbidden = check(macro, args.macro, args.notch, def_outline, args.strap_gap)
        if args.gds:
            stated = [rect for layer, rect, _ in macro["obstructions"] if layer == OUTLINE_LAYER]
            notch_area, found = check_gds(args.gds, stated or [(0.0, 0.0) + macro["size"]], macro["size"], forbidden)
            print(f"layout {args.gds}: notch {notch_area:,.0f} um2, "
                  + ("no shape in it" if not found else f"{len(found)} layers in it"))
            if found:
                problems.append(f"the merged layout has shapes in the notch on {len(found)} layers: {', '.join(found[:6])}"
                                + (f" and {len(found) - 6} more" if len(found) > 6 else ""))
    except (AbstractError, OSError, ValueError, StopIteration, ImportError) as error:
        print(f"abstract check: {error or type(error).__name__}")
        print("ABSTRACT CHECK FAIL")
        return 1
    for problem in problems:
        print(f"problem: {problem}")
    print("ABSTRACT CHECK PASS" if not problems else "ABSTRACT CHECK FAIL")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
