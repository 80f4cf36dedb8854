#!/usr/bin/env python3

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Count the markers in KLayout DRC reports.")
    parser.add_argument("reports", nargs="+", help="report databases (.lyrdb)")
    parser.add_argument("--require", action="append", default=[], help="a report whose name holds this must be among them")
    arguments = parser.parse_args()

    failed = False
    for needed in arguments.require:
        if not any(needed in Path(report).name for report in arguments.reports):
            print(f"FAIL  no report of {needed}")
            failed = True

    total = 0
    for report in arguments.reports:
        try:
            root = ElementTree.parse(report).getroot()
        except (ElementTree.ParseError, OSError) as error:
            print(f"FAIL  {report} cannot be read: {error}")
            failed = True
            continue
        if root.tag != "report-database" or root.find("items") is None:
            print(f"FAIL  {report} is not a report database with items")
            failed = True
            continue
        rules = Counter(item.findtext("category", "?").strip("'") for item in root.find("items").iter("item"))
        total += sum(rules.values())
        print(f"{Path(report).name}: {sum(rules.values())} markers")
        for rule, count in sorted(rules.items()):
            print(f"  {rule}: {count}")

    print(f"{total} markers in {len(arguments.reports)} reports")
    return 1 if failed or total else 0


if __name__ == "__main__":
    sys.exit(main())
