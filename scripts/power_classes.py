#!/usr/bin/env python3
"""Workload power of one sign-off run by class, with the clock tree's shape from the routed DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
FLOP = re.compile(r"^sg13g2_s?dfr")
MEMORY = re.compile(r"^RM_IHPSG13_")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_")
FILLER = re.compile(r"^sg13g2_(fill|decap)_")
CLASSES = ["clock tree buffers", "clock gates", "flops", "other logic", "memories", "fillers"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_power(folder):
    table = folder / "instances.tsv"
    groups = folder / "clocks.log"
    for path in (table, groups):
        if not path.is_file():
            fail(f"no {path}")
    clock_group = set()
    for line in groups.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[:2] == ["GROUP", "clock"]:
            clock_group.add(fields[2])
    if not clock_group:
        fail(f"{groups} lists no clock network cells")

    rows = []
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table} does not start with the expected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table}:{number} has {len(fields)} fields")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table}:{number} has a field that is no number")
        rows.append((fields[0], fields[1], internal + switching, leakage, total))
    return rows, clock_group


def read_def(path):
    cells = {}
    pins = defaultdict(dict)
    loads = defaultdict(list)
    ports = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            word = line.split()[:2]
            if word[:1] == ["COMPONENTS"]:
                section = "components"
                continue
            if word[:1] == ["NETS"]:
                section = "nets"
                continue
            if word[:1] == ["END"] and section and word[1:] in (["COMPONENTS"], ["NETS"]):
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    continue
                net = match.group(1).replace("\\", "")
                head = text.split("+")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    instance = instance.replace("\\", "")
                    if instance == "PIN":
                        ports[pin] = net
                        continue
                    pins[instance][pin] = net
                    loads[net].append((instance, pin))
    if not cells or not loads:
        fail(f"{path} has no components or nets")
    return cells, pins, loads, ports


def clock_tree(cells, pins, loads, ports, clock_ports):
    """Clock pins of flops and memories below each port, and whether a clock gate is on the way."""
    sinks = {}
    for port in clock_ports:
        if port not in ports:
            fail(f"no net on clock port {port}")
        stack = [(ports[port], False)]
        seen = set()
        while stack:
            net, gated = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                cell = cells.get(instance, "")
                if TREE_CELL.match(cell) and pin == "A":
                    output = pins[instance].get("X") or pins[instance].get("Y")
                    if output:
                        stack.append((output, gated))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    output = pins[instance].get("GCLK")
                    if output:
                        stack.append((output, True))
                elif FLOP.match(cell) and pin == "CLK":
                    sinks[(instance, pin)] = ("flop", gated)
                elif MEMORY.match(cell):
                    sinks[(instance, pin)] = ("memory", gated)
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", type=Path, help="the power folder of a sign-off run")
    parser.add_argument("def_file", type=Path, help="the routed DEF that the run read")
    parser.add_argument("--clock", action="append", default=[], help="clock port, once a clock")
    options = parser.parse_args()

    rows, clock_group = read_power(options.power)
    dynamic = defaultdict(float)
    counts = defaultdict(int)
    leakage = 0.0
    total = 0.0
    for instance, cell, power, leak, instance_total in rows:
        if FILLER.match(cell):
            name = "fillers"
        elif CLOCK_GATE.match(cell):
            name = "clock gates"
        elif instance in clock_group:
            name = "clock tree buffers"
        elif FLOP.match(cell):
            name = "flops"
        elif MEMORY.match(cell):
            name = "memories"
        else:
            name = "other logic"
        dynamic[name] += power
        counts[name] += 1
        leakage += leak
        total += instance_total
    if abs(total - sum(dynamic.values()) - leakage) > 1e-9:
        fail("classes do not add up to the total")

    print(f"{'class':<20} {'cells':>7} {'mW':>8} {'share':>7}")
    for name in CLASSES:
        print(f"{name:<20} {counts[name]:>7} {dynamic[name] * 1e3:>8.3f} {100 * dynamic[name] / total:>6.1f}%")
    print(f"{'leakage':<20} {'':>7} {leakage * 1e3:>8.3f} {100 * leakage / total:>6.1f}%")
    print(f"{'total':<20} {'':>7} {total * 1e3:>8.3f}")

    cells, pins, loads, ports = read_def(options.def_file)
    sinks = clock_tree(cells, pins, loads, ports, options.clock or ["core_clk", "apb_pclk"])
    flops = [gated for kind, gated in sinks.values() if kind == "flop"]
    memories = [gated for kind, gated in sinks.values() if kind == "memory"]
    flop_cells = sum(1 for cell in cells.values() if FLOP.match(cell))
    if not flops:
        fail("no flop clock pin found below the clock ports")
    buffers = counts["clock tree buffers"]
    print(f"clock sinks: {len(flops)} flops of {flop_cells}, {len(memories)} memory clock pins")
    print(f"clock tree buffers per sink: {buffers / len(sinks):.3f} ({buffers} buffers)")
    print(f"flops behind a clock gate: {sum(flops)} of {len(flops)} ({100 * sum(flops) / len(flops):.1f}%)")


if __name__ == "__main__":
    main()
