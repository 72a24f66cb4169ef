#!/usr/bin/env python3
"""Summarize the kit's density deck on the block's GDS.

The block carries no metal or Activ fill: the chip fills after assembly, across the block
too. So every minimum-density rule (global, or coverage in a window) may be below its limit
here, and is listed as the fill that the chip must add. Any other marker (a maximum density,
a slit density) is the block's own and fails. An incomplete run, a missing density table or
an unreadable report fails too.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

DONE = "KLayout DRC run for density table completed"
TABLE = re.compile(r"(\w+)\s+Density %\s*=\s*([\d.]+)%\s*\[(.*)\]")
LIMIT = re.compile(r"(Min|Max)\s*=\s*([\d.]+)%")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: density_summary.py REPORT.lyrdb RUN.log")
    report, log = sys.argv[1:]
    try:
        with open(log, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: cannot read the density run: {error}")
        sys.exit(1)
    if DONE not in text:
        print(f"FAIL: {log} does not say that the density table completed, so the run did not finish")
        sys.exit(1)

    table = []
    for layer, value, limits in TABLE.findall(text):
        bounds = {kind: float(number) for kind, number in LIMIT.findall(limits)}
        if not bounds:
            print(f"FAIL: no limits parsed for {layer} from '[{limits}]'")
            sys.exit(1)
        table.append((layer, float(value), bounds))
    if not table:
        print(f"FAIL: {log} has no density table")
        sys.exit(1)

    descriptions = {}
    listed = root.find("categories")
    for category in listed if listed is not None else []:
        descriptions[category.findtext("name", "").strip("'")] = category.findtext("description", "")
    if not descriptions:
        print(f"FAIL: {report} has no rules")
        sys.exit(1)
    markers = Counter()
    for item in root.iter("item"):
        markers[item.findtext("category", "").strip("'")] += 1

    print("layer      density  limits")
    for layer, value, bounds in table:
        limits = ", ".join(f"{kind.lower()} {number:.2f}%" for kind, number in sorted(bounds.items(), reverse=True))
        print(f"{layer:<10} {value:6.2f}%  {limits}")

    failed = 0
    for rule, count in sorted(markers.items()):
        description = descriptions.get(rule)
        if description is None:
            print(f"FAIL: {rule}: {count} markers of a rule that the report does not list")
            failed += 1
            continue
        summary = description.split(": ", 1)[-1]
        fill = re.search(r"\bMin\.", description) and "slit" not in description.lower()
        if fill:
            print(f"chip fill: {rule}: {count} markers ({summary})")
        else:
            print(f"FAIL: {rule}: {count} markers ({summary})")
            failed += 1
    for layer, value, bounds in table:
        if "Max" in bounds and value > bounds["Max"]:
            print(f"FAIL: {layer} density {value:.2f}% is over its maximum {bounds['Max']:.2f}%")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"PASS: no maximum or slit density markers; {sum(markers.values())} minimum-density markers "
          "are left to the chip's fill")


if __name__ == "__main__":
    main()
