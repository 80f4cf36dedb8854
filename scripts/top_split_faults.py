#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RUNS = ('new.0', 'old.0', 'setup.0', 'ready.0', 'pins.0')
CASES = ('new', 'new_on_old', 'old', 'ready')


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines[-1] if lines else ''


def copy_tree(args, folder, planted_run=None, planted_case=None):
    """Links to the real runs and path reports, with one of them copied for a plant."""
    shutil.rmtree(folder, ignore_errors=True)
    for name in RUNS:
        target = f'{folder}/synth/{name}'
        if name == planted_run:
            shutil.copytree(f'{args.synth}/{name}', target, ignore=shutil.ignore_patterns('stages'))
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.symlink(os.path.abspath(f'{args.synth}/{name}'), target)
    for name in CASES:
        target = f'{folder}/timing/{name}'
        if name == planted_case:
            shutil.copytree(f'{args.timing}/{name}', target)
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.symlink(os.path.abspath(f'{args.timing}/{name}'), target)


def run_split(args, folder):
    return run([sys.executable, f'{HERE}/top_split.py', '--synth', f'{folder}/synth', '--timing', f'{folder}/timing',
                '--variants', 'new', 'old', 'setup', 'ready', 'pins', '--seeded', 'new', 'old', 'setup', 'ready',
                '--seeds', '0', '--new-lib', args.new_lib, '--old-lib', args.old_lib, '--cell-lib', args.cell_lib,
                '--macro-libs', *args.macro_libs, '--out', f'{folder}/top_split.rst',
                '--pins-out', f'{folder}/top_split_pins.rst'])


def hybrid(args, folder, *words):
    return run([sys.executable, f'{HERE}/hybrid_liberty.py', '--base', args.new_lib, *words,
                '--out', f'{folder}/hybrid.lib'])


def edit(path, pattern, replacement, count=1):
    """Replaces COUNT matches of PATTERN, or every match where COUNT is 0."""
    text = open(path).read()
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if made == 0 or count and made != count:
        sys.exit(f'top_split_faults: {pattern} not found in {path}')
    open(path, 'w').write(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--synth', required=True)
    parser.add_argument('--timing', required=True)
    parser.add_argument('--new-lib', required=True)
    parser.add_argument('--old-lib', required=True)
    parser.add_argument('--cell-lib', required=True)
    parser.add_argument('--macro-libs', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # BASELINE
    # The reduced set of runs must pass, or a caught fault proves nothing.
    folder = f'{args.out}/baseline'
    copy_tree(args, folder)
    status, last = run_split(args, folder)
    print(f'baseline: exit {status}: {last}')
    if status:
        sys.exit('top_split_faults: the baseline fails')
    status, last = hybrid(args, folder, '--donor', args.old_lib, '--pins', 'fwd_in_ready', '--part', 'arcs',
                          '--expect-pins', '1')
    print(f'baseline hybrid: exit {status}: {last}')
    if status:
        sys.exit('top_split_faults: the baseline hybrid fails')

    results = []

    # HYBRID VIEW
    folder = f'{args.out}/hybrid'
    os.makedirs(folder, exist_ok=True)
    results.append(('the setup hybrid expects one pin too few', 'pins changed, expected 155', hybrid(
        args, folder, '--donor', args.old_lib, '--pins', 'fwd_in_data[*]', 'fwd_in_kind', 'fwd_in_valid',
        '--part', 'setup', '--expect-pins', '155')))
    results.append(('a pin pattern that names no pin', 'no pin matches', hybrid(
        args, folder, '--donor', args.old_lib, '--pins', 'fwd_in_redy', '--part', 'arcs')))
    donor = f'{folder}/donor.lib'
    shutil.copy(args.old_lib, donor)
    edit(donor, r'(pin\("fwd_in_ready"\) \{(?:(?!pin\()[\s\S])*?timing_type : )rising_edge;', r'\1falling_edge;')
    results.append(('a donor whose fwd_in_ready lacks an arc', 'in the donor, expected one', hybrid(
        args, folder, '--donor', donor, '--pins', 'fwd_in_ready', '--part', 'arcs')))

    # SPLIT
    folder = f'{args.out}/area'
    copy_tree(args, folder, planted_run='ready.0')
    edit(f'{folder}/synth/ready.0/results.txt', r'^area (\d+)\.', r'area \g<1>1.')
    results.append(('results.txt gives another area than the netlist', 'the netlist adds up to',
                    run_split(args, folder)))

    folder = f'{args.out}/cell'
    copy_tree(args, folder, planted_run='old.0')
    edit(f'{folder}/synth/old.0/allier_top.v', r'^  sg13g2_nand2_1 ', '  sg13g2_nand2_7 ')
    results.append(('a cell that no Liberty file holds', 'is in no Liberty file', run_split(args, folder)))

    folder = f'{args.out}/estimate'
    copy_tree(args, folder, planted_run='setup.0')
    edit(f'{folder}/synth/setup.0/estimate.txt', r'^Path from .*\n', '', count=0)
    results.append(('an estimate without paths', 'holds no estimated path', run_split(args, folder)))

    folder = f'{args.out}/paths'
    copy_tree(args, folder, planted_case='new_on_old')
    edit(f'{folder}/timing/new_on_old/to.txt', r'^ +[0-9.]+ +required\n', '')
    results.append(('a path report with a path cut short', 'is not complete', run_split(args, folder)))

    folder = f'{args.out}/driver'
    copy_tree(args, folder, planted_run='new.0')
    netlist = f'{folder}/synth/new.0/allier_top.v'
    edit(netlist, r'(\.fwd_in_data\(\{ [^,]+, )\\u_scheduler\.fwd_data\[152\] ', r'\1planted_net')
    buffer = '  wire planted_net;\n  sg13g2_buf_1 planted_buffer (\n    .A(\\u_scheduler.fwd_data[152] ),\n' \
             '    .X(planted_net)\n  );\nendmodule'
    edit(netlist, r'^endmodule', lambda match: buffer)
    edit(f'{folder}/synth/new.0/results.txt', r'^cells (\d+)', lambda m: f'cells {int(m.group(1)) + 1}')
    edit(f'{folder}/synth/new.0/results.txt', r'^area ([0-9.]+)', lambda m: f'area {float(m.group(1)) + 7.2576:.3f}')
    results.append(('a forward input behind a buffer', 'not by a register', run_split(args, folder)))

    missed = 0
    # A fault counts as caught only where the run stops for the reason planted.
    for name, reason, (status, last) in results:
        caught = status != 0 and reason in last
        verdict = 'caught' if caught else 'MISSED'
        missed += not caught
        print(f'{verdict}: {name}: exit {status}: {last}')
    print(f'{len(results) - missed} caught, {missed} missed')
    sys.exit(1 if missed else 0)


if __name__ == '__main__':
    main()
