#!/usr/bin/env python3
"""Summarize a KLayout antenna report and fail on any marker or an incomplete run."""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

LAST_RULE = "Executing rule Ant.i"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_summary.py REPORT.lyrdb RUN.log")
    report, log = sys.argv[1:]
    try:
        with open(log) as handle:
            if LAST_RULE not in handle.read():
                print(f"FAIL: {log} does not reach the deck's last rule, so the run did not finish")
                sys.exit(1)
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: cannot read the antenna report: {error}")
        sys.exit(1)

    listed = root.find("categories")
    categories = [category.findtext("name") for category in (listed if listed is not None else [])]
    if not any(name and name.startswith("Ant.") for name in categories):
        print(f"FAIL: {report} has no antenna rules")
        sys.exit(1)
    markers = Counter()
    for item in root.iter("item"):
        markers[item.findtext("category", "").strip("'")] += 1

    print(f"antenna deck: {len(categories)} rules, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"FAIL: {rule}: {count} markers")
    if markers:
        sys.exit(1)
    print("PASS: no antenna markers")


if __name__ == "__main__":
    main()
