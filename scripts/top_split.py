#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

from hybrid_liberty import Library, arc_key, children
from netlist_cones import Netlist, liberty_cells

TILE = 'u_tile0'
FORWARD_INPUTS = ('fwd_in_data', 'fwd_in_kind', 'fwd_in_valid')
READY = 'fwd_in_ready'
VARIANTS = {
    'new': 'release 1.6 view',
    'old': 'release 1.5 view',
    'setup': 'release 1.6 view, setup of the forward inputs from release 1.5',
    'ready': 'release 1.6 view, fwd_in_ready arcs from release 1.5',
    'pins': 'release 1.6 view, the 157 fwd_in_* pins whole from release 1.5',
}
CLASSES = [
    ('buf', 'buffers'),
    ('inv', 'inverters'),
    ('and', 'AND, OR, NAND and NOR'),
    ('or', 'AND, OR, NAND and NOR'),
    ('nand', 'AND, OR, NAND and NOR'),
    ('nor', 'AND, OR, NAND and NOR'),
    ('a2', 'AND-OR and OR-AND gates'),
    ('o2', 'AND-OR and OR-AND gates'),
    ('xor', 'XOR and XNOR (adders, comparators)'),
    ('xnor', 'XOR and XNOR (adders, comparators)'),
    ('mux', 'multiplexers'),
    ('dfrbp', 'registers'),
    ('slgcp', 'clock gates'),
    ('tie', 'tie cells'),
]


def fail(message):
    sys.exit(f'top_split: {message}')


def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    return lines + ['']


def area(value):
    return f'{value:,.0f}'


def signed(value, digits=0):
    return f'{value:+,.{digits}f}'


def cell_class(ref):
    name = ref.removeprefix('sg13g2_')
    base, _, drive = name.rpartition('_') if '_' in name else (name, '', '')
    for prefix, label in sorted(CLASSES, key=lambda entry: -len(entry[0])):
        if base.startswith(prefix):
            return label, drive
    fail(f'cell {ref} fits no class')


def unit_of(instance):
    parts = re.sub(r'\[\d+\]', '', instance).split('.')
    if parts[0].startswith('u_tile'):
        return 'tiles'
    if parts[0] in ('u_hub', 'u_scheduler') and len(parts) > 2 and re.match(r'[ug]_', parts[1]):
        return f'{parts[0]}.{parts[1]}'
    return parts[0]


class Run:
    """One synthesis of the top: its reports and its netlist."""

    def __init__(self, folder, cells):
        self.folder = folder
        results = {}
        for line in open(f'{folder}/results.txt'):
            match = re.match(r'(cells|area) ([0-9.]+)$', line.strip())
            if match:
                results[match.group(1)] = float(match.group(2))
        if set(results) != {'cells', 'area'}:
            fail(f'{folder}/results.txt holds no cell count or area')
        estimated = re.findall(r'^Path from (\S+) to (\S+): .*, slack (-?[0-9.]+)$',
                               open(f'{folder}/estimate.txt').read(), flags=re.M)
        if not estimated:
            fail(f'{folder}/estimate.txt holds no estimated path')
        start, end, slack = min(estimated, key=lambda path: float(path[2]))
        self.spare = float(slack)
        self.latest = (start, end)
        self.netlist = Netlist(f'{folder}/allier_top.v', cells)
        self.cells = int(results['cells'])
        self.logic_area = sum(self.netlist.area(name) for name in self.netlist.instances
                              if self.netlist.kind(name) != 'macro')
        macro_area = sum(self.netlist.area(name) for name in self.netlist.instances
                         if self.netlist.kind(name) == 'macro')
        if abs(self.logic_area + macro_area - results['area']) > 0.05:
            fail(f'{folder}: the netlist adds up to {self.logic_area + macro_area:.3f} um2, '
                 f'results.txt gives {results["area"]:.3f}')
        if len(self.netlist.instances) != self.cells:
            fail(f'{folder}: {len(self.netlist.instances)} instances read, results.txt gives {self.cells}')

    def by_class(self):
        counts = Counter()
        areas = Counter()
        for name, instance in self.netlist.instances.items():
            if self.netlist.kind(name) == 'macro':
                continue
            label, drive = cell_class(instance['ref'])
            key = (label, '' if not drive else 'drive 1' if drive == '1' else 'drive 2 and up')
            counts[key] += 1
            areas[key] += self.netlist.area(name)
        return counts, areas

    def by_type(self):
        areas = Counter()
        counts = Counter()
        for name, instance in self.netlist.instances.items():
            if self.netlist.kind(name) != 'macro':
                counts[instance['ref']] += 1
                areas[instance['ref']] += self.netlist.area(name)
        return counts, areas

    def by_unit(self):
        reach = self.netlist.endpoint_units(unit_of)
        areas = Counter()
        for name, units in reach.items():
            key = next(iter(units)) if len(units) == 1 else ('shared by units' if units else 'feeds nothing')
            areas[key] += self.netlist.area(name)
        return areas

    def pin_nets(self, pins):
        nets = []
        for pin in pins:
            nets += self.netlist.pin_nets(TILE, pin)
        return nets


