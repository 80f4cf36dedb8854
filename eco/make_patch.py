"""Writes the ECO's one patch from an edited copy of the released sources.

    python3 eco/make_patch.py --base BASE --work WORK --out eco/det_overflow.patch

BASE holds rtl/, tb/, tests/, model/ and doc/spec.rst as released, and WORK the same with
the ECO's changes. Every file that differs goes into the patch, in unified form with a/ and
b/ prefixes, so that 'patch -p1' applies it to a copy of the release. The header lines
before the first file are ignored by patch.
"""

import argparse
import difflib
import pathlib
import sys

HEADER = """\
Release 1.5 of Allier-IIE: STATUS.det_overflow, a metal-only ECO on release 1.4.
Written by eco/make_patch.py from an edited copy of the released sources; make applies it
to a copy under build/eco/src. rtl/ and tb/ in the repository stay as released.

"""


def files(root):
    return {p.relative_to(root).as_posix() for p in root.rglob("*") if p.is_file() and "__pycache__" not in p.parts}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    names = sorted(files(args.base) | files(args.work))
    text = [HEADER]
    changed = 0
    for name in names:
        old = args.base / name
        new = args.work / name
        a = old.read_text().splitlines(keepends=True) if old.exists() else []
        b = new.read_text().splitlines(keepends=True) if new.exists() else []
        if a == b:
            continue
        for line in a + b:
            if not line.endswith("\n"):
                sys.exit(f"make_patch: {name} does not end with a newline")
        diff = list(difflib.unified_diff(a, b, "a/" + name if a else "/dev/null", "b/" + name if b else "/dev/null", n=3))
        text.append(f"diff -ruN a/{name} b/{name}\n")
        text.extend(diff)
        changed += 1
    if not changed:
        sys.exit("make_patch: no file differs")
    args.out.write_text("".join(text))
    print(f"make_patch: {changed} files in {args.out}")


if __name__ == "__main__":
    main()
