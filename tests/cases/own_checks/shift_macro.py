#!/usr/bin/env python3
"""Copies a DEF with grid bank 1 moved one site east, which a grade must never do."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shift_macro.py DEF DEF_OUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    pattern = r"(- u_grid\.u_bank1\.u_macro \S+ \+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}", text)
    if count != 1:
        sys.exit(f"u_grid.u_bank1.u_macro found {count} times in {sys.argv[1]}")

    with open(sys.argv[2], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
