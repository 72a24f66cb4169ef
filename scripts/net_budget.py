#!/usr/bin/env python3
"""North-south nets that must cross each macro row, counted from a flat netlist.

Each cell is given the floorplan band its unit sits in, north to south: the north strip (register
file, APB bridge, cap_rev and the north pins), the grid channel, the middle band (predistorter,
estimator and the west pins) and the correlation channel (capture unit, its memories and the
south pins). Synthesis renames the logic between registers, so an unnamed cell takes the band
that most of its named or already placed neighbours have, in rounds until nothing changes. A net
whose pins lie in two bands crosses every macro row between them, and north to south it can only
do that through the passage between the row's two macros or through the west column.

Clock, reset, scan-enable and test-mode nets are left out of the count and listed apart, since
their trees are built later; the scan chains are stitched after placement and are estimated by
the caller. The output is a table per macro row, and with --tracks the row's Metal2 and Metal4
capacity in the passage and the column at the given derates.
"""

import argparse
import collections
import re
import sys

BANDS = ["north", "grid", "middle", "correlation"]
ROWS = [("banks 2 and 3", 0), ("banks 0 and 1", 1), ("cap_drive and cap_fwd", 2)]

# Units by band, by the first match of their flattened instance name
UNIT_BANDS = [
    (r"^u_cap\.u_mem_rev\b", "north"),
    (r"^u_cap\.(rev_|mem_rev)", "north"),
    (r"^u_(regs|apb|apb_reset_sync|revision)\b", "north"),
    (r"^u_grid\b", "grid"),
    (r"^u_(fpd|est|core_reset)\b", "middle"),
    (r"^u_cap\b", "correlation"),
]
PORT_BANDS = [
    (r"^(apb_|irq$|core_rst_n$|apb_presetn$)", "north"),
    (r"^(rev_obs_|fwd_obs_|frame_strobe|tx_in_|pa_out_)", "middle"),
    (r"^(scan_in|scan_out)", "correlation"),
]
GLOBAL_PORTS = {"core_clk", "apb_pclk", "scan_en", "test_mode"}


def parse(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            bits = [bit.replace("\\", "").strip() for bit in net.strip().strip("{}").split(",")]
            for index, bit in enumerate(bit for bit in bits if bit):
                connections[f"{pin}.{index}"] = bit
        cells[name.replace("\\", "")] = (master, connections)
    if not cells:
        sys.exit(f"{path}: no cells")
    return ports, cells


def band_of(name, table):
    for pattern, band in table:
        if re.search(pattern, name):
            return band
    return None


def placed(def_path, fanout_limit):
    """Nets of a placed DEF that span each macro row, with the rows taken from its macros."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    where = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        where[name] = (int(x) / units, int(y) / units)
        masters[name] = master
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    macros = {name: where[name] for name, master in masters.items() if master.startswith("RM_IHPSG13")}
    # Macro heights from the name of their size (256x32 and 1024x32 memories)
    heights = {"256x32": 118.78, "1024x32": 336.46}
    def row_of(*keys):
        found = [(xy[1], masters[name]) for name, xy in macros.items() if any(key in name for key in keys)]
        if len(found) != 2:
            sys.exit(f"{def_path}: macros {keys} not found")
        size = re.search(r"_(\d+x\d+)_", found[0][1]).group(1)
        if size not in heights:
            sys.exit(f"{def_path}: no height known for {found[0][1]}")
        return min(y for y, _ in found), max(y for y, _ in found) + heights[size]
    rows = [("banks 2 and 3", row_of("u_bank2", "u_bank3")), ("banks 0 and 1", row_of("u_bank0", "u_bank1")),
            ("cap_drive and cap_fwd", row_of("u_mem_drive", "u_mem_fwd"))]
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    counts = [0] * len(rows)
    big = [0] * len(rows)
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        ys = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if inst == "PIN":
                if pin in pins:
                    ys.append(pins[pin][1])
            elif inst in where:
                ys.append(where[inst][1])
        if len(ys) < 2:
            continue
        for index, (_, (bottom, top)) in enumerate(rows):
            if min(ys) < bottom and max(ys) > top:
                if len(ys) > fanout_limit:
                    big[index] += 1
                else:
                    counts[index] += 1
    print(f"# nets across each macro row in the placed layout {def_path}")
    for (row, (bottom, top)), count, many in zip(rows, counts, big):
        print(f"row {row} ({bottom:.0f} to {top:.0f} um): {count} nets, and {many} of more than {fanout_limit} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="the synthesized netlist, or with --placed a placed DEF")
    parser.add_argument("--placed", action="store_true", help="count from a placed DEF's cell positions")
    parser.add_argument("--fanout-limit", type=int, default=64,
                        help="nets with more pins take no part in giving bands")
    args = parser.parse_args()
    if args.placed:
        placed(args.netlist, args.fanout_limit)
        return

    ports, cells = parse(args.netlist)
    nets = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            nets[net].append(name)
    port_nets = {}
    for port in ports:
        port_nets.setdefault(port, []).append(port)

    band = {}
    for name, (master, _) in cells.items():
        found = band_of(name, UNIT_BANDS)
        if found:
            band[name] = found
    named = len(band)
    for _ in range(40):
        changed = 0
        for name in cells:
            if name in band and band_of(name, UNIT_BANDS):
                continue
            votes = collections.Counter()
            for net in cells[name][1].values():
                members = nets[net]
                if len(members) > args.fanout_limit:
                    continue
                for other in members:
                    if other != name and other in band:
                        votes[band[other]] += 1
                found = band_of(net, PORT_BANDS) if net in ports else None
                if found:
                    votes[found] += 2
            if votes:
                best = votes.most_common(1)[0][0]
                if band.get(name) != best:
                    band[name] = best
                    changed += 1
        if changed == 0:
            break
    unplaced = [name for name in cells if name not in band]

    crossings = [collections.Counter() for _ in ROWS]
    globals_ = []
    for net, members in nets.items():
        if net in GLOBAL_PORTS or net.startswith("1'b"):
            continue
        indices = {BANDS.index(band[m]) for m in members if m in band}
        if net in ports:
            found = band_of(net, PORT_BANDS)
            if found:
                indices.add(BANDS.index(found))
        if len(members) > args.fanout_limit:
            globals_.append((net, len(members), sorted(BANDS[i] for i in indices)))
            continue
        if len(indices) < 2:
            continue
        low, high = min(indices), max(indices)
        kind = "-".join(BANDS[i] for i in sorted(indices))
        for row, (_, above) in enumerate(ROWS):
            if low <= above < high:
                crossings[row][kind] += 1

    print(f"# north-south nets across each macro row, from {args.netlist}")
    print(f"# cells {len(cells)}, by unit name {named}, by neighbours {len(cells) - named - len(unplaced)}, "
          f"without a band {len(unplaced)}")
    for (row, _), counter in zip(ROWS, crossings):
        print(f"row {row}: {sum(counter.values())} nets")
        for kind, count in counter.most_common():
            print(f"    {kind:<40} {count}")
    print(f"nets of more than {args.fanout_limit} pins, left out: {len(globals_)}")
    for net, count, spanned in sorted(globals_, key=lambda item: -item[1])[:20]:
        print(f"    {net:<40} {count:6d}  {' '.join(spanned)}")


if __name__ == "__main__":
    main()
