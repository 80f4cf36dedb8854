"""Mutants of the RTL lines that the ECO's patch adds or changes in allier_regs.sv.

    python3 eco/mutants.py draw --src build/eco/src --patch eco/det_overflow.patch --out build/eco/mutants
    python3 eco/mutants.py judge --out build/eco/mutants

draw reads the patch's hunks of rtl/allier_regs.sv, checks that the patched copy SRC holds
their new side at their lines, and draws from the added lines:

* each operand of each condition (the top-level operands of a conjunction, and those of a
  negated conjunction inside it) inverted, stuck at 0 and stuck at 1; the reset condition
  is left to the lost-reset mutant;
* the branches of one if / else-if chain swapped, so that the later one takes priority;
* the value assigned under the reset inverted (lost reset);
* the new register stuck at 0 and at 1 where a read concatenation takes it.

Each mutant is a copy of SRC with one edit under OUT/NAME, beside an unmutated copy OUT/base.
OUT/names.txt lists the folders for make, which runs the patched saturation run in each and
leaves OUT/NAME/saturation.log. judge writes OUT/mutants.csv (name, change, verdict) and
fails if the base run does not pass, if a mutant survives, or if a run gave no verdict.
"""

import argparse
import csv
import pathlib
import re
import shutil
import sys

TARGET = "rtl/allier_regs.sv"
LOG = "saturation.log"


def hunks(patch_text, name):
    """(new start line, [(tag, text)]) for each hunk of file name, tags ' ', '+', '-'."""
    result = []
    current = None
    in_file = False
    for line in patch_text.splitlines():
        if line.startswith("diff "):
            in_file = line.endswith(" b/" + name)
            current = None
            continue
        if not in_file or line.startswith("--- ") or line.startswith("+++ "):
            continue
        match = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", line)
        if match:
            current = (int(match.group(1)), [])
            result.append(current)
        elif current is not None and line[:1] in (" ", "+", "-"):
            current[1].append((line[0], line[1:]))
        elif current is not None and line == "":
            current[1].append((" ", ""))
    return result


def added_lines(patch_text, lines):
    """Indexes into lines (0-based) of the added lines, after checking each hunk's new side."""
    found = []
    for start, body in hunks(patch_text, TARGET):
        index = start - 1
        for tag, text in body:
            if tag == "-":
                continue
            if index >= len(lines) or lines[index] != text:
                sys.exit(f"mutants: {TARGET} of the patched copy differs from the patch at line {index + 1};"
                         " remake it with: rm -f build/eco/src/.applied && make eco-src")
            if tag == "+":
                found.append(index)
            index += 1
    if not found:
        sys.exit(f"mutants: the patch adds no line to {TARGET}")
    return found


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
    """(path name, mutated operand list) for every operand, nested negated conjunctions included."""
    for i, operand in enumerate(operands):
        for kind, text in (("inv", invert(operand)), ("0", "1'b0"), ("1", "1'b1")):
            yield slug(operand), kind, operand, operands[:i] + [text] + operands[i + 1:]
        inner = negated_group(operand)
        inner_ops = split_and(inner) if inner is not None else None
        if inner_ops:
            for name, kind, original, mutated in operand_mutants(inner_ops):
                text = "!(" + " && ".join(mutated) + ")"
                yield name, kind, original, operands[:i] + [text] + operands[i + 1:]


KIND_TEXT = {"inv": "inverted", "0": "stuck at 0", "1": "stuck at 1"}
CONDITION = re.compile(r"^(\s*(?:end else )?if \()(.*)(\) begin)$")
ASSIGN = re.compile(r"^(\s*)(\w+)(\s*<=\s*)1'b([01]);$")


