import argparse
import functools
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Sum up the markers of an antenna report by rule and by net.")
parser.add_argument("--report", required=True, help="report database of the antenna deck")
parser.add_argument("--layout", required=True, help="the GDS that was checked")
parser.add_argument("--top", required=True)
parser.add_argument("--expect", nargs="*", metavar="NET",
                    help="pass only if exactly these nets are flagged, instead of none")
arguments = parser.parse_args()

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for kind in "be" for metal in METALS]
         + [f"Ant.{kind}_{via}" for kind in "df" for via in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])

# From the gate up, each cut layer joins the conductor below it to the one above.
STACK = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
         (125, 0), (126, 0), (133, 0), (134, 0)]
NAME_PROPERTY = 1  # net names on the wires and instance names, as the DEF reader writes them
WINDOWS = (3.0, 10.0, 30.0)  # um around a gate, tried in turn until a named wire is reached


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


# REPORT
database = rdb.ReportDatabase("")
try:
    database.load(arguments.report)
except Exception as error:
    fail(f"cannot read {arguments.report}: {error}")
if database.top_cell_name != arguments.top:
    fail(f"{arguments.report} is a report on {database.top_cell_name!r}, not {arguments.top}")

categories = {category.rdb_id(): category for category in database.each_category()}
names = {category.name() for category in categories.values()}
if set(RULES) - names:
    fail(f"{arguments.report} lacks the rules {' '.join(sorted(set(RULES) - names))}")
limits = {}
for category in categories.values():
    found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.description)
    limits[category.name()] = float(found.group(1)) if found else None

cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}

# LAYOUT
layout = db.Layout()
layout.read(arguments.layout)
if not layout.has_cell(arguments.top):
    fail(f"{arguments.layout} has no cell {arguments.top}")
top = layout.cell(arguments.top)
layers = [layout.find_layer(*spec) for spec in STACK]


# The report lists one placement of a cell as an example only, so the markers of a cell are
# placed at every instance of it in the layout.
@functools.cache
def placements(cell_id):
    """Transformations from a report cell into the top, one for each placement."""
    name = cells[cell_id]
    if name == arguments.top:
        return [db.DCplxTrans()]
    if not layout.has_cell(name):
        fail(f"report cell {name} is not in {arguments.layout}")
    iterator = top.begin_instances_rec()
    iterator.targets = [layout.cell(name).cell_index()]
    result = []
    while not iterator.at_end():
        result.append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    if not result:
        fail(f"report cell {name} is not placed in {arguments.top}")
    return result


def ratio(rule, values):
    """The cumulative ratio that the rule judges, where the report holds the layer ratios."""
    match = re.match(r"Ant\.([bdef])_(\w+)$", rule)
    if not match:
        return None
    kind, layer = match.groups()
    if kind in "be":
        tags = METAL_RATIOS[:METALS.index(layer) + 1]
    else:
        tags = VIA_RATIOS[:VIAS.index(layer) + 1]
    if any(tag not in values for tag in tags):
        fail(f"a marker of {rule} lacks its layer ratios")
    return sum(values[tag] for tag in tags)


markers = []
for item in database.each_item():
    rule = categories[item.category_id()].name()
    polygons = []
    values = {}
    for value in item.each_value():
        if value.is_polygon():
            polygons.append(value.polygon())
        elif value.is_box():
            polygons.append(db.DPolygon(value.box()))
        elif value.is_float() and value.tag_id:
            values[database.tag_name(value.tag_id)] = value.float()
    if not polygons:
        fail(f"a marker of {rule} has no shape")
    for trans in placements(item.cell_id()):
        for polygon in polygons:
            markers.append((rule, polygon.transformed(trans), ratio(rule, values)))

def instance_name(instance):
    if instance.prop_id:
        for key, value in layout.properties(instance.prop_id):
            if key == NAME_PROPERTY:
                return value
    return instance.cell.name