def read_paths(path, endpoint_pattern=None):
    """Endpoints of a full path report: arrival, required and slack."""
    paths = {}
    current = None
    for line in open(path):
        match = re.match(r'Endpoint (\S+), slack (-?[0-9.]+)$', line.strip())
        if match:
            current = {'slack': float(match.group(2))}
            paths[match.group(1)] = current
            continue
        match = re.match(r'Startpoint (\S+),', line.strip())
        if match and current is not None:
            current['start'] = match.group(1)
            continue
        match = re.match(r'(-?[0-9.]+)\s+(arrival at|required)', line.strip())
        if match and current is not None:
            current['arrival' if match.group(2) == 'arrival at' else 'required'] = float(match.group(1))
    for endpoint, values in paths.items():
        if set(values) != {'slack', 'start', 'arrival', 'required'}:
            fail(f'{path}: the path to {endpoint} is not complete')
    if not paths:
        fail(f'{path} holds no path')
    return paths


def read_endpoints(path):
    """The one-line endpoints of a report, after the full path."""
    endpoints = {}
    for line in open(path):
        match = re.match(r'Endpoint (\S+), slack (-?[0-9.]+), from (\S+)$', line.strip())
        if match:
            endpoints[match.group(1)] = float(match.group(2))
    if not endpoints:
        fail(f'{path} lists no endpoint')
    return endpoints


def setup_at_zero(lib, pin):
    """The worse of the rise and fall setup constraint at zero clock and data slews (ns)."""
    values = []
    for group in lib.timings(pin):
        if arc_key(lib, group)[0] != 'setup_rising':
            continue
        for table_group in children(lib.text, group):
            body = lib.text[table_group.open + 1:table_group.end - 1]
            values.append(float(re.search(r'values\("\s*(-?[0-9.]+)', body).group(1)))
    if len(values) != 2:
        fail(f'{lib.path}: pin {pin} has {len(values)} setup tables, expected rise and fall')
    return max(values)


