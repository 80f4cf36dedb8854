#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "scan_shift")

# The top may be handed off from an open sign-off when every open item is a fault of the
# sign-off command ('tool:') or a goal missed after three attempts, given in the form
# "Three attempts: (1) ... (2) ... (3) ...". The tile must pass.
OPEN_LEVELS = ("allier_top",)
ATTEMPTS_MARK = "Three attempts:"


class ManifestError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def classify(name, level):
    """View, and corner or mode, of a hand-off file from its name."""
    fixed = {f"{level}.gds": ("GDS", ""), f"{level}.v": ("netlist", ""), f"{level}_supply.v": ("netlist with supply pins", ""),
             f"{level}.lef": ("LEF abstract", ""), f"{level}_spares.csv": ("spare list", "")}
    if name in fixed:
        return fixed[name]
    match = re.fullmatch(rf"{re.escape(level)}_(\w+)\.(lib|spef|sdc)", name)
    if match:
        tag, kind = match.groups()
        if kind in ("lib", "spef") and tag in CORNERS:
            return ("Liberty" if kind == "lib" else "SPEF"), tag
        if kind == "sdc" and tag in MODES:
            return "SDC", tag
    raise ManifestError(f"{level}/{name}: not a hand-off view")


def corner_problems(path, level, corner):
    """A Liberty view must name its corner and carry that corner's voltage and temperature."""
    match = re.fullmatch(r"\w+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    voltage, temperature = float(f"{match.group(1)}.{match.group(2)}"), float(match.group(4)) * (-1 if match.group(3) else 1)
    with open(path) as file:
        head = "".join(line for _, line in zip(range(60), file))
    found = {key: re.search(pattern, head) for key, pattern in
             [("library", r"library\s*\(\s*(\S+?)\s*\)"), ("voltage", r"nom_voltage\s*:\s*([-\d.]+)"),
              ("temperature", r"nom_temperature\s*:\s*([-\d.]+)")]}
    problems = [f"{path}: no {key} in its head" for key, value in found.items() if value is None]
    if problems:
        return problems
    if found["library"].group(1) != f"{level}_{corner}":
        problems.append(f"{path}: library {found['library'].group(1)}, not {level}_{corner}")
    if abs(float(found["voltage"].group(1)) - voltage) > 1e-6 or abs(float(found["temperature"].group(1)) - temperature) > 1e-6:
        problems.append(f"{path}: {found['voltage'].group(1)} V and {found['temperature'].group(1)} C, not the corner's")
    return problems


def read_used(path):
    """Instance and use of each spare that an ECO wired into logic."""
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if not reader.fieldnames or "instance" not in reader.fieldnames or "use" not in reader.fieldnames:
            raise ManifestError(f"{path}: not a list of used spares")
        used = {row["instance"]: row["use"] for row in reader}
    if not used:
        raise ManifestError(f"{path}: no used spare")
    return used


def write_spares(def_file, out, used=None):
    """The spare cells of a DEF with their cell, origin, orientation and cluster, and the use of
    each one that an ECO took."""
    with open(def_file) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        raise ManifestError(f"{def_file}: no UNITS line or no COMPONENTS section")
    dbu = float(units.group(1))
    place = re.compile(r"^\s*-\s+(spare_(\d+)_\w+)\s+(\S+)\s+\+\s*(FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    rows = []
    for statement in section.group(1).split(";"):
        found = place.match(statement)
        if found:
            name, cluster, cell, status, x, y, orient = found.groups()
            if status != "FIXED":
                raise ManifestError(f"{def_file}: spare {name} is {status}, not FIXED")
            row = f"{name},{cell},{int(x) / dbu:.3f},{int(y) / dbu:.3f},{orient},{int(cluster)}"
            if used is not None:
                row += "," + used.get(name, "")
            rows.append(row)
        elif re.match(r"\s*-\s+spare_", statement):
            raise ManifestError(f"{def_file}: spare component not understood: {statement.strip()[:80]}")
    if not rows:
        raise ManifestError(f"{def_file}: no spare cells")
    if used is not None:
        listed = {row.split(",", 1)[0] for row in rows}
        missing = sorted(set(used) - listed)
        if missing:
            raise ManifestError(f"{def_file}: used spares not in the layout: {', '.join(missing[:5])}")
    with open(out, "w") as file:
        file.write("instance,cell,x_um,y_um,orient,cluster" + (",use" if used is not None else "") + "\n")
        file.write("\n".join(rows) + "\n")
    return len(rows)


def read_run(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise ManifestError(f"{folder}: no report.json, so the sign-off verdict is unknown")
    data = json.loads(report.read_text())
    for key in ("verdict", "name", "inputs"):
        if key not in data:
            raise ManifestError(f"{report}: no '{key}'")
    return data, digest(report)


def attempts_named(reason):
    """Number of attempts enumerated as (1), (2), ... after the mark, counted up to the first
    gap in the numbering, and each with some text of its own."""
    if ATTEMPTS_MARK not in reason:
        return None
    tail = reason.split(ATTEMPTS_MARK, 1)[1]
    parts = re.split(r"\((\d+)\)", tail)
    count = 0
    for number, body in zip(parts[1::2], parts[2::2]):
        if int(number) != count + 1 or not re.sub(r"\band\b|[\s,;.]", "", body):
            break
        count += 1
    return count


def open_items(run):
    """Check, item and pending reason of every item that did not pass, and the open checks
    that name no such item."""
    checks = run.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise ManifestError(f"sign-off run of {run['name']}: no checks in its report")
    items, unnamed = [], []
    for check, result in checks.items():
        failed = [item for item in result.get("items", []) if item.get("status") != "pass"]
        for item in failed:
            reason = " ".join(str(item.get("pending", "")).split())
            items.append((check, item.get("name", "?"), item.get("status", "?"), reason))
        if result.get("status") not in ("pass", "n/a") and not failed:
            unnamed.append((check, result.get("status", "?")))
    return items, unnamed


def judge_verdict(name, run, run_folder, run_name):
    """Head lines and problems of one level's sign-off verdict."""
    problems = []
    if run["name"] != run_name:
        problems.append(f"{run_folder} is the sign-off run of {run['name']}, not of {run_name}")
    verdict = run["verdict"]
    if verdict == "PASS":
        return [], problems
    if verdict != "OPEN" or name not in OPEN_LEVELS:
        must = "not PASS" if name not in OPEN_LEVELS else "neither PASS nor OPEN on accepted items"
        problems.append(f"{name}: the sign-off run {run_folder} gave SIGNOFF {verdict}, {must}")
        return [], problems

    items, unnamed = open_items(run)
    for check, status in unnamed:
        problems.append(f"{name}: check {check} is {status} and names no open item")
    if run.get("not_run"):
        problems.append(f"{name}: checks not run: {', '.join(map(str, run['not_run']))}")
    if not items:
        problems.append(f"{name}: SIGNOFF OPEN with no open item")
    head = [f"# {name}: {len(items)} open items, which hand-off accepts only as faults of sign-off ('tool:') "
            f"or as goals missed after three attempts"]
    for check, item, status, reason in items:
        where = f"{name}: {check}/{item} ({status})"
        attempts = attempts_named(reason)
        if not reason:
            problems.append(f"{where}: no pending reason")
        elif reason.startswith("tool:"):
            pass
        elif attempts is None:
            problems.append(f"{where}: pending reason neither starts with 'tool:' nor names three attempts "
                            f"as '{ATTEMPTS_MARK} (1) ... (2) ... (3) ...': {reason[:100]}")
        elif attempts < 3:
            problems.append(f"{where}: pending reason names {attempts} of its three attempts in the form "
                            f"'(1) ... (2) ... (3) ...': {reason[reason.index(ATTEMPTS_MARK):][:100]}")
        elif check != "goals":
            problems.append(f"{where}: three attempts stand only for a goal, not for an item of {check}")
        head.append(f"# {name}: open {check}/{item}: {reason or 'no pending reason'}")
    return head, problems


def check_verdicts(levels, run_names):
    """The verdict rule alone, on sign-off reports without layouts or views."""
    problems = []
    for name, run_folder in levels:
        try:
            run, report_digest = read_run(run_folder)
            print(f"# {name}: sign-off run {run_folder} (report.json sha256 {report_digest[:16]}), SIGNOFF {run['verdict']}")
            head, found = judge_verdict(name, run, run_folder, run_names.get(name, name))
        except (ManifestError, OSError, ValueError) as error:
            head, found = [], [str(error)]
        for line in head:
            print(line)
        problems += found
    for problem in problems:
        print(f"problem: {problem}")
    print(f"HANDOFF VERDICT {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="List every hand-off file with its level, corner or mode, and the sign-off run "
                                                 "that passed its layout.")
    parser.add_argument("--handoff", help="folder with one subfolder per level")
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "RUN", "DEF"),
                        help="a level, its sign-off run folder, and the DEF that its views were written from")
    parser.add_argument("--verdict", nargs=2, action="append", default=[], metavar=("NAME", "RUN"),
                        help="judge only the verdict of a level's sign-off run, and write no manifest")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=SOURCE",
                        help="a hand-off file written from a file that sign-off read, such as an SDC from the constraints")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head, such as a check's setting")
    parser.add_argument("--run-name", action="append", default=[], metavar="LEVEL=NAME",
                        help="the configuration name of a level's sign-off run where it is not the level's, as for an ECO")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=FILE",
                        help="the spares that an ECO of the level used, marked in its spare list")
    parser.add_argument("--out")
    args = parser.parse_args()

    run_names = dict(item.split("=", 1) for item in args.run_name)
    if args.verdict:
        if args.level:
            parser.error("--verdict and --level exclude each other")
        return check_verdicts(args.verdict, run_names)
    if not (args.handoff and args.out and args.level):
        parser.error("a manifest needs --handoff, --out and at least one --level")

    sources = dict(item.split("=", 1) for item in args.source)
    used_lists = dict(item.split("=", 1) for item in args.used)
    rows, problems = [], []
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                 check=True).stdout.strip()
        header = [f"# Generated by scripts/handoff_manifest.py at commit {commit}{' with local changes' if changed else ''}."]
        header += [f"# {note}" for note in args.note]
        for name, run_folder, def_file in args.level:
            run, report_digest = read_run(run_folder)
            read = {value: path for path, value in run["inputs"].items()}
            header.append(f"# {name}: sign-off run {run_folder} (report.json sha256 {report_digest[:16]}), "
                          f"SIGNOFF {run['verdict']}, signoff {run.get('version', 'version not given')}")
            verdict_head, verdict_problems = judge_verdict(name, run, run_folder, run_names.get(name, name))
            header += verdict_head
            problems += verdict_problems
            def_digest = digest(def_file)
            if def_digest not in read:
                problems.append(f"{name}: sign-off did not read {def_file}, which the views were written from")

            folder = Path(args.handoff) / name
            used = read_used(used_lists[name]) if name in used_lists else None
            spares = write_spares(def_file, folder / f"{name}_spares.csv", used)
            header.append(f"# {name}: {spares} spare cells listed in {name}/{name}_spares.csv from {def_file}"
                          + (f", {len(used)} of them used by the ECO ({used_lists[name]})" if used else ""))
            files = sorted(path for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
            if not files:
                problems.append(f"{folder}: no files")
            seen = set()
            for path in files:
                view, tag = classify(path.name, name)
                seen.add((view, tag))
                value = digest(path)
                if view == "Liberty":
                    problems += corner_problems(path, name, tag)
                if view == "GDS":
                    origin = read.get(value)
                    if origin is None:
                        problems.append(f"{path}: sign-off read no GDS with this content")
                    checked = f"same as {origin}" if origin else "not read by sign-off"
                elif view == "SDC":
                    source = sources.get(f"{name}/{path.name}")
                    if source is None:
                        problems.append(f"{path}: no --source given")
                        checked = "source not given"
                    else:
                        checked = f"from {source}" + ("" if digest(source) in read else ", which sign-off did not read")
                        if digest(source) not in read:
                            problems.append(f"{path}: sign-off did not read its source {source}")
                else:
                    checked = f"from {read.get(def_digest, def_file)}"
                rows.append([f"{name}/{path.name}", name, view, tag, str(path.stat().st_size), value[:16], checked,
                             run_folder, run["verdict"]])
            expected = {("GDS", ""), ("netlist", ""), ("netlist with supply pins", ""), ("LEF abstract", ""), ("spare list", "")}
            expected |= {(view, corner) for view in ("Liberty", "SPEF") for corner in CORNERS}
            expected |= {("SDC", mode) for mode in MODES}
            for view, tag in sorted(expected - seen):
                problems.append(f"{name}: no {view}{' for ' + tag if tag else ''}")
    except (ManifestError, OSError, ValueError, subprocess.CalledProcessError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print("HANDOFF MANIFEST FAIL")
        return 1
    columns = ["file", "level", "view", "corner or mode", "bytes", "sha256 (first 16)", "layout or source",
               "sign-off run", "verdict"]
    with open(args.out, "w") as file:
        file.write("\n".join(header) + "\n")
        file.write("\t".join(columns) + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files of {len(args.level)} levels in {args.out}")
    print("HANDOFF MANIFEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