def shapes_near(layer, box):
    """Polygons of a layer that touch the box, each with its net name and the path of
    instances above it."""
    result = []
    if layer is None:
        return result
    iterator = top.begin_shapes_rec_touching(layer, box)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_polygon() or shape.is_box() or shape.is_path():
            name = None
            if shape.prop_id:
                name = dict(layout.properties(shape.prop_id)).get(NAME_PROPERTY)
            scope = "/".join(instance_name(element.inst()) for element in iterator.path())
            result.append((shape.polygon.transformed(iterator.trans()), name, scope))
        iterator.next()
    return result


def trace(gate, window):
    """Follows a gate up the stack within a window until a wire that carries a net name is
    reached."""
    box = gate.bbox().enlarged(window, window).to_itype(layout.dbu)
    reached = db.Region(gate.to_itype(layout.dbu))
    for layer in layers:
        shapes = shapes_near(layer, box)
        region = db.Region([polygon for polygon, _, _ in shapes]).merged()
        reached = region.interacting(reached)
        if reached.is_empty():
            return None
        found = set()
        for polygon, name, scope in shapes:
            if name and not db.Region(polygon).interacting(reached).is_empty():
                found.add(f"{scope}/{name}" if scope else name)
        if found:
            return " ".join(sorted(found))
    return None


# A gate deep inside a macro reaches no named wire nearby, and is then named by the
# instances that hold it.
def net_of(gate):
    for window in WINDOWS:
        name = trace(gate, window)
        if name:
            return name
    box = gate.bbox().to_itype(layout.dbu)
    holders = {scope for _, _, scope in shapes_near(layers[0], box) if scope}
    if holders:
        return "gate in " + " ".join(sorted(holders))
    return f"gate at ({gate.bbox().center().x:.2f}, {gate.bbox().center().y:.2f})"


# SUMMARY
by_rule = {}
by_net = {}
gates = {}
for rule, polygon, value in markers:
    count, worst = by_rule.get(rule, (0, None))
    by_rule[rule] = (count + 1, value if worst is None or (value is not None and value > worst) else worst)
    key = str(polygon)
    if key not in gates:
        gates[key] = net_of(polygon)
    net = gates[key]
    entry = by_net.setdefault(net, {"rules": set(), "worst": None, "where": polygon.bbox().center(), "gates": set()})
    entry["rules"].add(rule)
    entry["gates"].add(key)
    if value is not None and (entry["worst"] is None or value > entry["worst"]):
        entry["worst"] = value
        entry["where"] = polygon.bbox().center()


def number(value):
    return "-" if value is None else f"{value:.1f}"


print(f"antenna {arguments.top} ({arguments.report}): {len(markers)} markers, {len(by_rule)} rules, {len(by_net)} nets")
if by_rule:
    print(f"{'rule':<18} {'markers':>8} {'worst ratio':>12} {'limit':>9}")
    for rule in sorted(by_rule, key=RULES.index):
        count, worst = by_rule[rule]
        print(f"{rule:<18} {count:>8} {number(worst):>12} {number(limits[rule]):>9}")
if by_net:
    print(f"{'net':<48} {'gates':>5} {'worst ratio':>12} {'lowest rule':<16} at (um)")
    for net, entry in sorted(by_net.items(), key=lambda pair: -(pair[1]["worst"] or 0)):
        lowest = min(entry["rules"], key=RULES.index)
        print(f"{net:<48} {len(entry['gates']):>5} {number(entry['worst']):>12} {lowest:<16} "
              f"({entry['where'].x:.2f}, {entry['where'].y:.2f})")

# VERDICT
if arguments.expect is not None:
    if set(by_net) != set(arguments.expect):
        fail(f"flagged {' '.join(sorted(by_net)) or 'nothing'}, expected {' '.join(sorted(arguments.expect)) or 'nothing'}")
    print("ANTENNA PASS: the expected nets and no others")
elif markers:
    fail(f"{len(markers)} markers on {len(by_net)} nets")
else:
    print("ANTENNA PASS")
