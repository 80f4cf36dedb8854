#!/usr/bin/env python3

import argparse
import re
import sys
import tkinter

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
PASSED_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_timing_derate", "set_driving_cell",
                   "set_load", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                   "set_clock_groups", "set_input_transition")


class SdcError(Exception):
    pass


def statements(path):
    """Lines of an SDC, with brackets and braces that span lines joined into one statement."""
    with open(path) as file:
        lines = file.read().split("\n")
    pending, start = "", 0
    for number, line in enumerate(lines, 1):
        if not pending:
            start = number
            if line.lstrip().startswith("#"):
                yield start, line
                continue
        pending = f"{pending} {line.strip()}" if pending else line.rstrip()
        if pending.strip() == "}":
            yield start, pending
            pending = ""
            continue
        depth = pending.count("[") - pending.count("]") + pending.count("{") - pending.count("}")
        if depth < 0:
            raise SdcError(f"{path}, line {number}: unbalanced brackets")
        if depth == 0 or pending.rstrip().endswith("{") and pending.lstrip().startswith("if "):
            yield start, pending
            pending = ""
    if pending:
        raise SdcError(f"{path}: the file ends inside a statement")


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        if file.readline().split() != ["clock", "mean"]:
            raise SdcError(f"{path}: not a table of mean clock arrivals")
        for number, line in enumerate(file, 2):
            fields = line.split()
            if len(fields) != 2:
                raise SdcError(f"{path}, line {number}: cannot read {line.strip()}")
            arrivals[fields[0]] = float(fields[1])
    return arrivals


def arrival(arrivals, clock, corner):
    if clock not in arrivals.get(corner, {}):
        raise SdcError(f"no mean arrival of {clock} at {corner}")
    return arrivals[corner][clock]


def bracket_groups(text):
    """Start and end of every bracketed command at the top level of a line."""
    depth, start = 0, None
    for index, char in enumerate(text):
        if char == "[":
            if depth == 0:
                start = index
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                yield start, index + 1


def resolve(text, tcl, numbers, where):
    """The line with its arithmetic ([expr], [format], [list]) and numeric variables worked out,
    so that the written file needs neither the grade nor the variables that it set."""
    pieces, last = [], 0
    for start, end in bracket_groups(text):
        words = text[start + 1:end - 1].split(None, 1)
        if not words or words[0] not in ("expr", "format", "list"):
            continue
        try:
            value = tcl.eval(text[start + 1:end - 1])
        except tkinter.TclError as error:
            raise SdcError(f"{where}: cannot evaluate {text[start:end]}: {error}")
        pieces += [text[last:start], f"{{{value}}}" if words[0] == "list" else value]
        last = end
    text = "".join(pieces) + text[last:]

    def number(found):
        name = found.group(1)
        if name not in numbers and tcl.eval(f"info exists {name}") == "1":
            value = tcl.eval(f"set {name}")
            if re.fullmatch(r"-?\d+(?:\.\d+)?", value):
                numbers[name] = value
        return numbers.get(name, found.group(0))
    return re.sub(r"\$(\w+)", number, text)


def interpreter(grade):
    """A Tcl interpreter for the constraints' arithmetic, with GRADE set only as asked."""
    tcl = tkinter.Tcl()
    tcl.eval("catch {unset ::env(GRADE)}")
    if grade is not None:
        tcl.eval(f"set ::env(GRADE) {grade}")
    return tcl