def draw(lines, added):
    """[(name, change, {index: new line})] for the added lines."""
    mutants = []
    added_set = set(added)
    registers = [m.group(1) for i in added for m in [re.match(r"^\s*logic\s+(\w+);", lines[i])] if m]

    # Conditions, named by the value that their branch assigns
    branches = []
    for i in added:
        match = CONDITION.match(lines[i])
        if not match:
            continue
        head, condition, tail = match.groups()
        body = ASSIGN.match(lines[i + 1]) if i + 1 in added_set else None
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
            mutants.append((f"{role}_{name}_{kind}", f"{role} condition: {original} {KIND_TEXT[kind]}",
                            {i: new}))

    # Branches of one chain swapped: each 'end else if' branch with a one-line body
    chain = [(i, role) for i, role in branches if lines[i].lstrip().startswith("end else if")
             and i + 1 in added_set and ASSIGN.match(lines[i + 1])]
    for (a, role_a), (b, role_b) in zip(chain, chain[1:]):
        if b == a + 2:
            mutants.append((f"swap_{role_a}_{role_b}", f"{role_a} and {role_b} branches swapped ({role_b} first)",
                            {a: lines[b], a + 1: lines[b + 1], b: lines[a], b + 1: lines[a + 1]}))

    # The new register where a read concatenation takes it
    for i in added:
        for register in registers:
            if re.search(r"=\s*\{[^}]*\b" + register + r"\b", lines[i]) and "<=" not in lines[i]:
                for value in "01":
                    new = re.sub(r"\b" + register + r"\b", f"1'b{value}", lines[i])
                    mutants.append((f"read_{register}_{value}", f"read of {register} stuck at {value}", {i: new}))

    names = [name for name, _, _ in mutants]
    duplicates = {name for name in names if names.count(name) > 1}
    if duplicates:
        sys.exit(f"mutants: names drawn twice: {sorted(duplicates)}")
    return mutants


def copy_src(src, folder):
    shutil.copytree(src, folder, ignore=shutil.ignore_patterns("__pycache__", ".applied"))


def command_draw(args):
    lines = (args.src / TARGET).read_text().split("\n")
    added = added_lines(args.patch.read_text(), lines)
    mutants = draw(lines, added)
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    copy_src(args.src, args.out / "base")
    rows = []
    for name, change, edits in mutants:
        folder = args.out / name
        copy_src(args.src, folder)
        text = list(lines)
        for index, new in edits.items():
            if text[index] == new:
                sys.exit(f"mutants: {name} changes nothing")
            text[index] = new
        (folder / TARGET).write_text("\n".join(text))
        changed = [k for k, (old, new) in enumerate(zip(lines, text)) if old != new]
        if sorted(changed) != sorted(edits):
            sys.exit(f"mutants: {name} changed lines {changed}, expected {sorted(edits)}")
        rows.append((name, change, " | ".join(f"{k + 1}: {text[k].strip()}" for k in sorted(edits))))
    (args.out / "names.txt").write_text("\n".join(["base"] + [row[0] for row in rows]) + "\n")
    with open(args.out / "drawn.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "change", "edit"])
        writer.writerows(rows)
    print(f"mutants: {len(rows)} drawn from {len(added)} added lines of {TARGET}, in {args.out}")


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
    print(f"{'base':<{width}}  unmutated                                         {base}")
    for name, change, state in rows:
        print(f"{name:<{width}}  {change:<48}  {state:<8}  {first_error(args.out / name / LOG)[:90]}")
    caught = sum(state == "caught" for _, _, state in rows)
    print(f"mutants: {caught} of {len(rows)} caught, base run {base}; table in {args.out / 'mutants.csv'}")
    if base != "pass":
        print("mutants: the unmutated patched copy does not pass the saturation run", file=sys.stderr)
        return 1
    if bad:
        print(f"mutants: not caught: {' '.join(bad)}", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("draw")
    p.add_argument("--src", required=True, type=pathlib.Path)
    p.add_argument("--patch", required=True, type=pathlib.Path)
    p.add_argument("--out", required=True, type=pathlib.Path)
    p = sub.add_parser("judge")
    p.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    if args.command == "draw":
        command_draw(args)
        return 0
    return command_judge(args)


if __name__ == "__main__":
    sys.exit(main())
