#!/usr/bin/env python3

import argparse
import csv
import hashlib
import itertools
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "scan_shift")

# SPEED GRADES
# One layout of each level is signed off at every grade, each by a configuration of its own
# (allier_tile, allier_tile_150). 137 MHz is release 1.7's grade and keeps its rule: the tile
# must pass, and the top may be open only on faults of the sign-off command ('tool:') or on
# goals missed after three attempts, given as "Three attempts: (1) ... (2) ... (3) ...".
# At a grade in OPEN_GRADES either level may also be open on an item of any check, slack
# included, whose reason names three attempts, and the grade is then not signed off.
GRADES = ("137", "150")
RELEASE_GRADE = "137"
OPEN_GRADES = ("150",)
OPEN_LEVELS = ("allier_top",)
ATTEMPTS_MARK = "Three attempts:"

# A top's levels check names the block runs that it read, one item a block.
BLOCKS = {"allier_top": ("allier_tile",)}
BLOCK_REASON = "listed at the block's level"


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
        mode, _, grade = tag.rpartition("_")
        if kind == "sdc" and mode in MODES and grade in GRADES:
            return "SDC", f"{mode} {grade}"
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


def run_label(name, grade):
    return name if grade == RELEASE_GRADE else f"{name}_{grade}"


def block_runs_read(name, grade, run, block_runs):
    """Problems with the block runs that a top's levels check read, and the verdict that each
    gave it. Each item's text names the report it read, as in "build/signoff/allier_tile_150/
    report.json says PASS", so the folder is compared with the grade's own run of the block,
    and the verdict with that run's verdict now."""
    label, problems, said = run_label(name, grade), [], {}
    items = {item.get("name"): item for item in run.get("checks", {}).get("levels", {}).get("items", [])}
    for block in BLOCKS.get(name, ()):
        item = items.get(block)
        if item is None:
            problems.append(f"{label}: the levels check names no run of {block}")
            continue
        found = re.fullmatch(r"(\S+)/report\.json says (\w+)", str(item.get("text", "")).strip())
        if not found:
            problems.append(f"{label}: levels/{block} does not name the run it read: {str(item.get('text', ''))[:100]}")
            continue
        folder, verdict = found.groups()
        expected = block_runs.get((block, grade))
        if expected is None:
            problems.append(f"{label}: no {grade} MHz run of {block} given to compare levels/{block} with")
        elif Path(folder).resolve() != Path(expected).resolve():
            problems.append(f"{label}: levels/{block} read {folder}, not the {grade} MHz run of {block}, {expected}")
        else:
            try:
                now = read_run(expected)[0]["verdict"]
            except (ManifestError, OSError, ValueError) as error:
                problems.append(f"{label}: levels/{block}: {error}")
                continue
            if now != verdict:
                problems.append(f"{label}: levels/{block} read SIGNOFF {verdict} from {folder}, which now gives SIGNOFF {now}")
            else:
                said[block] = verdict
    return problems, said


def judge_item(name, grade, check, item, reason, said):
    """Problem with one open item, or None, and whether only the grade's own rule accepts it."""
    attempts = attempts_named(reason)
    if not reason:
        return "no pending reason", False
    if name in OPEN_LEVELS and (reason.startswith("tool:") or check == "goals" and attempts is not None and attempts >= 3):
        return None, False
    if grade in OPEN_GRADES:
        if attempts is not None and attempts >= 3:
            return None, True
        if check == "levels" and reason == BLOCK_REASON and said.get(item) == "OPEN":
            return None, True
    if reason.startswith("tool:"):
        return f"a 'tool:' row stands only for {', '.join(OPEN_LEVELS)}: {reason[:100]}", False
    if attempts is None:
        return (f"pending reason neither starts with 'tool:' nor names three attempts "
                f"as '{ATTEMPTS_MARK} (1) ... (2) ... (3) ...': {reason[:100]}"), False
    if attempts < 3:
        return (f"pending reason names {attempts} of its three attempts in the form "
                f"'(1) ... (2) ... (3) ...': {reason[reason.index(ATTEMPTS_MARK):][:100]}"), False
    return f"at {grade} MHz three attempts stand only for a goal, not for an item of {check}", False


