#!/usr/bin/env python3

import argparse
import csv
import pathlib
import re
import shutil
import sys

TARGET = "allier_regs.sv"
FLAG = "det_overflow"
LOG = "saturation.log"

KIND_TEXT = {"inv": "inverted", "0": "stuck at 0", "1": "stuck at 1"}
CONDITION = re.compile(r"^(\s*(?:end else )?if \()(.*)(\) begin)$")
ASSIGN = re.compile(r"^(\s*)(\w+)(\s*<=\s*)1'b([01]);$")


# FLAG LINES
def flag_lines(lines):
    """Indexes (0-based) of the lines that name the flag, and of every line of the block that
    assigns it, from its always_ff to the end that closes it."""
    found = set()
    for index, line in enumerate(lines):
        if re.search(r"\b" + FLAG + r"\b", line):
            found.add(index)
    for index, line in enumerate(lines):
        if not re.search(r"\b" + FLAG + r"\s*<=", line):
            continue
        start = index
        while start >= 0 and not lines[start].lstrip().startswith("always_ff"):
            start -= 1
        if start < 0:
            sys.exit(f"flag_mutants: no always_ff above line {index + 1}")
        depth = 0
        end = start
        while end < len(lines):
            depth += len(re.findall(r"\bbegin\b", lines[end]))
            depth -= len(re.findall(r"\bend\b", lines[end]))
            if depth == 0 and end > start:
                break
            end += 1
        if end == len(lines):
            sys.exit(f"flag_mutants: the block from line {start + 1} does not close")
        found.update(range(start, end + 1))
    if not found:
        sys.exit(f"flag_mutants: {TARGET} does not name {FLAG}")
    return sorted(found)


# CONDITIONS
def split_and(text):
    """Top-level operands of a && chain, or None when text is not one."""
    parts = []
    depth = 0
    last = 0
    i = 0
    while i < len(text):
        c = text[i]
        if c in "([{":
            depth += 1
        elif c in ")]}":
            depth -= 1
        elif depth == 0 and text.startswith("&&", i):
            parts.append(text[last:i].strip())
            last = i + 2
            i += 1
        i += 1
    parts.append(text[last:].strip())
    return parts if len(parts) > 1 else None


def negated_group(operand):
    """The inside of !( ... ) when operand is exactly that, else None."""
    if not operand.startswith("!(") or not operand.endswith(")"):
        return None
    depth = 0
    for i, c in enumerate(operand[1:], 1):
        depth += c == "("
        depth -= c == ")"
        if depth == 0 and i != len(operand) - 1:
            return None
    return operand[2:-1]


def slug(text):
    text = text.replace("&&", " ").replace("!", " not ").replace("&", " all ")
    text = re.sub(r"\[(\d+)\]", r" \1 ", text)
    return "_".join(re.findall(r"[A-Za-z0-9]+", text))


def invert(operand):
    inner = negated_group(operand)
    if inner is not None:
        return f"({inner})"
    return f"!{operand}" if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", operand) else f"!({operand})"


def operand_mutants(operands):
    """(name, kind, operand, mutated operand list) for every operand, nested negated
    conjunctions included."""
    for i, operand in enumerate(operands):
        for kind, text in (("inv", invert(operand)), ("0", "1'b0"), ("1", "1'b1")):
            yield slug(operand), kind, operand, operands[:i] + [text] + operands[i + 1:]
        inner = negated_group(operand)
        inner_operands = split_and(inner) if inner is not None else None
        if inner_operands:
            for name, kind, original, mutated in operand_mutants(inner_operands):
                text = "!(" + " && ".join(mutated) + ")"
                yield name, kind, original, operands[:i] + [text] + operands[i + 1:]


