#!/usr/bin/env python3
import argparse
import re
import sys

GROUP_HEAD = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{')


class Group:
    def __init__(self, kind, args, start, open_brace, end):
        self.kind = kind
        self.args = args.strip().strip('"')
        self.start = start
        self.open = open_brace
        self.end = end


def matching_brace(text, open_brace):
    depth = 0
    index = open_brace
    quoted = False
    while index < len(text):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == '/' and text.startswith('/*', index):
            index = text.index('*/', index) + 1
        elif not quoted and char == '{':
            depth += 1
        elif not quoted and char == '}':
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f'no closing brace for the group at {open_brace}')


def children(text, group):
    """Groups directly inside GROUP."""
    found = []
    index = group.open + 1
    stop = group.end - 1
    while index < stop:
        match = GROUP_HEAD.search(text, index, stop)
        if not match:
            break
        open_brace = match.end() - 1
        end = matching_brace(text, open_brace)
        found.append(Group(match.group(1), match.group(2), match.start(), open_brace, end))
        index = end
    return found


def attribute(text, group, name):
    """A simple attribute of GROUP itself, not of its children."""
    body = text[group.open + 1:group.end - 1]
    for child in children(text, group):
        body = body.replace(text[child.start:child.end], '')
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";\n]+)"?\s*;', body)
    return match.group(1).strip() if match else None


class Library:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        match = GROUP_HEAD.search(self.text)
        if not match or match.group(1) != 'library':
            raise ValueError(f'{path}: no library group')
        self.root = Group('library', match.group(2), match.start(), match.end() - 1,
                          matching_brace(self.text, match.end() - 1))
        top = children(self.text, self.root)
        self.templates = {g.args: g for g in top if g.kind.endswith('_template')}
        self.template_names = {}
        for name in self.templates:
            self.template_names.setdefault(self.template_body(name), name)
        cells = [g for g in top if g.kind == 'cell']
        if len(cells) != 1:
            raise ValueError(f'{path}: {len(cells)} cells, expected one macro')
        self.cell = cells[0]
        self.pins = {}
        for group in children(self.text, self.cell):
            if group.kind == 'pin':
                self.pins[group.args] = group
            elif group.kind == 'bus':
                for pin in children(self.text, group):
                    if pin.kind == 'pin':
                        self.pins[pin.args] = pin

    def timings(self, pin):
        return [g for g in children(self.text, self.pins[pin]) if g.kind == 'timing']

    def template_body(self, name):
        group = self.templates[name]
        return ' '.join(self.text[group.open + 1:group.end - 1].split())


def arc_key(lib, group):
    return (attribute(lib.text, group, 'timing_type'), attribute(lib.text, group, 'related_pin'),
            attribute(lib.text, group, 'sdf_cond'))


def pin_pattern(pattern):
    """A pin name where * stands for anything; brackets are part of the name."""
    return re.compile(re.escape(pattern).replace(r'\*', '.*') + '$')


def select_pins(lib, patterns):
    compiled = [pin_pattern(p) for p in patterns]
    for pattern, regex in zip(patterns, compiled):
        if not any(regex.match(pin) for pin in lib.pins):
            raise ValueError(f'{lib.path}: no pin matches {pattern}')
    return [pin for pin in lib.pins if any(regex.match(pin) for regex in compiled)]


def donor_text(base, donor, span_text, new_templates, clashes):
    """SPAN_TEXT from the donor with each table template named as the base names it.

    Both views number their templates on their own, so one name can stand for different
    indices in the two files. A donor template is matched by its body, and one that the base
    lacks is added under a new name.
    """
    def rename(match):
        name = match.group(2)
        body = donor.template_body(name)
        if name in base.templates and base.template_body(name) != body:
            clashes.add(name)
        if body in base.template_names:
            return f'{match.group(1)}({base.template_names[body]})'
        added = new_templates.setdefault(body, (f'donor_{name}', donor.templates[name]))
        return f'{match.group(1)}({added[0]})'

    return re.sub(r'([a-z_]+)\((template_[0-9]+)\)', rename, span_text)


