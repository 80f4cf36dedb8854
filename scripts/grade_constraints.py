"""Writes a release's SDC at another clock period, with the budgets that follow from the period."""
import argparse
import re
import sys

UNCERTAINTY = 0.22

# Outside allowance of each tile port group (ns): the budget is the period less the setup
# uncertainty and the allowance.
TILE_ALLOWANCES = {
    "chain_inputs": 3.70,
    "chain_outputs": 2.30,
    "scan_in": 3.70,
    "scan_out": 2.30,
    "corner_inputs": 1.50,
    "corner_outputs": 1.50,
    "control": 3.50,
}

# The line of each budget, keyed by a pattern in which VALUE stands for the number.
TILE_LINES = {
    "chain_inputs": r"set_input_delay {\*}\$outside -max VALUE \$chain_inputs",
    "chain_outputs": r"set_output_delay {\*}\$outside -max VALUE \$chain_outputs",
    "scan_in": r"set_input_delay {\*}\$outside -max VALUE \[get_ports {scan_in\[\*\]}\]",
    "scan_out": r"set_output_delay {\*}\$outside -max VALUE \[get_ports {scan_out\[\*\]}\]",
    "corner_inputs": r"set_input_delay {\*}\$outside -max VALUE \[get_ports {cp_rsp_valid",
    "corner_outputs": r"set_output_delay {\*}\$outside -max VALUE \[get_ports {cp_req_valid",
    "control": r"set_input_delay {\*}\$outside -max VALUE \[get_ports {rst_n scan_en}\]",
}

# The top's scan ports keep a quarter of their clock's period.
TOP_LINES = {
    "core_scan_in": (r"set_input_delay {\*}\$outside -max VALUE \$core_scan_in", 0.25, 1),
    "core_scan_out": (r"set_output_delay {\*}\$outside -max VALUE \$core_scan_out", 0.25, 1),
    "config_scan_in": (r"set_input_delay {\*}\$outside -max VALUE \[get_ports {scan_in\[7\]}\]", 0.25, 2),
    "config_scan_out": (r"set_output_delay {\*}\$outside -max VALUE \[get_ports {scan_out\[7\]}\]", 0.25, 2),
}

NUMBER = r"(\d+\.\d+)"


def number(value):
    text = f"{value:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def replace(text, pattern, old, new, label):
    """Replaces the one line that matches, after checking that it holds the old value."""
    regex = re.compile(pattern.replace("VALUE", NUMBER))
    found = list(regex.finditer(text))
    if len(found) != 1:
        sys.exit(f"grade constraints: {label}: {len(found)} lines match, one expected")
    match = found[0]
    if abs(float(match.group(1)) - old) > 5e-4:
        sys.exit(f"grade constraints: {label}: {match.group(1)} in the SDC, {number(old)} from the period")
    return text[:match.start(1)] + number(new) + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--period", type=float, required=True, help="clk period (ns)")
    parser.add_argument("sdc", help="the release's SDC, or - for standard input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = sys.stdin.read() if args.sdc == "-" else open(args.sdc).read()
    clock = re.compile(r"create_clock -name clk -period " + NUMBER)
    found = clock.findall(text)
    if len(found) != 1:
        sys.exit(f"grade constraints: {len(found)} clk definitions, one expected")
    old_period = float(found[0])
    text = clock.sub(f"create_clock -name clk -period {number(args.period)}", text)
    changes = [("clk period", old_period, args.period)]

    if args.level == "tile":
        if "$chain_inputs" in text:
            for label, pattern in TILE_LINES.items():
                allowance = TILE_ALLOWANCES[label]
                old = old_period - UNCERTAINTY - allowance
                new = args.period - UNCERTAINTY - allowance
                text = replace(text, pattern, old, new, label)
                changes.append((label, old, new))
    else:
        config = re.compile(r"create_clock -name cfg_clk -period " + NUMBER + r" -waveform {0\.00 " + NUMBER + "}")
        found = config.findall(text)
        if len(found) != 1:
            sys.exit(f"grade constraints: {len(found)} cfg_clk definitions, one expected")
        period, high = (float(value) for value in found[0])
        if abs(period - 2 * old_period) > 5e-4 or abs(high - old_period) > 5e-4:
            sys.exit(f"grade constraints: cfg_clk is {period} ns high for {high} ns, not twice clk")
        text = config.sub(f"create_clock -name cfg_clk -period {number(2 * args.period)} -waveform "
                          f"{{0.00 {number(args.period)}}}", text)
        changes.append(("cfg_clk period", period, 2 * args.period))
        if "$core_scan_in" in text:
            for label, (pattern, share, ratio) in TOP_LINES.items():
                old = old_period * ratio * share
                new = args.period * ratio * share
                text = replace(text, pattern, old, new, label)
                changes.append((label, old, new))

    with open(args.out, "w") as file:
        file.write(text)
    for label, old, new in changes:
        print(f"{args.out}: {label} {number(old)} -> {number(new)}")


if __name__ == "__main__":
    main()