def translate(path, arrivals, grade=None):
    tcl = interpreter(grade)
    variables = {}
    derates = {}
    reference = None
    used = set()
    out = []
    inside_if = False
    skipping = False
    numbers = {}
    sourced = []
    for number, text in statements(path):
        where = f"{path}, line {number}"
        line = text.strip()

        # COMMENTS AND BLOCKS
        if not line:
            if out and out[-1]:
                out.append("")
            continue
        if line.startswith("#"):
            if re.fullmatch(r"# [A-Z0-9 ,_-]+(?: \([\w, ]+\))?", line):
                out.append(line)
            continue
        if line == "source /opt/signoff/sdc.tcl":
            continue
        match = re.fullmatch(r"source (\S+)", line)
        if match:
            try:
                tcl.eval(f"source {{{match.group(1)}}}")
            except tkinter.TclError as error:
                raise SdcError(f"{where}: {match.group(1)}: {error}")
            sourced.append(match.group(1))
            continue
        if re.fullmatch(r"if \{!\[info exists ::scan_enable_free\]\} \{", line):
            inside_if = True
            continue
        # The hand-off's -min delays are the hold corner's, so a bound kept for the other
        # corners is left out.
        if re.fullmatch(r'if \{\[info exists ::SIGNOFF_ROLE\] && \$::SIGNOFF_ROLE ne "fast"\} \{', line):
            skipping = True
            continue
        if line == "}" and skipping:
            skipping = False
            continue
        if skipping:
            continue
        if line == "}" and inside_if:
            inside_if = False
            continue

        # VARIABLES
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
        if match:
            reference = match.group(2)
            continue
        match = re.fullmatch(r"set (\w+) (\[get_ports \{[^{}]*\}\])", line)
        if match:
            variables[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
            continue
        match = re.fullmatch(r"set (\w+) (.+)", line)
        if match:
            value = resolve(match.group(2), tcl, numbers, where)
            if not re.fullmatch(r"-?\d+(?:\.\d+)?", value):
                raise SdcError(f"{where}: {match.group(1)} is not a number: {value}")
            tcl.eval(f"set {match.group(1)} {value}")
            numbers[match.group(1)] = value
            continue
        line = resolve(line, tcl, numbers, where)

        def expand(words):
            def value(found):
                if found.group(1) not in variables:
                    raise SdcError(f"{where}: unknown variable ${found.group(1)}")
                return variables[found.group(1)]
            return re.sub(r"\$(\w+)", value, words)

        # PORT DELAYS
        match = re.fullmatch(r"(set_input_delay|set_output_delay) \{\*\}\$outside((?: -(?:max|min))?) (-?\d+(?:\.\d+)?|\$\w+) (.+)", line)
        if match:
            command, bound, targets = match.group(1), match.group(2).strip(), expand(match.group(4))
            if match.group(3).startswith("$"):
                raise SdcError(f"{where}: unknown variable {match.group(3)}")
            delay = float(match.group(3))
            if reference is None:
                raise SdcError(f"{where}: a port delay before any at_mean_arrival")
            if set(derates) != {"early", "late"}:
                raise SdcError(f"{where}: a port delay before the early and late derates")
            # The reference register launches inputs on its late arrival for setup and its early
            # one for hold, and captures outputs the other way round.
            for side in ([bound] if bound else ["-max", "-min"]):
                corner = SETUP_CORNER if side == "-max" else HOLD_CORNER
                late = (command == "set_input_delay") == (side == "-max")
                latency = arrival(arrivals, reference, corner) * derates["late" if late else "early"]
                shifted = delay + latency if command == "set_input_delay" else delay - latency
                used.add((reference, corner))
                out.append(f"{command} -clock {reference} {side} {shifted:.3f} {targets}")
            continue
        match = re.fullmatch(r"set_timing_derate -(early|late) (\d+(?:\.\d+)?) -(cell|net)_delay", line)
        if match:
            side, factor = match.group(1), float(match.group(2))
            if derates.setdefault(side, factor) != factor:
                raise SdcError(f"{where}: the {side} derates of cells and nets differ, so the clock path has no single factor")
            out.append(line)
            continue
        if line.split()[0] in PASSED_COMMANDS and "{*}" not in line:
            out.append(expand(line))
            continue
        raise SdcError(f"{where}: cannot translate: {line}")
    if inside_if or skipping:
        raise SdcError(f"{path}: an if block is not closed")
    while out and not out[-1]:
        out.pop()
    for line in out:
        if not line.startswith("#") and re.search(r"\$|\[(?:expr|format|list)\b|\bsource\b|GRADE", line):
            raise SdcError(f"{path}: the written line still needs Tcl variables or files: {line}")
    return out, sorted(used), derates, sourced


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ["port", "direction", "setup", "hold"]:
            raise SdcError(f"{path}: not a table of port slacks")
        for number, line in enumerate(file, 2):
            fields = line.split()
            if len(fields) != 4:
                raise SdcError(f"{path}, line {number}: cannot read {line.strip()}")
            slacks[fields[0]] = {"direction": fields[1], "setup": fields[2], "hold": fields[3]}
    if not slacks:
        raise SdcError(f"{path}: no ports")
    return slacks


def compare(args):
    """Port slack under the hand-off constraints against sign-off's, at the corner whose check they fix.

    An input must match. An output may read worse by up to the derates' spread over the mean arrival,
    because sign-off's reference register shares part of its clock path with the launching register and
    earns that part back, while a clock port shares nothing.
    """
    reference, handoff = read_slacks(args.reference), read_slacks(args.handoff)
    derates = {}
    with open(args.sdc) as file:
        for line in file:
            match = re.match(r"set_timing_derate -(early|late) (\d+(?:\.\d+)?) ", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise SdcError(f"{args.sdc} has no early and late derates")
    arrivals = read_arrivals(args.arrivals)
    allowance = (derates["late"] - derates["early"]) * max(arrivals.values()) + args.tolerance

    problems, compared = [], 0
    worst = {"input": (0.0, ""), "output": (0.0, "")}
    if set(reference) != set(handoff):
        problems.append(f"the two tables name different ports: {sorted(set(reference) ^ set(handoff))[:5]}")
    for port in sorted(set(reference) & set(handoff)):
        old, new = reference[port][args.check], handoff[port][args.check]
        direction = reference[port]["direction"]
        if (old == "none") != (new == "none"):
            problems.append(f"{port}: {args.check} slack {old} under sign-off's constraints and {new} under the hand-off's")
            continue
        if old == "none":
            continue
        compared += 1
        difference = float(new) - float(old)
        if abs(difference) > abs(worst[direction][0]):
            worst[direction] = (difference, port)
        low = -args.tolerance if direction == "input" else -allowance
        if not low <= difference <= args.tolerance:
            problems.append(f"{port}: {args.check} slack {old} under sign-off's constraints and {new} under the hand-off's")
    for direction, (difference, port) in worst.items():
        print(f"{args.check} slack of {direction}s: largest difference {difference:+.4f} ns {port}")
    slacks = [(float(row[args.check]), port) for port, row in handoff.items() if row[args.check] != "none"]
    if slacks:
        lowest, port = min(slacks)
        print(f"worst {args.check} slack under the hand-off constraints: {lowest:+.4f} ns {port}")
        if lowest < 0:
            problems.append(f"{port} misses {args.check} by {-lowest:.4f} ns under the hand-off constraints")
    print(f"ports compared: {compared}; inputs within {args.tolerance} ns, outputs from -{allowance:.3f} to +{args.tolerance} ns")
    if compared == 0:
        problems.append("no port has a constrained path in both tables")
    for problem in problems[:20]:
        print(f"problem: {problem}")
    if len(problems) > 20:
        print(f"problem: and {len(problems) - 20} more")
    print("HANDOFF SDC MATCH" if not problems else "HANDOFF SDC MISMATCH")
    return 1 if problems else 0


def write(args):
    arrivals = {}
    for item in args.arrivals:
        corner, _, path = item.partition("=")
        arrivals[corner] = read_arrivals(path)
    lines, used, derates, sourced = translate(args.sdc, arrivals, args.grade)

    header = [f"# Generated by scripts/handoff_sdc.py from {args.sdc} and the mean clock arrivals of the views",
              "# under those constraints."]
    if args.grade is not None:
        header.append(f"# Speed grade {args.grade} MHz" + (f", with the periods that {', '.join(sourced)} gives it." if sourced
                                                           else ". These constraints name no period, so every grade has the same."))
    if args.head:
        with open(args.head) as file:
            extra = file.read().splitlines()
        if not extra or any(not line.startswith("#") for line in extra):
            raise SdcError(f"{args.head}: not a set of comment lines")
        header += extra
    header += [
              "# Port delays count from the clock edge at this block's clock port. Each holds the mean clock arrival",
              f"# at the registers, derated late ({derates['late']}) or early ({derates['early']}) as the check takes it: -max delays",
              f"# at {SETUP_CORNER} and -min delays at {HOLD_CORNER}. Mean arrivals (ns):"]
    clocks = sorted({clock for clock, _ in used})
    for corner, table in arrivals.items():
        header.append(f"#   {corner}: " + ", ".join(f"{clock} {arrival(arrivals, clock, corner):.3f}" for clock in clocks))
    lines += ["", "# CLOCK TREE", "set_propagated_clock [all_clocks]"]
    with open(args.out, "w") as file:
        file.write("\n".join(header + [""] + lines) + "\n")
    print(f"handoff sdc: {args.out}, {sum(1 for line in lines if line.startswith(('set_input_delay', 'set_output_delay')))} port delays")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints with every port budget as a number against the clock "
                                                 "port, or compare port slack under those and sign-off's constraints.")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--sdc", required=True, help="the constraints that sign-off read for this mode")
    writing.add_argument("--arrivals", action="append", required=True, metavar="CORNER=FILE",
                         help=f"mean clock arrivals at a corner; {SETUP_CORNER} and {HOLD_CORNER} are needed")
    writing.add_argument("--grade", help="speed grade whose periods the constraints take from GRADE")
    writing.add_argument("--head", help="comment lines for the head, such as the grade's sign-off verdict")
    writing.add_argument("--out", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--reference", required=True, help="port slacks under sign-off's constraints")
    comparing.add_argument("--handoff", required=True, help="port slacks under the hand-off constraints, same corner")
    comparing.add_argument("--check", choices=["setup", "hold"], required=True)
    comparing.add_argument("--sdc", required=True, help="the hand-off constraints, for their derates")
    comparing.add_argument("--arrivals", required=True, help="mean clock arrivals at this corner")
    comparing.add_argument("--tolerance", type=float, default=0.005, help="ns")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else compare(args)
    except (SdcError, OSError, ValueError) as error:
        print(f"handoff sdc: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
