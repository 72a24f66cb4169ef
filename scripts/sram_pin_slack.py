#!/usr/bin/env python3
"""Worst setup and hold slack at each SRAM's input pins, from a sign-off run's endpoint lists."""

import argparse
import pathlib
import sys


def worst(path, kind):
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[2] != kind:
                continue
            endpoint = fields[5]
            if ".u_macro/A_" not in endpoint or endpoint.endswith("/A_CLK"):
                continue
            macro = endpoint.split("/")[0].replace(".u_macro", "")
            slack = float(fields[4])
            if macro not in found or slack < found[macro][0]:
                found[macro] = (slack, endpoint.split("/")[1])
    if not found:
        sys.exit(f"FAIL: no SRAM input pin in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder (build/signoff/NAME)")
    args = parser.parse_args()

    timing = pathlib.Path(args.signoff) / "timing" / "func"
    corner = {role: next(iter(sorted(timing.glob(f"{role}_*"))), None) for role in ("slow", "fast")}
    for role, folder in corner.items():
        if folder is None:
            sys.exit(f"FAIL: no {role} corner under {timing}")
    columns = [("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast")]
    tables = {column: worst(corner[column[1]] / "sta.tsv", column[0]) for column in columns}
    print(f"{'macro':<22}" + "".join(f"  {kind} {role:>4} (ns)" for kind, role in columns) + "  worst hold pin at fast")
    for macro in sorted(tables[columns[0]]):
        row = "".join(f"  {tables[column][macro][0]:>15.3f}" for column in columns)
        print(f"{macro:<22}{row}  {tables[('hold', 'fast')][macro][1]}")


if __name__ == "__main__":
    main()
