#!/usr/bin/env python3
"""Turns the placement's scan chain report into arguments for the scan shift testbench."""

import re
import sys

CHAINS = 8
CLOCKS = ("core_clk", "apb_pclk")
HEADER = re.compile(r"^chain\s+clock\s+length\s+wire \(um\)\s+first\s+last$")
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+\S+\s*\(")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read the scan chain report: {error}")

    if not lines or not HEADER.match(lines[0]):
        fail(f"{path}: first line is not the chain report's header")

    chains = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line '{line}'")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index != len(chains):
            fail(f"{path}:{number}: chain {index} out of order, expected chain {len(chains)}")
        if clock not in CLOCKS:
            fail(f"{path}:{number}: chain {index} is on '{clock}', not on {' or '.join(CLOCKS)}")
        if length < 1:
            fail(f"{path}:{number}: chain {index} is empty")
        chains.append((clock, length))

    if len(chains) != CHAINS:
        fail(f"{path}: {len(chains)} chains listed, the block has {CHAINS} scan ports")
    return chains


def count_scan_flops(path):
    count = 0
    try:
        with open(path) as handle:
            for line in handle:
                if SCAN_FLOP.match(line):
                    count += 1
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    return count


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chains.py CHAIN_REPORT NETLIST ARGUMENTS_OUT")
    report, netlist, arguments = sys.argv[1:]

    chains = read_chains(report)
    in_chains = sum(length for _, length in chains)
    in_netlist = count_scan_flops(netlist)
    if in_netlist == 0:
        fail(f"{netlist}: no scan flops found")
    if in_chains != in_netlist:
        fail(f"the chains hold {in_chains} flops, the netlist has {in_netlist} scan flops")

    with open(arguments, "w") as handle:
        for index, (clock, length) in enumerate(chains):
            handle.write(f"+chain{index}_length={length}\n+chain{index}_clock={clock}\n")
    print(f"{len(chains)} chains, {in_chains} scan flops, netlist {netlist}")


if __name__ == "__main__":
    main()