def delay_at_zero(lib, pin):
    """The worse of the late rise and fall delays from the clock at zero slew and the first load."""
    values = []
    for group in lib.timings(pin):
        timing_type, _, condition = arc_key(lib, group)
        if timing_type != 'rising_edge' or condition:
            continue
        for table_group in children(lib.text, group):
            if table_group.kind in ('cell_rise', 'cell_fall'):
                body = lib.text[table_group.open + 1:table_group.end - 1]
                values.append(float(re.search(r'values\("\s*(-?[0-9.]+)', body).group(1)))
    if len(values) != 2:
        fail(f'{lib.path}: pin {pin} has {len(values)} late delay tables, expected rise and fall')
    return max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--synth', required=True, help='folder of the runs, VARIANT.SEED each')
    parser.add_argument('--timing', required=True, help='folder of the path reports, one folder a case')
    parser.add_argument('--variants', nargs='+', required=True)
    parser.add_argument('--seeded', nargs='+', required=True, help='variants run over every seed')
    parser.add_argument('--seeds', nargs='+', type=int, required=True)
    parser.add_argument('--shifts', nargs='*', default=[], help='variants of shifted arcs, seed 0')
    parser.add_argument('--new-lib', required=True)
    parser.add_argument('--old-lib', required=True)
    parser.add_argument('--cell-lib', required=True)
    parser.add_argument('--macro-libs', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--pins-out', required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.cell_lib)
    for path in args.macro_libs:
        cells.update(liberty_cells(path))
    new_cells = {**cells, **liberty_cells(args.new_lib)}
    old_cells = {**cells, **liberty_cells(args.old_lib)}

    runs = {}
    for variant in args.variants:
        for seed in (args.seeds if variant in args.seeded else [0]):
            runs[variant, seed] = Run(f'{args.synth}/{variant}.{seed}', old_cells if variant == 'old' else new_cells)
    for variant in args.shifts:
        runs[variant, 0] = Run(f'{args.synth}/{variant}.0', new_cells)
    new = runs['new', 0]
    out = []

    # VARIANTS AT SEED 0
    rows = []
    for variant in args.variants + args.shifts:
        run = runs[variant, 0]
        description = VARIANTS.get(variant)
        if description is None:
            match = re.match(r'(\w+?)([+-]\d+)ps$', variant)
            if not match:
                fail(f'variant {variant} is neither known nor a shift')
            description = f'release 1.6 view, {match.group(1)} arcs {int(match.group(2)) / 1000:+.3f} ns'
        rows.append([description, f'{run.cells:,}', area(run.logic_area), signed(run.logic_area - new.logic_area),
                     f'{run.spare:+.3f}', f'{run.latest[0]} to {run.latest[1]}'])
    out += ['Synthesis of the top at seed 0', '', *table(
        ['tile view', 'cells', 'area less macros (um2)', 'against release 1.6 (um2)',
         'worst slack by the layout estimate (ns)', 'its path'], rows)]

    # SEEDS
    rows = []
    for seed in args.seeds:
        rows.append([str(seed)] + [area(runs[v, seed].logic_area) for v in args.seeded])
    for label, function in (('mean', statistics.mean), ('lowest', min), ('highest', max)):
        rows.append([label] + [area(function([runs[v, s].logic_area for s in args.seeds])) for v in args.seeded])
    out += ['Area less macros over seeds (um2)', '', *table(['seed'] + [VARIANTS[v] for v in args.seeded], rows)]
    identical = []
    for variant in args.seeded:
        if variant == 'new':
            continue
        same = sum(open(f'{args.synth}/{variant}.{s}/allier_top.v').read() ==
                   open(f'{args.synth}/new.{s}/allier_top.v').read() for s in args.seeds)
        identical.append(f'{VARIANTS[variant]}: {same} of {len(args.seeds)} netlists the same as release 1.6\'s')
    out += ['Netlists byte for byte against release 1.6 at the same seed:', '']
    out += [f'* {line}' for line in identical] + ['']

    # CELLS BY FUNCTION
    low_seed = min(args.seeds, key=lambda s: runs['new', s].logic_area)
    pairs = [('ready', 0), ('new', low_seed)]
    new_counts, new_areas = new.by_class()
    other = {pair: runs[pair].by_class() for pair in pairs}
    keys = sorted(set(new_counts) | {k for pair in pairs for k in other[pair][0]},
                  key=lambda key: -abs(new_areas[key] - other[pairs[0]][1][key]))
    rows = []
    for key in keys:
        row = [', '.join(part for part in key if part), f'{new_counts[key]:,}', area(new_areas[key])]
        for pair in pairs:
            row += [signed(new_counts[key] - other[pair][0][key]), signed(new_areas[key] - other[pair][1][key])]
        rows.append(row)
    rows.append(['**all but macros**', f'{sum(new_counts.values()):,}', area(sum(new_areas.values()))] +
                [value for pair in pairs for value in (
                    signed(sum(new_counts.values()) - sum(other[pair][0].values())),
                    signed(sum(new_areas.values()) - sum(other[pair][1].values())))])
    out += ['Cells by function, release 1.6 at seed 0 against the fwd_in_ready hybrid and against itself at '
            f'seed {low_seed}', '', *table(
                ['cells', 'release 1.6', 'area (um2)', 'more than the hybrid', 'area (um2)',
                 f'more than seed {low_seed}', 'area (um2)'], rows)]

    new_types, new_type_areas = new.by_type()
    hybrid_types, hybrid_type_areas = runs['ready', 0].by_type()
    changes = sorted(set(new_types) | set(hybrid_types),
                     key=lambda ref: -abs(new_type_areas[ref] - hybrid_type_areas[ref]))[:12]
    rows = [[ref.removeprefix('sg13g2_'), f'{hybrid_types[ref]:,}', f'{new_types[ref]:,}',
             signed(new_types[ref] - hybrid_types[ref]), signed(new_type_areas[ref] - hybrid_type_areas[ref])]
            for ref in changes]
    out += ['The twelve cell types that move most, release 1.6 against the fwd_in_ready hybrid (seed 0)', '',
            *table(['cell', 'hybrid', 'release 1.6', 'cells', 'area (um2)'], rows)]

    # UNITS AND CONES
    new_units = new.by_unit()
    unit_pairs = {pair: runs[pair].by_unit() for pair in pairs}
    rows = []
    for unit in sorted(new_units, key=lambda u: -new_units[u]):
        row = [unit, area(new_units[unit])]
        for pair in pairs:
            delta = new_units[unit] - unit_pairs[pair][unit]
            row += [signed(delta), f'{100 * delta / new_units[unit]:+.1f}']
        rows.append(row)
    out += ['Logic cells by the unit whose registers, clock gates or macro pins they feed (seed 0)', '', *table(
        ['unit', 'release 1.6 (um2)', 'more than the hybrid (um2)', '(%)', f'more than seed {low_seed} (um2)',
         '(%)'], rows)]

    rows = []
    for label, pick in (('on a path from tile 0\'s fwd_in_ready', 'ready'),
                        ('on a path into tile 0\'s forward inputs', 'inputs')):
        row = [label]
        for run in [new] + [runs[pair] for pair in pairs]:
            if pick == 'ready':
                cone = run.netlist.fanout_cone(run.pin_nets([READY]))
            else:
                cone, _ = run.netlist.fanin_cone(run.pin_nets(FORWARD_INPUTS))
                cone = {c for c in cone if not run.netlist.instances[c]['ref'].startswith('sg13g2_tie')}
            row += [f'{len(cone):,}', area(sum(run.netlist.area(c) for c in cone))]
        rows.append(row)
    out += ['Logic cells in the cones of tile 0\'s forward pins (tie cells left out)', '', *table(
        ['cone', 'release 1.6 cells', 'area (um2)', 'hybrid cells', 'area (um2)', f'seed {low_seed} cells',
         'area (um2)'], rows)]

    # DRIVERS OF THE FORWARD INPUTS
    rows = []
    drivers_by_pin = {}
    for pin in FORWARD_INPUTS:
        nets = new.pin_nets([pin])
        groups = defaultdict(list)
        for index, net in enumerate(nets):
            bit = len(nets) - 1 - index
            driver = new.netlist.drivers.get(net)
            if driver is None:
                fail(f'{TILE}/{pin} bit {bit} has no driver')
            instance, _ = driver
            ref = new.netlist.instances[instance]['ref']
            if ref.startswith('sg13g2_tie'):
                groups['tied', 'tie cell', '-'].append(index)
                continue
            if new.netlist.kind(instance) != 'register':
                fail(f'{TILE}/{pin} bit {bit} is driven by {ref}, not by a register')
            clock_net = new.netlist.pin_nets(instance, 'CLK')[0]
            clock_driver = new.netlist.drivers.get(clock_net)
            clock = f'port {clock_net}' if clock_driver is None else f'{clock_driver[0]} ({clock_driver[1]})'
            name = re.sub(r'\[\d+\]', '[i]', instance.split('$')[0])
            groups[name, ref.removeprefix('sg13g2_'), clock].append(index)
            drivers_by_pin[f'{pin}[{bit}]' if len(nets) > 1 else pin] = instance
        for (name, ref, clock), bits in groups.items():
            rows.append([f'{pin}' + (f' ({len(bits)} bits)' if len(nets) > 1 else ''), name, ref, clock])
    cone, _ = new.netlist.fanin_cone(new.pin_nets(FORWARD_INPUTS))
    logic = [c for c in cone if not new.netlist.instances[c]['ref'].startswith('sg13g2_tie')]
    out += ['Drivers of tile 0\'s forward inputs (release 1.6, seed 0)', '', *table(
        ['tile 0 pins', 'driver', 'cell', 'clock from'], rows)]
    out += [f'Logic cells between the drivers and the pins: {len(logic)}.', '']

    # SETUP OF THE FORWARD INPUTS
    new_lib = Library(args.new_lib)
    old_lib = Library(args.old_lib)
    pins = [p for p in new_lib.pins if p.split('[')[0] in FORWARD_INPUTS]
    on_new = read_paths(f'{args.timing}/new/to.txt')
    on_old = read_paths(f'{args.timing}/new_on_old/to.txt')
    own_old = read_paths(f'{args.timing}/old/to.txt')
    pin_rows = []
    summary = defaultdict(lambda: defaultdict(list))
    for pin in pins:
        endpoint = f'{TILE}/{pin}'
        lib_new = setup_at_zero(new_lib, pin)
        lib_old = setup_at_zero(old_lib, pin)
        group = pin.split('[')[0]
        summary[group]['library'].append(lib_new - lib_old)
        summary[group]['library new'].append(lib_new)
        if endpoint in on_new:
            if endpoint not in on_old or endpoint not in own_old:
                fail(f'{endpoint} is timed on one view only')
            required_delta = on_old[endpoint]['required'] - on_new[endpoint]['required']
            slack_delta = on_new[endpoint]['slack'] - own_old[endpoint]['slack']
            summary[group]['required'].append(required_delta)
            summary[group]['slack new'].append(on_new[endpoint]['slack'])
            summary[group]['slack old'].append(own_old[endpoint]['slack'])
            timed = [f'{on_new[endpoint]["required"]:.3f}', f'{on_old[endpoint]["required"]:.3f}',
                     signed(-required_delta, 3), f'{on_new[endpoint]["slack"]:+.3f}',
                     f'{own_old[endpoint]["slack"]:+.3f}']
        else:
            summary[group]['tied'].append(pin)
            timed = ['tied low', '', '', '', '']
        driver = drivers_by_pin.get(pin, 'tie cell').split('$')[0]
        pin_rows.append([pin, driver, f'{lib_old:.3f}', f'{lib_new:.3f}', signed(lib_new - lib_old, 3)] + timed)

    rows = []
    for group in FORWARD_INPUTS:
        values = summary[group]
        rows.append([
            f'{group} ({len(values["library"])} pin{"s" if len(values["library"]) > 1 else ""}, '
            f'{len(values["required"])} timed)',
            f'{statistics.mean(values["library new"]):.3f}',
            signed(statistics.mean(values['library']), 3), signed(max(values['library']), 3),
            signed(min(values['library']), 3),
            signed(-statistics.mean(values['required']), 3), signed(-max(values['required'], key=abs), 3),
            f'{min(values["slack old"]):+.3f}', f'{min(values["slack new"]):+.3f}',
            signed(statistics.mean([n - o for n, o in zip(values['slack new'], values['slack old'])]), 3)])
    out += ['Setup of tile 0\'s forward inputs, release 1.6\'s slow view against release 1.5\'s', '', *table(
        ['pins', 'release 1.6 setup at zero slews, mean (ns)', 'change, mean (ns)', 'largest increase (ns)',
         'largest decrease (ns)', 'required time on the same netlist, mean change (ns)', 'largest change (ns)',
         'worst slack, release 1.5 (ns)', 'worst slack, release 1.6 (ns)', 'slack, mean change (ns)'], rows)]

    # FWD_IN_READY
    rows = []
    ready_new = delay_at_zero(new_lib, READY)
    ready_old = delay_at_zero(old_lib, READY)
    rows.append(['clock to fwd_in_ready in the view, zero slew and smallest load (ns)', f'{ready_old:.3f}',
                 f'{ready_new:.3f}', signed(ready_new - ready_old, 3)])
    through = {}
    for case in ('old', 'new', 'new_on_old', 'ready'):
        path = f'{args.timing}/{case}/through_{TILE}_{READY}.txt'
        through[case] = (read_paths(path), read_endpoints(path))
    arrival = {case: next(iter(through[case][0].values())) for case in through}
    rows.append(['worst slack from it, each netlist on its own view (ns)', f'{arrival["old"]["slack"]:+.3f}',
                 f'{arrival["new"]["slack"]:+.3f}', signed(arrival['new']['slack'] - arrival['old']['slack'], 3)])
    rows.append(['the same, release 1.6\'s netlist on either view (ns)', f'{arrival["new_on_old"]["slack"]:+.3f}',
                 f'{arrival["new"]["slack"]:+.3f}',
                 signed(arrival['new']['slack'] - arrival['new_on_old']['slack'], 3)])
    rows.append(['endpoints reached, each netlist', f'{len(through["old"][1]):,}', f'{len(through["new"][1]):,}',
                 signed(len(through['new'][1]) - len(through['old'][1]))])
    rows.append(['worst endpoint, release 1.6', '', next(iter(through['new'][0])), ''])
    out += ['Tile 0\'s fwd_in_ready, release 1.5 against release 1.6', '', *table(
        ['figure', 'release 1.5', 'release 1.6', 'change'], rows)]
    out += [f'The fwd_in_ready hybrid\'s netlist on its own view: worst slack from the pin '
            f'{arrival["ready"]["slack"]:+.3f} ns, {len(through["ready"][1]):,} endpoints.', '']

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    pin_lines = ['Setup of each forward input of tile 0 (ns)', '', *table(
        ['pin', 'driven by', 'release 1.5 setup at zero slews', 'release 1.6', 'change', 'required, release 1.6 view',
         'required, release 1.5 view', 'change', 'slack, release 1.6', 'slack, release 1.5'], pin_rows)]
    with open(args.pins_out, 'w') as handle:
        handle.write('\n'.join(pin_lines))
    print(f'top_split: {len(runs)} runs, {len(pins)} forward inputs, tables in {args.out} and {args.pins_out}')


if __name__ == '__main__':
    main()
