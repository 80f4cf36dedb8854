import re
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def statements(path, section):
    """The statements of one DEF section, each joined into a single string."""
    inside = False
    parts = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == section
                continue
            if words[:2] == ["END", section]:
                break
            parts.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(parts)
                parts = []


def units(path):
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")


def via_definitions(path):
    """Each via's layers (bottom, cut, top), cut count, and shapes by layer around its origin."""
    vias = {}
    for text in statements(path, "VIAS"):
        words = text.replace(";", " ").split()
        name = words[1]
        if "VIARULE" in words:
            value = lambda key, count: [int(word) for word in words[words.index(key) + 1:words.index(key) + 1 + count]]
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            cut_x, cut_y = value("CUTSIZE", 2)
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            offset = value("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            box = lambda grow_x, grow_y: [(offset[0] - span_x // 2 - grow_x, offset[1] - span_y // 2 - grow_y,
                                           offset[0] + span_x // 2 + grow_x, offset[1] + span_y // 2 + grow_y)]
            vias[name] = {"layers": (bottom, cut, top), "cuts": rows * columns,
                          "shapes": {bottom: box(bottom_x, bottom_y), cut: box(0, 0), top: box(top_x, top_y)}}
        else:
            shapes = {}
            for layer, x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                shapes.setdefault(layer, []).append((min(int(x1), int(x2)), min(int(y1), int(y2)), max(int(x1), int(x2)), max(int(y1), int(y2))))
            vias[name] = {"layers": tuple(shapes), "cuts": None, "shapes": shapes}
    return vias


def special_wiring(path):
    """Wires as (net, layer, box, width, axis) and vias as (net, name, x, y) of every special net."""
    wires, vias = [], []
    for text in statements(path, "SPECIALNETS"):
        net = text.split()[1]
        for part in re.split(r"\+\s*(?=ROUTED|FIXED|COVER|SHIELD)|\bNEW\b", text)[1:]:
            if part.lstrip().startswith("SHIELD"):
                continue
            rect = re.search(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            if rect:
                layer = rect.group(1)
                x1, y1, x2, y2 = (int(value) for value in rect.groups()[1:])
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                width = min(box[2] - box[0], box[3] - box[1])
                wires.append((net, layer, box, width, "x" if box[2] - box[0] >= box[3] - box[1] else "y"))
            words = part.replace(";", " ").split()
            if words and words[0] in ("ROUTED", "FIXED", "COVER"):
                words = words[1:]
            if len(words) < 2 or not re.fullmatch(r"\d+", words[1]):
                continue
            layer, width = words[0], int(words[1])
            tail = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", " ".join(words[2:]))
            points, last = [], None
            for match in re.finditer(r"\([^)]*\)|[A-Za-z_][\w\[\]$.]*", tail):
                token = match.group()
                if token.startswith("("):
                    x, y = POINT.fullmatch(token).groups()
                    last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    points.append(last)
                elif last is not None:
                    vias.append((net, token, last[0], last[1]))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width // 2
                if y1 == y2:
                    wires.append((net, layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half), width, "x"))
                else:
                    wires.append((net, layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2)), width, "y"))
    return wires, vias


def pin_shapes(path, layer):
    """Boxes of special pins on one layer, placed; pins are taken as unrotated (N)."""
    boxes = []
    for text in statements(path, "PINS"):
        if "SPECIAL" not in text.split():
            continue
        place = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) != "N":
            raise ValueError(f"{path}: special pin in orientation {place.group(3)}")
        for found in re.finditer(rf"LAYER\s+{layer}\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            x1, y1, x2, y2 = (int(value) for value in found.groups())
            boxes.append((x + x1, y + y1, x + x2, y + y2))
    return boxes


def components(path):
    """Name, master, status, x, y and orientation of each placed component."""
    found = []
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
        if place:
            found.append((words[1], words[2], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)))
    return found


def read_macros(paths):
    """Class, size and supply pin boxes (um) of each LEF macro."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        use = ""
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "size": (0.0, 0.0), "supply": []}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer = words[1], "", None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                macros[macro]["supply"].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    return macros


def place_box(box, x, y, width, height, orientation):
    """A box of a macro, in the macro's own frame, placed at (x, y) in one of the row orientations."""
    x1, y1, x2, y2 = box
    if orientation in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orientation in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orientation not in ("N", "FS", "FN", "S"):
        raise ValueError(f"orientation {orientation}")
    return (x + x1, y + y1, x + x2, y + y2)