def judge_verdict(name, grade, run, run_folder, run_name, block_runs):
    """Head lines, problems and the open items that only the grade's own rule accepts, of one
    level's sign-off run at one grade."""
    label = run_label(name, grade)
    problems, said = block_runs_read(name, grade, run, block_runs)
    if run["name"] != run_name:
        problems.append(f"{run_folder} is the sign-off run of {run['name']}, not of {run_name}")
    verdict = run["verdict"]
    if verdict == "PASS":
        return [], problems, []
    may_open = name in OPEN_LEVELS or grade in OPEN_GRADES
    if verdict != "OPEN" or not may_open:
        must = "not PASS" if not may_open else "neither PASS nor OPEN on accepted items"
        problems.append(f"{label}: the sign-off run {run_folder} gave SIGNOFF {verdict}, {must}")
        return [], problems, []

    items, unnamed = open_items(run)
    for check, status in unnamed:
        problems.append(f"{label}: check {check} is {status} and names no open item")
    if run.get("not_run"):
        problems.append(f"{label}: checks not run: {', '.join(map(str, run['not_run']))}")
    if not items:
        problems.append(f"{label}: SIGNOFF OPEN with no open item")
    head = [f"# {label}: {len(items)} open items, which hand-off accepts only as faults of sign-off ('tool:') "
            f"or as goals missed after three attempts" + (", or at this grade as any item after three attempts"
                                                         if grade in OPEN_GRADES else "")]
    beyond = []
    for check, item, status, reason in items:
        problem, grade_only = judge_item(name, grade, check, item, reason, said)
        if problem:
            problems.append(f"{label}: {check}/{item} ({status}): {problem}")
        if grade_only:
            beyond.append((check, item, reason))
        head.append(f"# {label}: open {check}/{item}: {reason or 'no pending reason'}")
    return head, problems, beyond


def grade_head(grade, runs, beyond, problems):
    """Lines that say whether a grade is signed off, and the open items that keep it from it."""
    if problems:
        return [f"# {grade} MHz: refused, for the problems below"]
    if not any(beyond.values()):
        return [f"# {grade} MHz: every sign-off run meets the {RELEASE_GRADE} MHz rule"]
    lines = [f"# {grade} MHz: this grade is not signed off. These open items are accepted at {grade} MHz alone:"]
    for name, _ in runs:
        for check, item, reason in beyond.get(name, []):
            lines.append(f"#   {run_label(name, grade)} {check}/{item}: {reason}")
    return lines


def sdc_head(name, grade, run_folder, run, runs, beyond, accepted):
    """Head lines of a level's SDC at one grade."""
    line = f"# Sign-off at {grade} MHz: {run_folder} gave SIGNOFF {run['verdict']}"
    if accepted:
        line += f", open on {accepted} items that the {RELEASE_GRADE} MHz rule accepts, as the manifest lists"
    lines = [line + "."]
    if any(beyond.values()):
        lines.append(f"# The {grade} MHz grade is not signed off. It is open on:")
        for level, _ in runs:
            for check, item, reason in beyond.get(level, []):
                lines.append(f"#   {run_label(level, grade)} {check}/{item}: {reason}")
    return lines


def judge_grade(grade, runs, run_names, block_runs, out):
    """Verdicts of every level at one grade: head lines, problems, SDC heads by level, and the
    items that only the grade's rule accepts."""
    problems, beyond, heads = [], {}, {}
    for name, run_folder in runs:
        try:
            run, report_digest = read_run(run_folder)
            out.append(f"# {run_label(name, grade)}: sign-off run {run_folder} (report.json sha256 {report_digest[:16]}), "
                       f"SIGNOFF {run['verdict']}, signoff {run.get('version', 'version not given')}")
            lines, found, beyond[name] = judge_verdict(name, grade, run, run_folder,
                                                       run_names.get(f"{name}:{grade}", run_label(name, grade)), block_runs)
            out += lines
            opened = len(lines) - 1 if lines else 0
            heads[name] = (run_folder, run, opened - len(beyond[name]))
        except (ManifestError, OSError, ValueError) as error:
            found = [str(error)]
        problems += found
    out += grade_head(grade, runs, beyond, problems)
    sdc_heads = {name: sdc_head(name, grade, folder, run, runs, beyond, accepted)
                 for name, (folder, run, accepted) in heads.items()}
    return problems, sdc_heads, beyond


