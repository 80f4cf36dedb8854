#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def blocks(text, kind):
    """Name and body of each 'kind (name) { ... }' group at any depth, braces balanced."""
    braces = re.compile(r"[{}]")
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        for brace in braces.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        yield match.group(1), text[match.end():brace.start()]


def expression(function):
    """A Liberty function as a Verilog expression."""
    text = re.sub(r"(\w+)'", r"!\1", function.strip())
    text = re.sub(r"\)\s*'", ")!", text)
    if "'" in text:
        raise ValueError(f"unsupported complement in '{function}'")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)
    return {"0": "1'b0", "1": "1'b1"}.get(text, text)


def edge(condition):
    """The event and the level test of an asynchronous clear or preset."""
    match = re.fullmatch(r"\s*(?:!\s*(\w+)|(\w+)\s*')\s*", condition)
    if match:
        pin = match.group(1) or match.group(2)
        return f"negedge {pin}", f"!{pin}"
    match = re.fullmatch(r"\s*(\w+)\s*", condition)
    if match:
        return f"posedge {match.group(1)}", match.group(1)
    raise ValueError(f"unsupported clear or preset '{condition}'")


def model(name, body):
    # A scan flop's test_cell group repeats its pins and holds a plain flop.
    for _, test_body in list(blocks(body, "test_cell")):
        body = body.replace(test_body, "")
    pins = []
    for pin, pin_body in blocks(body, "pin"):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
        function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
        pins.append((pin, direction, function.group(1) if function else None))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins if direction in ("input", "output")]

    # FLIP-FLOPS
    # Q changes one time unit after the edge, so that a register behind a longer clock path
    # of zero-delay buffers still takes the old value.
    for states, ff_body in blocks(body, "ff"):
        state, inverse = [word.strip() for word in states.split(",")]
        clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff_body).group(1)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
        events, tests = [f"posedge {clock.strip()}"], []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            found = re.search(rf"\b{kind}\s*:\s*\"([^\"]*)\"", ff_body)
            if found:
                event, test = edge(found.group(1))
                events.append(event)
                tests.append((test, value))
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  always @({' or '.join(events)})"]
        for index, (test, value) in enumerate(tests):
            lines.append(f"    {'if' if index == 0 else 'else if'} ({test.replace('!', '~')}) {state} <= #1 {value};")
        lines.append(f"    {'else ' if tests else ''}{state} <= #1 {expression(next_state)};")
    if re.search(r"\b(latch|statetable)\s*\(", body):
        raise ValueError(f"{name} is a latch or a state table: give it a model of its own")

    for pin, direction, function in pins:
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of the cells that a netlist uses, from Liberty.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--own", action="append", default=[], help="a model file of our own, whose modules are left out here")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = re.sub(r"/\*.*?\*/", "", Path(arguments.liberty).read_text(), flags=re.S)
    library = {name: body for name, body in blocks(text, "cell")}
    own = {name for path in arguments.own for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)}
    netlist = Path(arguments.netlist).read_text()
    used = sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s", netlist, re.M)) - own)

    missing = [name for name in used if name not in library]
    if missing:
        print(f"cell_models: no Liberty cell for {' '.join(missing)}", file=sys.stderr)
        return 1
    models = ["`timescale 1ns / 1ps", ""]
    for name in used:
        models += [model(name, library[name]), ""]
    Path(arguments.out).write_text("\n".join(models))
    print(f"cell_models: {len(used)} cells written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