# DRAW
def draw(lines, chosen):
    """[(name, change, {index: new line})] over the chosen lines."""
    mutants = []
    chosen_set = set(chosen)

    # Conditions, named by the value that their branch assigns to the flag
    branches = []
    for i in chosen:
        match = CONDITION.match(lines[i])
        if not match:
            continue
        head, condition, tail = match.groups()
        body = ASSIGN.match(lines[i + 1]) if i + 1 in chosen_set else None
        if re.fullmatch(r"!\s*rst_n", condition.strip()):
            if body:
                value = "1" if body.group(4) == "0" else "0"
                mutants.append(("reset_inverted", f"reset value of {body.group(2)} inverted (lost reset)",
                                {i + 1: f"{body.group(1)}{body.group(2)}{body.group(3)}1'b{value};"}))
            continue
        role = {"1": "set", "0": "clear"}.get(body.group(4), f"line{i + 1}") if body else f"line{i + 1}"
        branches.append((i, role))
        operands = split_and(condition) or [condition.strip()]
        for name, kind, original, mutated in operand_mutants(operands):
            new = head + " && ".join(mutated) + tail
            mutants.append((f"{role}_{name}_{kind}", f"{role} condition: {original} {KIND_TEXT[kind]}", {i: new}))

    # Neighbouring 'end else if' branches with one-line bodies swapped
    chain = [(i, role) for i, role in branches if lines[i].lstrip().startswith("end else if")
             and i + 1 in chosen_set and ASSIGN.match(lines[i + 1])]
    for (a, role_a), (b, role_b) in zip(chain, chain[1:]):
        if b == a + 2:
            mutants.append((f"swap_{role_a}_{role_b}", f"{role_a} and {role_b} branches swapped ({role_b} first)",
                            {a: lines[b], a + 1: lines[b + 1], b: lines[a], b + 1: lines[a + 1]}))

    # The flag stuck where a read concatenation takes it
    for i in chosen:
        if re.search(r"=\s*\{[^}]*\b" + FLAG + r"\b", lines[i]) and "<=" not in lines[i]:
            for value in "01":
                new = re.sub(r"\b" + FLAG + r"\b", f"1'b{value}", lines[i])
                mutants.append((f"read_{FLAG}_{value}", f"read of {FLAG} stuck at {value}", {i: new}))

    names = [name for name, _, _ in mutants]
    duplicates = {name for name in names if names.count(name) > 1}
    if duplicates:
        sys.exit(f"flag_mutants: names drawn twice: {sorted(duplicates)}")
    if not mutants:
        sys.exit(f"flag_mutants: nothing drawn from the flag's lines of {TARGET}")
    return mutants


def copy_rtl(rtl, folder):
    shutil.copytree(rtl, folder / "rtl", ignore=shutil.ignore_patterns("__pycache__"))


def command_draw(args):
    lines = (args.rtl / TARGET).read_text().split("\n")
    chosen = flag_lines(lines)
    mutants = draw(lines, chosen)
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    copy_rtl(args.rtl, args.out / "base")
    rows = []
    for name, change, edits in mutants:
        folder = args.out / name
        copy_rtl(args.rtl, folder)
        text = list(lines)
        for index, new in edits.items():
            if text[index] == new:
                sys.exit(f"flag_mutants: {name} changes nothing")
            text[index] = new
        (folder / "rtl" / TARGET).write_text("\n".join(text))
        changed = [k for k, (old, new) in enumerate(zip(lines, text)) if old != new]
        if sorted(changed) != sorted(edits):
            sys.exit(f"flag_mutants: {name} changed lines {changed}, expected {sorted(edits)}")
        rows.append((name, change, " | ".join(f"{k + 1}: {text[k].strip()}" for k in sorted(edits))))
    (args.out / "names.txt").write_text("\n".join(["base"] + [row[0] for row in rows]) + "\n")
    with open(args.out / "drawn.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "change", "edit"])
        writer.writerows(rows)
    spans = []
    for k in chosen:
        if spans and spans[-1][1] == k:
            spans[-1][1] = k + 1
        else:
            spans.append([k + 1, k + 1])
    text = ", ".join(f"{a}" if a == b else f"{a} to {b}" for a, b in spans)
    print(f"flag_mutants: {len(rows)} drawn from lines {text} of {args.rtl / TARGET}, in {args.out}")


# JUDGE
def verdict(log):
    if not log.exists():
        return "no run"
    text = log.read_text(errors="replace")
    if re.search(r"^BENCH PASS", text, re.M):
        return "pass"
    if re.search(r"^BENCH FAIL", text, re.M):
        return "fail"
    return "no verdict"


def first_error(log):
    if not log.exists():
        return ""
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR"):
            return line
    return ""


def command_judge(args):
    with open(args.out / "drawn.csv", newline="") as handle:
        drawn = list(csv.DictReader(handle))
    base = verdict(args.out / "base" / LOG)
    rows = []
    bad = []
    for row in drawn:
        result = verdict(args.out / row["name"] / LOG)
        state = {"fail": "caught", "pass": "survivor"}.get(result, result)
        rows.append((row["name"], row["change"], state))
        if state != "caught":
            bad.append(row["name"])
    with open(args.out / "mutants.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "change", "verdict"])
        writer.writerows(rows)
    width = max(len(name) for name, _, _ in rows)
    print(f"{'base':<{width}}  {'unmutated':<48}  {base}")
    for name, change, state in rows:
        print(f"{name:<{width}}  {change:<48}  {state:<8}  {first_error(args.out / name / LOG)[:90]}")
    caught = sum(state == "caught" for _, _, state in rows)
    print(f"flag mutants: {caught} of {len(rows)} caught, base run {base}; table in {args.out / 'mutants.csv'}")
    if base != "pass":
        print("flag_mutants: the unmutated RTL does not pass the saturation run", file=sys.stderr)
        return 1
    if bad:
        print(f"flag_mutants: not caught: {' '.join(bad)}", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--rtl", required=True, type=pathlib.Path)
    draw_parser.add_argument("--out", required=True, type=pathlib.Path)
    judge_parser = sub.add_parser("judge")
    judge_parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    if args.command == "draw":
        command_draw(args)
        return 0
    return command_judge(args)


if __name__ == "__main__":
    sys.exit(main())
