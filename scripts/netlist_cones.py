import re

from hybrid_liberty import GROUP_HEAD, Group, attribute, children, matching_brace

INSTANCE = re.compile(r'^  (\S+) +(\\\S+ |\S+) *\($')
CONNECTION = re.compile(r'^ +\.(\w+)\((.*)\),?$')
NET = re.compile(r'\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?')


def liberty_cells(path):
    """Area, pin directions and kind of every cell of a Liberty file."""
    text = open(path).read()
    match = GROUP_HEAD.search(text)
    root = Group(match.group(1), match.group(2), match.start(), match.end() - 1,
                 matching_brace(text, match.end() - 1))
    cells = {}
    for cell in children(text, root):
        if cell.kind != 'cell':
            continue
        directions = {}
        inner = children(text, cell)
        for group in inner:
            if group.kind in ('pin', 'bus'):
                name = re.sub(r'\[.*', '', group.args)
                directions[name] = attribute(text, group, 'direction') or directions.get(name)
                for pin in children(text, group):
                    if pin.kind == 'pin' and directions[name] is None:
                        directions[name] = attribute(text, pin, 'direction')
        kinds = {group.kind for group in inner}
        if attribute(text, cell, 'clock_gating_integrated_cell'):
            kind = 'clock gate'
        elif kinds & {'ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'}:
            kind = 'register'
        elif attribute(text, cell, 'is_macro_cell') == 'true' or cell.args.startswith('RM_'):
            kind = 'macro'
        else:
            kind = 'logic'
        area = attribute(text, cell, 'area')
        cells[cell.args] = {'area': float(area) if area else 0.0, 'directions': directions, 'kind': kind}
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = set()
        name = None
        for line in open(path):
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).strip().lstrip('\\')
                ref = match.group(1)
                if ref not in cells:
                    raise ValueError(f'{path}: cell {ref} of {name} is in no Liberty file')
                self.instances[name] = {'ref': ref, 'pins': {}}
                continue
            match = CONNECTION.match(line)
            if match and name:
                pin, expression = match.groups()
                nets = [n.strip().lstrip('\\') for n in NET.findall(expression)]
                self.instances[name]['pins'][pin] = nets
                direction = cells[self.instances[name]['ref']]['directions'].get(pin)
                if direction is None:
                    raise ValueError(f'{path}: pin {pin} of {self.instances[name]["ref"]} has no direction')
                for net in nets:
                    if direction == 'output':
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                continue
            if line.startswith('  output '):
                declared = re.match(r'  output (?:\[(\d+):(\d+)\] )?(\w+);', line)
                if declared.group(1):
                    high, low = int(declared.group(1)), int(declared.group(2))
                    self.outputs.update(f'{declared.group(3)}[{bit}]' for bit in range(low, high + 1))
                else:
                    self.outputs.add(declared.group(3))
            if line.startswith('  );'):
                name = None

    def kind(self, instance):
        return self.cells[self.instances[instance]['ref']]['kind']

    def area(self, instance):
        return self.cells[self.instances[instance]['ref']]['area']

    def logic(self):
        return [name for name in self.instances if self.kind(name) == 'logic']

    def output_nets(self, instance):
        ref = self.instances[instance]['ref']
        return [net for pin, nets in self.instances[instance]['pins'].items()
                if self.cells[ref]['directions'][pin] == 'output' for net in nets]

    def input_nets(self, instance):
        ref = self.instances[instance]['ref']
        return [net for pin, nets in self.instances[instance]['pins'].items()
                if self.cells[ref]['directions'][pin] != 'output' for net in nets]

    def pin_nets(self, instance, pin):
        return self.instances[instance]['pins'][pin]

    def fanout_cone(self, nets):
        """Logic cells on some path from NETS that passes logic cells only."""
        cone = set()
        todo = list(nets)
        while todo:
            for instance, _ in self.loads.get(todo.pop(), []):
                if self.kind(instance) == 'logic' and instance not in cone:
                    cone.add(instance)
                    todo.extend(self.output_nets(instance))
        return cone

    def fanin_cone(self, nets):
        """Logic cells on some path into NETS, and the cells or ports where those paths start."""
        cone = set()
        starts = set()
        todo = list(nets)
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                starts.add(f'port {net}')
            elif self.kind(driver[0]) == 'logic':
                if driver[0] not in cone:
                    cone.add(driver[0])
                    todo.extend(self.input_nets(driver[0]))
            else:
                starts.add(driver[0])
        return cone, starts

    def endpoint_units(self, unit_of):
        """For each logic cell, the set of units whose register, gate or macro pins it reaches."""
        reach = {}
        order = []
        state = {}
        for root in self.logic():
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    order.append(instance)
                    continue
                if state.get(instance):
                    continue
                state[instance] = 1
                stack.append((instance, True))
                for net in self.output_nets(instance):
                    for load, _ in self.loads.get(net, []):
                        if self.kind(load) == 'logic' and not state.get(load):
                            stack.append((load, False))
        for instance in order:
            units = set()
            for net in self.output_nets(instance):
                if net in self.outputs:
                    units.add('ports')
                for load, _ in self.loads.get(net, []):
                    if self.kind(load) == 'logic':
                        units |= reach.get(load, set())
                    else:
                        units.add(unit_of(load))
            reach[instance] = frozenset(units)
        return reach
