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


def main():
    parser = argparse.ArgumentParser(description="List every hand-off file with its level, corner or mode, and the sign-off run "
                                                 "that passed its layout.")
    parser.add_argument("--handoff", required=True, help="folder with one subfolder per level")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "DEF"),
                        help="a level, its sign-off run folder, and the DEF that its views were written from")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=SOURCE",
                        help="a hand-off file written from a file that sign-off read, such as an SDC from the constraints")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head, such as a check's setting")
    parser.add_argument("--run-name", action="append", default=[], metavar="LEVEL=NAME",
                        help="the configuration name of a level's sign-off run where it is not the level's, as for an ECO")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=FILE",
                        help="the spares that an ECO of the level used, marked in its spare list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = dict(item.split("=", 1) for item in args.source)
    run_names = dict(item.split("=", 1) for item in args.run_name)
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
            if run["name"] != run_names.get(name, name):
                problems.append(f"{run_folder} is the sign-off run of {run['name']}, not of {run_names.get(name, name)}")
            read = {value: path for path, value in run["inputs"].items()}
            header.append(f"# {name}: sign-off run {run_folder} (report.json sha256 {report_digest[:16]}), "
                          f"SIGNOFF {run['verdict']}, signoff {run.get('version', 'version not given')}")
            if run["verdict"] != "PASS":
                problems.append(f"{name}: the sign-off run {run_folder} gave SIGNOFF {run['verdict']}, not PASS")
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
