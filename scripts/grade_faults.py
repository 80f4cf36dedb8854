"""Plants faults in the inputs of the grade breakdown, each of which must stop its script."""
import argparse
import shutil
import subprocess
import sys
from pathlib import Path


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        sys.exit(f"grade faults: '{old}' is not in {path}, so the fault cannot be planted")
    path.write_text(text.replace(old, new, 1))


def drop_line(path, start):
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(start)]
    if len(kept) == len(lines):
        sys.exit(f"grade faults: no line of {path} starts with '{start}'")
    path.write_text("".join(kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--tile-view", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="the release's functional SDC of the tile")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    flat = Path("flat/func/slow_1p08V_125C")
    faults = {
        "budget": ("a tile budget that is not the period's", "control: 3.57 in the SDC"),
        "sram": ("one SRAM without its read path", "20 SRAMs in the flat session"),
        "number": ("a slack that is no number", "no number for slack"),
        "parts": ("an SRAM read whose access time moved", "do not add up to its slack"),
        "period": ("a period session without its table", "min_period.txt is missing"),
        "cells": ("a cell on no short path", "is not a late endpoint below zero"),
    }
    failed = []
    for name, (label, message) in faults.items():
        folder = args.out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        if name == "budget":
            sdc = folder / "allier_tile_func.sdc"
            shutil.copy(args.sdc, sdc)
            edit(sdc, "-max 3.58 [get_ports {rst_n scan_en}]", "-max 3.57 [get_ports {rst_n scan_en}]")
            command = [sys.executable, "scripts/grade_constraints.py", "--level", "tile", "--period", "6.666", str(sdc),
                       "--out", str(folder / "out.sdc")]
        else:
            sessions = folder / "sessions"
            shutil.copytree(args.sessions, sessions, ignore=shutil.ignore_patterns("*.log", "*.lib", "faults",
                                                                                   "constraints"))
            groups = sessions / flat / "groups.tsv"
            if name == "sram":
                drop_line(groups, "g_bank[7].u_bank.u_macro read\t")
            elif name == "number":
                path = sessions / flat / "paths.tsv"
                lines = path.read_text().splitlines(keepends=True)
                fields = lines[1].split("\t")
                fields[2] = "x" + fields[2]
                lines[1] = "\t".join(fields)
                path.write_text("".join(lines))
            elif name == "parts":
                lines = groups.read_text().splitlines(keepends=True)
                for index, line in enumerate(lines):
                    fields = line.split("\t")
                    if fields[0] == "g_bank[7].u_bank.u_macro read" and fields[1] == "max":
                        fields[13] = f"{float(fields[13]) + 0.05:.4f}"
                        lines[index] = "\t".join(fields)
                        break
                else:
                    sys.exit("grade faults: no read path of g_bank[7]")
                groups.write_text("".join(lines))
            elif name == "period":
                (sessions / "period/grade/min_period.txt").unlink()
            elif name == "cells":
                path = sessions / flat / "short_cells.tsv"
                path.write_text(path.read_text() + "u_hub.nothing/D\tplanted\tsg13g2_buf_1\t5.4432\n")
            command = [sys.executable, "scripts/grade_breakdown.py", "--sessions", str(sessions), "--tile-view",
                       str(args.tile_view), "--out", str(folder / "breakdown.rst")]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        stopped = result.returncode != 0 and message in output
        print(f"{name:8s} {label}: {'stopped' if stopped else 'NOT STOPPED'} ({output.strip().splitlines()[-1] if output.strip() else 'no output'})")
        if not stopped:
            failed.append(name)
    if failed:
        sys.exit(f"grade faults: not stopped: {' '.join(failed)}")
    print(f"grade faults: all {len(faults)} stopped")


if __name__ == "__main__":
    main()
