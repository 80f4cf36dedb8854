#!/usr/bin/env python3
"""Finds the nets of a gate-level netlist that equal given functions of its registers.

    find_nets.py --netlist N.v --liberty L.lib --target NAME=EXPRESSION ...

Every register output, macro output and input port is a free variable, and every
combinational cell is evaluated on random words. A net matches a target when it equals the
target, or its complement, on every word. A match is a candidate only: the ECO's equivalence
proves the choice.
"""

import argparse
import random
import re
import sys

WORD_BITS = 4096
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")


def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = {"functions": {}, "inputs": [], "sequential": False}
                cells[match.group(1)] = cell
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].append(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and pin:
                cell["functions"][pin] = match.group(1)
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"(v\['[^']*'\])\s*'", r"(~\1)", text)
    return text.strip()


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    module = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    for cell, name, body in INSTANCE.findall(module):
        if cell in ("wire", "input", "output", "assign", "inout"):
            continue
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name.strip(), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--target", action="append", required=True, help="NAME=EXPRESSION over register nets, "
                        "Python syntax with & | ~ and names in q('net')")
    parser.add_argument("--bias", action="append", default=[], help="REGEX=P: nets that match are 1 with probability P")
    parser.add_argument("--bus", action="append", default=[], help="NAME=WIDTH=V1,V2,...: the bus NAME[WIDTH-1:0] "
                        "takes one of the values in each word")
    parser.add_argument("--scope", default="", help="report only nets whose driver's name starts with this")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    mask = (1 << WORD_BITS) - 1
    rng = random.Random(1)
    values = {}
    drivers = {}
    pending = []
    for cell, name, pins in instances:
        library = cells.get(cell)
        if library is None or library["sequential"] or not library["functions"]:
            for pin, net in pins.items():
                if net and (library is None or pin not in library["inputs"]):
                    values.setdefault(net, rng.getrandbits(WORD_BITS))
                    drivers.setdefault(net, (name, cell))
            continue
        pending.append((cell, name, pins, library))
    values["1'b0"] = 0
    values["1'b1"] = mask

    # Rare conditions, such as a full count or one decoded address, need weighted inputs.
    for bias in args.bias:
        pattern, probability = bias.rsplit("=", 1)
        for net in values:
            if re.fullmatch(pattern, net):
                word = 0
                for bit in range(WORD_BITS):
                    if rng.random() < float(probability):
                        word |= 1 << bit
                values[net] = word
    for bus in args.bus:
        name, width, choices = bus.split("=")
        choices = [int(choice, 0) for choice in choices.split(",")]
        # Half the words take a listed value and half any value, so that a net which agrees
        # only on the listed values is not taken for a match.
        picks = [rng.choice(choices) if rng.random() < 0.5 else rng.getrandbits(int(width)) for _ in range(WORD_BITS)]
        for bit in range(int(width)):
            net = f"{name}[{bit}]"
            if net not in values:
                sys.exit(f"find_nets: no net {net}")
            values[net] = sum(1 << index for index, pick in enumerate(picks) if pick >> bit & 1)

    # Input ports and any net that no cell drives are free too.
    driven = {pins.get(pin) for cell, name, pins, library in pending for pin in library["functions"]}
    for cell, name, pins, library in pending:
        for pin in library["inputs"]:
            net = pins.get(pin, "")
            if net and net not in driven and net not in values:
                values[net] = rng.getrandbits(WORD_BITS)
                drivers[net] = ("port or undriven", "")

    compiled = {}
    loads = {}
    for cell, name, pins, library in pending:
        for pin in library["inputs"]:
            loads.setdefault(pins.get(pin, ""), []).append(name)
    order = []
    ready = set(values)
    waiting = {}
    remaining = {}
    for index, (cell, name, pins, library) in enumerate(pending):
        inputs = [pins.get(pin, "") for pin in library["inputs"]]
        missing = {net for net in inputs if net not in ready}
        remaining[index] = len(missing)
        for net in missing:
            waiting.setdefault(net, []).append(index)
    queue = [index for index, count in remaining.items() if count == 0]
    while queue:
        index = queue.pop()
        order.append(index)
        cell, name, pins, library = pending[index]
        for pin in library["functions"]:
            net = pins.get(pin)
            if net and net not in ready:
                ready.add(net)
                for other in waiting.pop(net, []):
                    remaining[other] -= 1
                    if remaining[other] == 0:
                        queue.append(other)
    if len(order) != len(pending):
        stuck = [pending[i][1] for i in range(len(pending)) if i not in set(order)][:5]
        sys.exit(f"find_nets: {len(pending) - len(order)} cells left unevaluated (a loop or an undriven net), such as {stuck}")

    for index in order:
        cell, name, pins, library = pending[index]
        variables = {pin: values.get(pins.get(pin, ""), 0) for pin in library["inputs"]}
        for pin, function in library["functions"].items():
            net = pins.get(pin)
            if not net:
                continue
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(function), cell, "eval")
            values[net] = eval(compiled[key], {}, {"v": variables}) & mask
            drivers[net] = (name, cell)

    def q(net):
        if net not in values:
            sys.exit(f"find_nets: no net {net}")
        return values[net]

    for target in args.target:
        label, expression = target.split("=", 1)
        wanted = eval(expression, {"q": q}) & mask
        ones = bin(wanted).count("1")
        print(f"target {label} (ones in {ones} of {WORD_BITS} words)")
        if ones == 0 or ones == WORD_BITS:
            print(f"  constant on every word, too rare to match; weight the inputs")
            continue
        for net, value in values.items():
            if value == wanted or value == (~wanted & mask):
                name, cell = drivers.get(net, ("?", "?"))
                if args.scope and not name.startswith(args.scope):
                    continue
                print(f"  {'equal' if value == wanted else 'complement'} {net} driven by {name} ({cell}), {len(loads.get(net, []))} loads")


if __name__ == "__main__":
    main()