def by_grade(entries):
    grades = {}
    for name, grade, folder in entries:
        if grade not in GRADES:
            raise ManifestError(f"{name}: no speed grade {grade}; the grades are {', '.join(GRADES)}")
        grades.setdefault(grade, []).append((name, folder))
    return grades


def check_verdicts(entries, run_names, head_files):
    """The verdict rule alone, on sign-off reports without layouts or views."""
    problems, lines, written = [], [], {}
    try:
        grades = by_grade(entries)
    except ManifestError as error:
        grades, problems = {}, [str(error)]
    block_runs = {(name, grade): folder for name, grade, folder in entries}
    for grade, runs in grades.items():
        found, sdc_heads, _ = judge_grade(grade, runs, run_names, block_runs, lines)
        problems += found
        for name, head in sdc_heads.items():
            written[f"{name}:{grade}"] = head
    for line in lines:
        print(line)
    for problem in problems:
        print(f"problem: {problem}")
    if not problems:
        for key, path in head_files.items():
            if key not in written:
                problems.append(f"--sdc-head {key}: no such level and grade was judged")
                print(f"problem: {problems[-1]}")
                continue
            Path(path).write_text("\n".join(written[key]) + "\n")
    print(f"HANDOFF VERDICT {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="List every hand-off file with its level, corner, mode or grade, and the "
                                                 "sign-off runs that judged its layout at each speed grade.")
    parser.add_argument("--handoff", help="folder with one subfolder per level")
    parser.add_argument("--level", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="a level and the DEF that its views were written from")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("NAME", "GRADE", "RUN"),
                        help="a level's sign-off run folder at a speed grade (MHz)")
    parser.add_argument("--verdict", nargs=3, action="append", default=[], metavar=("NAME", "GRADE", "RUN"),
                        help="judge only the verdict of a level's sign-off run at a grade, and write no manifest")
    parser.add_argument("--sdc-head", action="append", default=[], metavar="NAME:GRADE=FILE",
                        help="with --verdict, write the head lines of the level's SDC at that grade")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=SOURCE",
                        help="a hand-off file written from a file that sign-off read, such as an SDC from the constraints")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head, such as a check's setting")
    parser.add_argument("--run-name", action="append", default=[], metavar="NAME:GRADE=CONFIGURATION",
                        help="the configuration name of a level's sign-off run at a grade where it is not the usual one, "
                             "as for an ECO")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=FILE",
                        help="the spares that an ECO of the level used, marked in its spare list")
    parser.add_argument("--out")
    args = parser.parse_args()

    run_names = dict(item.split("=", 1) for item in args.run_name)
    if args.verdict:
        if args.level or args.run:
            parser.error("--verdict excludes --level and --run")
        return check_verdicts(args.verdict, run_names, dict(item.split("=", 1) for item in args.sdc_head))
    if not (args.handoff and args.out and args.level and args.run):
        parser.error("a manifest needs --handoff, --out, at least one --level and its --run at every grade")

    sources = dict(item.split("=", 1) for item in args.source)
    used_lists = dict(item.split("=", 1) for item in args.used)
    rows, problems = [], []
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                 check=True).stdout.strip()
        header = [f"# Generated by scripts/handoff_manifest.py at commit {commit}{' with local changes' if changed else ''}."]
        header += [f"# {note}" for note in args.note]
        header.append(f"# One set of views a level serves the grades {' and '.join(GRADES)} MHz. The SDCs are written a "
                      f"grade each, the scan_shift ones too, whose constraints name no period and are the same at every grade.")

        # VERDICTS BY GRADE
        grades = by_grade(args.run)
        block_runs = {(name, grade): folder for name, grade, folder in args.run}
        sdc_heads, runs = {}, {}
        for grade in GRADES:
            found, heads, _ = judge_grade(grade, grades.get(grade, []), run_names, block_runs, header)
            problems += found
            sdc_heads.update({(name, grade): head for name, head in heads.items()})
            for name, folder in grades.get(grade, []):
                runs.setdefault(name, {})[grade] = (folder, read_run(folder)[0])

        # VIEWS
        for name, def_file in args.level:
            missing = [grade for grade in GRADES if grade not in runs.get(name, {})]
            if missing:
                raise ManifestError(f"{name}: no sign-off run at {', '.join(missing)} MHz")
            read = {grade: {value: path for path, value in run["inputs"].items()} for grade, (_, run) in runs[name].items()}
            def_digest = digest(def_file)
            for grade in GRADES:
                if def_digest not in read[grade]:
                    problems.append(f"{name}: the {grade} MHz sign-off did not read {def_file}, which the views were written from")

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
                judged = GRADES
                if view == "Liberty":
                    problems += corner_problems(path, name, tag)
                if view == "GDS":
                    origins = {read[grade].get(value) for grade in GRADES}
                    for grade in GRADES:
                        if value not in read[grade]:
                            problems.append(f"{path}: the {grade} MHz sign-off read no GDS with this content")
                    checked = f"same as {' and '.join(sorted(origin for origin in origins if origin))}" if any(origins) \
                        else "not read by sign-off"
                elif view == "SDC":
                    judged = (tag.split()[1],)
                    source = sources.get(f"{name}/{path.name}")
                    if source is None:
                        problems.append(f"{path}: no --source given")
                        checked = "source not given"
                    else:
                        checked = f"from {source}"
                        if digest(source) not in read[judged[0]]:
                            problems.append(f"{path}: the {judged[0]} MHz sign-off did not read its source {source}")
                            checked += ", which sign-off did not read"
                    head = sdc_heads.get((name, judged[0]), [])
                    leading = list(itertools.takewhile(lambda line: line.startswith("#"), path.read_text().splitlines()))
                    if not head or any(line not in leading for line in head):
                        problems.append(f"{path}: its head does not give the {judged[0]} MHz verdict of {name} as judged now")
                else:
                    checked = f"from {read[RELEASE_GRADE].get(def_digest, def_file)}"
                rows.append([f"{name}/{path.name}", name, view, tag, str(path.stat().st_size), value[:16], checked,
                             ", ".join(runs[name][grade][0] for grade in judged),
                             ", ".join(f"{runs[name][grade][1]['verdict']} at {grade} MHz" for grade in judged)])
            expected = {("GDS", ""), ("netlist", ""), ("netlist with supply pins", ""), ("LEF abstract", ""), ("spare list", "")}
            expected |= {(view, corner) for view in ("Liberty", "SPEF") for corner in CORNERS}
            expected |= {("SDC", f"{mode} {grade}") for mode in MODES for grade in GRADES}
            for view, tag in sorted(expected - seen):
                problems.append(f"{name}: no {view}{' for ' + tag if tag else ''}")

            # scan_shift names no period, so its constraints must not change with the grade.
            bodies = {}
            for grade in GRADES:
                path = folder / f"{name}_scan_shift_{grade}.sdc"
                if path.is_file():
                    bodies[grade] = [line for line in path.read_text().splitlines() if not line.startswith("#")]
            if len({tuple(body) for body in bodies.values()}) > 1:
                problems.append(f"{name}: the scan_shift SDCs of the grades {', '.join(bodies)} differ beyond their heads")
    except (ManifestError, OSError, ValueError, subprocess.CalledProcessError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print("HANDOFF MANIFEST FAIL")
        return 1
    columns = ["file", "level", "view", "corner, or mode and grade", "bytes", "sha256 (first 16)", "layout or source",
               "sign-off runs", "verdicts"]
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