def shift_tables(arc_text, shift):
    """Adds SHIFT to every delay and constraint value of an arc, but not to its slews."""
    def shift_values(match):
        return re.sub(r'-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?',
                      lambda number: f'{float(number.group(0)) + shift:.5f}', match.group(0))

    def shift_table(match):
        return re.sub(r'values\([^)]*\)', shift_values, match.group(0))

    return re.sub(r'\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^{}]*\}', shift_table, arc_text)


def splice(base, donor, pins, part, shift=0.0):
    edits = []
    new_templates = {}
    clashes = set()
    counts = {'pins': 0, 'arcs': 0}
    for pin in pins:
        if pin not in donor.pins:
            raise ValueError(f'{donor.path}: no pin {pin}')
        if part == 'pin':
            group = donor.pins[pin]
            edits.append((base.pins[pin].start, base.pins[pin].end,
                          donor_text(base, donor, donor.text[group.start:group.end], new_templates, clashes)))
            counts['pins'] += 1
            counts['arcs'] += len(donor.timings(pin))
            continue

        donor_arcs = {}
        for group in donor.timings(pin):
            donor_arcs.setdefault(arc_key(donor, group), []).append(group)
        changed = False
        for group in base.timings(pin):
            key = arc_key(base, group)
            wanted = key[0].startswith('setup_') if part == 'setup' else True
            if not wanted:
                continue
            if len(donor_arcs.get(key, [])) != 1:
                raise ValueError(f'{pin}: {len(donor_arcs.get(key, []))} arcs {key} in the donor, expected one')
            source = donor_arcs[key][0]
            arc_text = donor_text(base, donor, donor.text[source.start:source.end], new_templates, clashes)
            edits.append((group.start, group.end, shift_tables(arc_text, shift) if shift else arc_text))
            counts['arcs'] += 1
            changed = True
        counts['pins'] += changed
    counts['clashes'] = len(clashes)
    return edits, new_templates, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='view that the result follows')
    parser.add_argument('--donor', help='view that gives the chosen timing, else the base itself')
    parser.add_argument('--pins', nargs='+', required=True, help='pin names, wildcards allowed')
    parser.add_argument('--part', choices=['setup', 'arcs', 'pin'], required=True,
                        help='setup arcs, every timing arc, or the whole pin group')
    parser.add_argument('--shift', type=float, default=0.0,
                        help='ns added to the delays and constraints of the chosen arcs')
    parser.add_argument('--expect-pins', type=int, help='stop unless exactly this many pins change')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base = Library(args.base)
    donor = Library(args.donor) if args.donor else base
    if args.shift and args.part == 'pin':
        sys.exit('hybrid_liberty: --shift applies to arcs, not to whole pins')
    pins = select_pins(base, args.pins)
    edits, new_templates, counts = splice(base, donor, pins, args.part, args.shift)
    if args.expect_pins is not None and counts['pins'] != args.expect_pins:
        sys.exit(f'hybrid_liberty: {counts["pins"]} pins changed, expected {args.expect_pins}')

    # Added templates go after the base's last template.
    anchor = max(g.end for g in base.templates.values())
    added = ''
    for body, (name, group) in new_templates.items():
        head = donor.text[group.start:group.open]
        added += '\n  ' + head.replace(group.args, name) + donor.text[group.open:group.end]
    edits.append((anchor, anchor, added))

    text = base.text
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    # The generator's note goes after the view's own first line, which names its writer.
    first, rest = text.split('\n', 1)
    note = (f'/* written by scripts/hybrid_liberty.py: {args.part} of {counts["pins"]} pins from '
            f'{args.donor or args.base}, shifted by {args.shift:+.3f} ns */')
    with open(args.out, 'w') as out:
        out.write(f'{first}\n{note}\n{rest}')
    print(f'hybrid: {counts["pins"]} pins, {counts["arcs"]} arcs ({args.part}, {args.shift:+.3f} ns) from the donor, '
          f'{len(new_templates)} templates added, {counts["clashes"]} template names that mean other '
          f'tables in the two views')


if __name__ == '__main__':
    main()
