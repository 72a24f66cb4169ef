#!/usr/bin/env python3
"""Holds a floorplan DEF to a reference one: die, signal pins, macros and the power grid."""

import argparse
import re
import sys


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    return text


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL: {path} has no {name} section")
    return match.group(1)


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def die(text, path):
    match = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not match:
        sys.exit(f"FAIL: {path} has no DIEAREA")
    return " ".join(match.group(1).split())


def signal_pins(text, path):
    pins = {}
    for statement in statements(section(text, "PINS", path)):
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[1]
        shape = statement[statement.index("+ PORT"):] if "+ PORT" in statement else statement
        # Whether the database holds a pin as placed or fixed does not reach the abstract
        pins[name] = re.sub(r"\+ (PLACED|FIXED) ", "+ AT ", shape)
    return pins


def macros(text, path):
    found = {}
    for statement in statements(section(text, "COMPONENTS", path)):
        words = statement.split()
        if len(words) > 2 and words[2].startswith("RM_IHPSG13_"):
            found[words[1]] = " ".join(words[2:])
    if not found:
        sys.exit(f"FAIL: {path} has no SRAM macros")
    return found


def supply_shapes(text, path):
    shapes = {}
    for statement in statements(section(text, "SPECIALNETS", path)):
        words = statement.split()
        shapes[words[1]] = statement
    for statement in statements(section(text, "PINS", path)):
        if "+ SPECIAL" in statement:
            shapes["pin " + statement.split()[1]] = statement
    return shapes


def compare(kind, reference, candidate, failures, shown=5):
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    changed = sorted(name for name in set(reference) & set(candidate) if reference[name] != candidate[name])
    for name in missing[:shown]:
        failures.append(f"{kind} {name} is missing")
    for name in extra[:shown]:
        failures.append(f"{kind} {name} is not in the reference")
    for name in changed[:shown]:
        failures.append(f"{kind} {name} differs: '{candidate[name][:120]}', reference '{reference[name][:120]}'")
    count = len(missing) + len(extra) + len(changed)
    if count > shown:
        failures.append(f"{kind}: {count} differences in all")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the floorplan DEF to match")
    parser.add_argument("candidate", help="the floorplan DEF to check")
    args = parser.parse_args()

    reference = read_def(args.reference)
    candidate = read_def(args.candidate)
    failures = []

    if die(reference, args.reference) != die(candidate, args.candidate):
        failures.append(f"die {die(candidate, args.candidate)} differs from the reference's "
                        f"{die(reference, args.reference)}")
    counts = {
        "pin": compare("pin", signal_pins(reference, args.reference), signal_pins(candidate, args.candidate), failures),
        "macro": compare("macro", macros(reference, args.reference), macros(candidate, args.candidate), failures),
        "supply": compare("supply", supply_shapes(reference, args.reference),
                          supply_shapes(candidate, args.candidate), failures),
    }

    print(f"Reference {args.reference}, candidate {args.candidate}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: same die, {len(signal_pins(reference, args.reference))} signal pins, "
          f"{len(macros(reference, args.reference))} macros and the supply nets and pins as the reference")


if __name__ == "__main__":
    main()
