#!/usr/bin/env python3

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

WEST = ("fwd_in_", "ret_out_", "scan_in")
EAST = ("fwd_out_", "ret_in_", "scan_out")
NORTH = ("cp_", "clk", "rst_n", "scan_en")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
PARTNER = {"fwd_in_": "fwd_out_", "ret_out_": "ret_in_", "scan_in": "scan_out"}


def read_settings(path):
    """The 'set NAME VALUE' lines of a Tcl settings file, braces kept as text."""
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.MULTILINE):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef(paths):
    """Routing layers in order, and each macro's class, size and pin directions."""
    layers, macros = [], {}
    for path in paths:
        layer = macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "fill": False, "size": (0.0, 0.0), "pins": {}}
            elif macro and words[0] == "CLASS" and not macros[macro]["class"]:
                macros[macro]["class"] = words[1]
                macros[macro]["fill"] = "SPACER" in words
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    return layers, macros


def sections(text):
    """DEF sections as lists of statements, each a list of words."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\b[^;]*;(.*?)^END \1", text,
                             re.MULTILINE | re.DOTALL):
        found[match.group(1)] = [statement.split() for statement in match.group(2).split(";") if statement.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    area = re.search(r"^DIEAREA([^;]*);", text, re.MULTILINE).group(1)
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["outline"] = outline
    design["die"] = (min(x for x, _ in outline), min(y for _, y in outline),
                     max(x for x, _ in outline), max(y for _, y in outline))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    design["rows"] = rows

    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.MULTILINE):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)] = (int(start), int(count), int(step))
    design["tracks"] = tracks

    parts = sections(text)
    components = {}
    for words in parts.get("COMPONENTS", []):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (status, int(words[at + 2]), int(words[at + 3]), words[at + 5])
        components[name] = {"master": master, "place": place}
    design["components"] = components

    pins = {}
    for words in parts.get("PINS", []):
        pin = {"net": words[words.index("NET") + 1], "special": "SPECIAL" in words, "shapes": [], "rects": []}
        for at, word in enumerate(words):
            if word == "LAYER":
                pin["shapes"].append(words[at + 1])
                pin["rects"].append(tuple(int(words[at + offset]) for offset in (3, 4, 7, 8)))
            if word in ("PLACED", "FIXED"):
                pin["at"] = (int(words[at + 2]), int(words[at + 3]))
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    for words in parts.get("NETS", []):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words).split(" + ")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", " ".join(words)))
        nets[words[1]] = {"connections": connections, "layers": layers}
    design["nets"] = nets

    special = set()
    for words in parts.get("SPECIALNETS", []):
        special |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", " ".join(words)))
        special |= set(re.findall(r"\+ LAYER\s+(\S+)", " ".join(words)))
    design["special_layers"] = special

    blockages = []
    for words in parts.get("BLOCKAGES", []):
        if words[1] == "PLACEMENT" and "+ SOFT" not in " ".join(words):
            blockages.extend(tuple(int(value) for value in box)
                             for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words)))
    design["blockages"] = blockages
    return design


def core_area(design, site_size):
    """The box around the rows and the area of their sites, in DEF units."""
    boxes, area = [], 0
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = site_size[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        area += count_x * count_y * width * height
    union = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    return union, area


def cell_area(design, macros, unit):
    area = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master and master["class"] == "CORE" and not master["fill"]:
            area += master["size"][0] * master["size"][1] * unit * unit
    return area


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


class Findings:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failed += 1


def trace_chains(design, macros, findings, chains, spares):
    """Follow each chain from scan_in[i] through scan data pins to scan_out[i]."""
    loads = {}
    outputs = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            if instance == "PIN":
                continue
            loads.setdefault(net, []).append((instance, pin))
            master = macros.get(design["components"].get(instance, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                outputs[(instance, pin)] = net
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
    flops = {name for name, component in design["components"].items()
             if "SCD" in macros.get(component["master"], {}).get("pins", {})}
    if spares:
        missing = spares - design["components"].keys()
        findings.check(not missing, f"spare list: {len(spares)} cells, {len(missing)} not in the layout, "
                       f"{len(flops & spares)} scan flops on no chain left out")
    flops -= spares

    port_nets = {net: name for name, net in pin_net.items()}

    def behind(net):
        """Scan data pins and ports on the net and behind buffers and inverters, with their inversion."""
        found, frontier, seen = [], [(net, False)], set()
        while frontier:
            current, inverted = frontier.pop()
            seen.add((current, inverted))
            if current in port_nets:
                found.append((port_nets[current], "PIN", inverted))
            for instance, pin in loads.get(current, []):
                master = design["components"][instance]["master"]
                following = None
                if pin == "A" and BUFFER.match(master):
                    following = (outputs.get((instance, "X")), inverted)
                elif pin == "A" and INVERTER.match(master):
                    following = (outputs.get((instance, "Y")), not inverted)
                elif pin == "SCD":
                    found.append((instance, pin, inverted))
                if following and following[0] and following not in seen:
                    frontier.append(following)
        return found

    def reaches_port(net, index):
        return (f"scan_out[{index}]", "PIN", False) in behind(net)

    reached = set()
    for index in range(chains):
        net = pin_net.get(f"scan_in[{index}]")
        length = 0
        ended = False
        while True:
            if length and reaches_port(net, index):
                ended = True
                break
            scan_loads = [name for name, pin, inverted in behind(net) if pin == "SCD" and not inverted]
            if len(scan_loads) != 1 or scan_loads[0] in reached:
                break
            reached.add(scan_loads[0])
            length += 1
            net = outputs.get((scan_loads[0], "Q"))
            if net is None:
                break
        findings.check(ended, f"scan chain {index}: {length} flops from scan_in[{index}] to scan_out[{index}]")
    findings.check(reached == flops, f"scan chains hold {len(reached)} of {len(flops)} scan flops")


TOP_WEST = ("m_axis_det_", "s_axil_", "scan_", "test_mode", "clk", "cfg_clk", "rst_n", "cfg_rst_n")
TOP_NOTCH = ("s_axis_pix_",)
TOP_COLUMNS = {"detection_pins_y": ("m_axis_det_",), "clock_pins_y": ("clk", "cfg_clk", "rst_n", "cfg_rst_n"),
               "config_pins_y": ("s_axil_",)}


def microns(settings, name, units):
    return round(float(settings[name][0]) * units)


def check_outline(design, macros, findings, site_size, unit, settings, limits):
    """The top's L: its bounding box less the northeast quarter, the inner corner exactly at
    half the width and half the height, on the site and row grid."""
    units = design["units"]
    x0, y0, width, height = design["die"]
    half_width, half_height = width // 2, height // 2

    # FROZEN OUTLINE
    frozen_width = microns(settings, "frozen_die_width", units)
    frozen_half_height = microns(settings, "frozen_half_height", units)
    findings.check(width == frozen_width and half_height == frozen_half_height and height == 2 * half_height,
                   f"bounding box {width / units:.2f} x {height / units:.2f} um, frozen at "
                   f"{frozen_width / units:.2f} x {2 * frozen_half_height / units:.2f} um")
    area_goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    findings.check(len(area_goals) == 1 and width * height * unit * unit <= area_goals[0],
                   f"bounding box {width * height * unit * unit:,.0f} um2, limit "
                   f"{'the limits name no die_area_um2 goal' if len(area_goals) != 1 else f'{area_goals[0]:,} um2'}")
    expected = {(0, 0), (width, 0), (width, half_height), (half_width, half_height), (half_width, height), (0, height)}
    outline = design["outline"]
    findings.check(x0 == 0 and y0 == 0 and len(outline) == 6 and set(outline) == expected,
                   f"die outline {' '.join(f'({x / units:.2f} {y / units:.2f})' for x, y in outline)}, "
                   f"an L with its notch at x >= {half_width / units:.2f} and y >= {half_height / units:.2f} um")
    findings.check(width % 2 == 0 and height % 2 == 0,
                   f"bounding box {width / units:.2f} x {height / units:.2f} um halves exactly")
    site_width, row_height = site_size[design["rows"][0][0]]
    findings.check(width % (2 * site_width) == 0, f"width {width / units:.2f} um is a multiple of {2 * site_width / units:.2f} um")
    findings.check(half_height % row_height == 0, f"half height {half_height / units:.2f} um is a multiple of {row_height / units:.2f} um")

    def in_notch(box):
        return box[2] > half_width and box[3] > half_height

    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if not component["place"] or not master:
            continue
        _, x, y, orient = component["place"]
        size = master["size"] if orient in ("N", "S", "FN", "FS") else master["size"][::-1]
        box = (x, y, x + round(size[0] * units), y + round(size[1] * units))
        if in_notch(box):
            intruders.append(name)
    findings.check(not intruders, f"{len(intruders)} cells or macros in the notch {' '.join(intruders[:4])}")

    def shapes(pin):
        x, y = pin["at"]
        return [(x + rect[0], y + rect[1], x + rect[2], y + rect[3]) for rect in pin["rects"]]

    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"] and "at" in pin}
    outside = [name for name, pin in pins.items() for box in shapes(pin)
               if in_notch(box) or box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
    findings.check(not outside, f"{len(outside)} pin shapes outside the die {' '.join(outside[:4])}")
    west = [name for name in pins if name.startswith(TOP_WEST)]
    wrong = [name for name in west if not any(box[0] == 0 for box in shapes(pins[name]))]
    findings.check(west and not wrong, f"{len(west)} pins on the west edge, {len(wrong)} elsewhere {' '.join(wrong[:4])}")
    for setting, prefixes in TOP_COLUMNS.items():
        column = [name for name in pins if name.startswith(prefixes)]
        centres = sorted((box[1] + box[3]) // 2 for name in column for box in shapes(pins[name])[:1])
        expected = microns(settings, setting, units)
        findings.check(centres and centres[0] == expected,
                       f"{len(column)} pins of the column at {setting} from y = "
                       f"{centres[0] / units if centres else float('nan'):.2f} um, published at {expected / units:.2f} um")
    notch = [name for name in pins if name.startswith(TOP_NOTCH)]
    wrong = [name for name in notch
             if not any((box[3] == half_height and box[0] >= half_width) or (box[2] == half_width and box[1] >= half_height)
                        for box in shapes(pins[name]))]
    findings.check(notch and not wrong, f"{len(notch)} pins on the notch's edges, {len(wrong)} elsewhere {' '.join(wrong[:4])}")

    # DENSITY BY REGION
    # Cell area over the free sites of the band above the tiles and of the NW quadrant.
    tiles = [component for component in design["components"].values() if component["master"] == "allier_tile" and component["place"]]
    if not tiles:
        findings.check(False, "no placed tiles, so the band cannot be found")
        return
    # TILE ROW
    # One row on the core's bottom edge at the settings' west access and channels, on the
    # tracks across and the rows up, with at least the narrowest east access left over.
    tile_width, tile_height = (round(value * units) for value in macros["allier_tile"]["size"])
    origins = sorted((tile["place"][1], tile["place"][2]) for tile in tiles)
    track_x = design["tracks"].get(("Metal3", "X"), (0, 0, 0))[2]
    row_height = site_size[design["rows"][0][0]][1]
    core_left = microns(settings, "core_margin_x", units)
    channel = microns(settings, "tile_channel", units)
    channels = [b[0] - a[0] - tile_width for a, b in zip(origins, origins[1:])]
    east_access = width - core_left - (origins[-1][0] + tile_width)
    findings.check(len(origins) == 4 and origins[0][0] == core_left + microns(settings, "west_access", units)
                   and all(y == microns(settings, "core_margin_y", units) for _, y in origins),
                   f"{len(origins)} tiles from ({origins[0][0] / units:.2f}, {origins[0][1] / units:.2f}) um")
    findings.check(track_x and all(x % track_x == 0 and y % row_height == 0 for x, y in origins) and tile_height % row_height == 0,
                   f"tile origins on the {track_x / units:.2f} um tracks and {row_height / units:.2f} um rows, "
                   f"tile height {tile_height / units:.2f} um")
    findings.check(channels and all(gap == channel for gap in channels),
                   f"channels {' '.join(f'{gap / units:.2f}' for gap in channels)} um, set at {channel / units:.2f} um")
    findings.check(east_access >= microns(settings, "east_access_min", units),
                   f"east access {east_access / units:.2f} um, at least {float(settings['east_access_min'][0]):.2f} um")
    tile_top = max(y for _, y in origins) + tile_height
    print(f"info: band {(half_height - tile_top) / units:.2f} um from the tile row's top to the inner corner")
    regions = {"band": (tile_top, half_height), "NW quadrant": (half_height, height)}
    placed = [component for component in design["components"].values()
              if component["place"] and macros.get(component["master"], {}).get("class") == "CORE"
              and not macros[component["master"]]["fill"] and not component["master"].startswith("sg13g2_fill")]
    for region, (bottom, top) in regions.items():
        free = sum(count_x * count_y * site_size[site][0] * site_size[site][1]
                   for site, x, y, count_x, count_y, step_x, step_y in design["rows"] if bottom <= y < top)
        used = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1] * units * units
                   for component in placed if bottom <= component["place"][2] < top)
        if placed:
            print(f"info: {region} density {used / free:.3f} ({used * unit * unit:.0f} of {free * unit * unit:.0f} um2)")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan with the grid, before placement adds cells")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--final", action="store_true", help="the DEF is routed: its cells are held to final_utilization_max")
    parser.add_argument("--spares", help="the level's spare list, whose flops stand on no chain")
    arguments = parser.parse_args()
    spares = set()
    if arguments.spares:
        with open(arguments.spares) as stream:
            spares = {row["instance"] for row in csv.DictReader(stream)}
        if not spares:
            sys.exit(f"check_floorplan: {arguments.spares} lists no spare")

    settings = read_settings(arguments.settings)
    limits = tomllib.loads(Path(arguments.limits).read_text())
    layers, macros = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    unit = 1.0 / design["units"]
    findings = Findings()

    # UTILIZATION
    site_size = {}
    lef_text = "\n".join(Path(path).read_text() for path in arguments.lef)
    for match in re.finditer(r"^SITE\s+(\S+)\s.*?SIZE\s+([\d.]+) BY ([\d.]+)", lef_text, re.DOTALL | re.MULTILINE):
        site_size[match.group(1)] = (round(float(match.group(2)) * design["units"]), round(float(match.group(3)) * design["units"]))
    core, rows_area = core_area(design, site_size)
    if arguments.level == "tile":
        target = float(settings["core_utilization"][0])
        tolerance = float(settings["utilization_tolerance"][0])
        if arguments.floorplan_def:
            planned = cell_area(read_def(arguments.floorplan_def), macros, 1.0) / (rows_area * unit * unit)
            findings.check(abs(planned - target) <= tolerance,
                           f"floorplan utilization {planned:.3f}, target {target:.2f} +- {tolerance:.2f}")
        placed = cell_area(design, macros, 1.0) / (rows_area * unit * unit)
        if arguments.final:
            ceiling = float(settings["final_utilization_max"][0])
            findings.check(placed <= ceiling, f"final utilization {placed:.3f} without fill, at most {ceiling:.2f} with the clock tree and hold cells")
        else:
            ceiling = float(settings["placed_utilization_max"][0])
            findings.check(placed <= ceiling, f"placed utilization {placed:.3f}, at most {ceiling:.2f} with port and repair buffers")

    # KEEP-OUTS
    outside = [name for name, component in design["components"].items()
               if component["place"] and macros.get(component["master"], {}).get("class") == "CORE"
               and not (core[0] <= component["place"][1] < core[2] and core[1] <= component["place"][2] < core[3])]
    findings.check(not outside, f"{len(outside)} cells outside the core rows")
    blocked = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if not component["place"] or not master or master["class"] != "CORE":
            continue
        x, y = component["place"][1], component["place"][2]
        width, height = master["size"][0] / unit, master["size"][1] / unit
        if any(x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1] for box in design["blockages"]):
            blocked.append(name)
    findings.check(not blocked, f"{len(blocked)} cells on {len(design['blockages'])} placement blockages")

    # MACROS
    allowed = settings.get("macro_orientations", ["N", "FS", "FN", "S"])
    placed_macros = {name: component for name, component in design["components"].items()
                     if macros.get(component["master"], {}).get("class") == "BLOCK"}
    wrong = [name for name, component in placed_macros.items()
             if not component["place"] or component["place"][0] != "FIXED" or component["place"][3] not in allowed]
    findings.check(not wrong, f"{len(placed_macros)} macros, {len(wrong)} not fixed in {' '.join(allowed)}")

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    max_layer = settings["max_signal_layer"][0]
    findings.check(layers.index(max_layer) <= layers.index(top_layer),
                   f"flow routes signals up to {max_layer}, limit {top_layer}")
    high = sorted({layer for pin in design["pins"].values() if not pin["special"] for layer in pin["shapes"]
                   if layers.index(layer) > layers.index(top_layer)})
    findings.check(not high, f"signal pins above {top_layer}: {' '.join(high) or 'none'}")
    routed = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                     if layer in layers and layers.index(layer) > layers.index(top_layer)})
    findings.check(not routed, f"signal wires above {top_layer}: {' '.join(routed) or 'none'}")
    supply = sorted(layer for layer in design["special_layers"] if layer in layers and layers.index(layer) > layers.index(supply_layer))
    findings.check(not supply, f"supply shapes above {supply_layer}: {' '.join(supply) or 'none'}")

    if arguments.level == "tile":
        # PIN SIDES
        for prefixes, side in ((WEST, "west"), (EAST, "east"), (NORTH, "north")):
            names = [name for name, pin in design["pins"].items() if not pin["special"] and name.startswith(prefixes)]
            wrong = [name for name in names if "at" not in design["pins"][name] or side_of(design["pins"][name]["at"], design["die"]) != side]
            findings.check(names and not wrong, f"{len(names)} pins on the {side} edge, {len(wrong)} elsewhere {' '.join(wrong[:4])}")
        supply_pins = [pin for pin in design["pins"].values() if pin["special"]]
        findings.check(supply_pins and all(set(pin["shapes"]) == {supply_layer} for pin in supply_pins),
                       f"{len(supply_pins)} supply pins, all on {supply_layer}")

        # PIN PAIRS
        unpaired = []
        pairs = 0
        for name, pin in design["pins"].items():
            prefix = next((prefix for prefix in PARTNER if name.startswith(prefix)), None)
            if not prefix:
                continue
            partner = design["pins"].get(PARTNER[prefix] + name[len(prefix):])
            pairs += 1
            layer = pin["shapes"][0]
            start, count, step = design["tracks"].get((layer, "Y"), (0, 0, 1))
            on_track = (pin["at"][1] - start) % step == 0 and 0 <= (pin["at"][1] - start) // step < count
            if not partner or partner["shapes"] != pin["shapes"] or partner["at"][1] != pin["at"][1] or not on_track:
                unpaired.append(name)
        findings.check(pairs and not unpaired, f"{pairs} east pins on their west partner's layer and track, {len(unpaired)} not {' '.join(unpaired[:4])}")

        # SCAN CHAINS
        trace_chains(design, macros, findings, int(settings["scan_chains"][0]), spares)

    if arguments.level == "top":
        check_outline(design, macros, findings, site_size, unit, settings, limits)

    print(f"{findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
