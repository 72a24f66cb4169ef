#!/usr/bin/env python3
"""Copies a LEF abstract, or the floorplan's west pin order, with two ports swapped."""

import sys


def port_span(lines, pin):
    """First and last line of the PORT block of PIN, both inclusive."""
    start = None
    first = None
    for number, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", pin]:
            start = number
        elif start is not None and words == ["PORT"]:
            first = number
        elif start is not None and first is not None and words == ["END"]:
            return first, number
        elif start is not None and words == ["END", pin]:
            break
    sys.exit(f"no PORT block for pin {pin}")


def swap_lef(lines, first_pin, second_pin):
    first = port_span(lines, first_pin)
    second = port_span(lines, second_pin)
    if first[0] > second[0]:
        first, second = second, first
    return (lines[:first[0]] + lines[second[0]:second[1] + 1] + lines[first[1] + 1:second[0]]
            + lines[first[0]:first[1] + 1] + lines[second[1] + 1:])


# Report lines keep their position and y, so only the two names trade places.
def swap_report(lines, first_pin, second_pin):
    names = {first_pin: second_pin, second_pin: first_pin}
    out = []
    swapped = 0
    for line in lines:
        words = line.split()
        if not line.lstrip().startswith("#") and len(words) >= 3 and words[1] in names:
            line = line.replace(words[1], names[words[1]], 1)
            swapped += 1
        out.append(line)
    if swapped != 2:
        sys.exit(f"found {swapped} of the two ports {first_pin} and {second_pin}")
    return out


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_pins.py ABSTRACT.lef|west_pin_order.txt OUT PORT PORT")
    source, target, first_pin, second_pin = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    if source.endswith(".lef"):
        swapped = swap_lef(lines, first_pin, second_pin)
    else:
        swapped = swap_report(lines, first_pin, second_pin)

    with open(target, "w") as handle:
        handle.writelines(swapped)


if __name__ == "__main__":
    main()
