#!/usr/bin/env python3
"""Copies a scan chain report with one flop moved on paper from chain 4 to chain 3."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: move_scan_flop.py CHAIN_REPORT REPORT_OUT")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()

    # The total stays the same, so the report still agrees with the netlist's flop count and
    # only the shift itself can find the two wrong lengths.
    changes = {"3": 1, "4": -1}
    out = []
    for line in lines:
        match = re.match(r"^(\d+)(\s+\S+\s+)(\d+)(.*)$", line.rstrip("\n"))
        if match and match.group(1) in changes:
            length = int(match.group(3)) + changes.pop(match.group(1))
            width = len(match.group(3))
            line = f"{match.group(1)}{match.group(2)}{length:>{width}}{match.group(4)}\n"
        out.append(line)
    if changes:
        sys.exit(f"chains {', '.join(sorted(changes))} not found in {sys.argv[1]}")

    with open(sys.argv[2], "w") as handle:
        handle.writelines(out)


if __name__ == "__main__":
    main()
