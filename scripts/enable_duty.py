#!/usr/bin/env python3
"""Enable duty of every clock gate and load duty of every free-running register group.

The duty comes from an RTL run of the workload with a value dump: at each rising edge of a
group's clock, a gate counts as on if its enable is 1 just before the edge, and a group counts
as loaded if any of its bits takes a new value at that edge. A load of an equal value cannot be
seen in a dump, so the load share is that of new values, as the plan asks. Which registers a gate
drives comes from the synthesized netlist, and each group's power from the sign-off run's power
report on the routed netlist: its flops, its clock gate and the clock buffers below the gate.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
CELL = re.compile(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REGISTER = re.compile(r"^(?P<name>.+?)(\[(?P<bit>\d+)\])?\$_")

# Kinds of the reasons list
KINDS = ("synchronizer", "reset-sequencer", "spare", "sram-enable", "event", "input-pin", "busy",
         "predistorter-half", "idle", "slack", "small", "unproved")
SMALL = 8
SLACK = re.compile(r"[-+]?\d+(\.\d+)?\s*ns\b")
INDEX = re.compile(r"\[\d+\]")
GLOB = re.compile(r"[*?\[]")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    cells = {}
    for cell, name, connections in CELL.findall(path.read_text()):
        cells[name.lstrip("\\").strip()] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(connections)})
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def register_bit(instance):
    """RTL register and bit of a synthesized flop, as in u_fpd.in_data_q[3]$_DFF_PN0_."""
    match = REGISTER.match(instance)
    if not match:
        return instance, None
    bit = match.group("bit")
    return match.group("name"), (int(bit) if bit is not None else None)


def read_groups(netlist, clocks):
    """Each flop's group: the gate instance that clocks it, or its register on a free clock."""
    gate_of_net = {}
    gates = {}
    for name, (cell, pins) in netlist.items():
        if GATE.match(cell):
            gate = name.rsplit(".u_cell", 1)[0]
            gate_of_net[pins["GCLK"]] = gate
            gates[gate] = {"clock": pins["CLK"], "enable_scope": gate, "flops": []}
    free = defaultdict(lambda: {"flops": []})
    for name, (cell, pins) in netlist.items():
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        if net in gate_of_net:
            gates[gate_of_net[net]]["flops"].append(name)
        elif net in clocks:
            register, _ = register_bit(name)
            free[register]["flops"].append(name)
            free[register]["clock"] = net
        else:
            fail(f"flop {name} is clocked from {net}, which is neither a clock gate nor a clock port")
    return gates, dict(free)


def read_power(folder):
    table = folder / "instances.tsv"
    if not table.is_file():
        fail(f"no {table}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
        fail(f"{table} does not start with the expected header")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], float(fields[-1]))
        except (IndexError, ValueError):
            fail(f"{table}:{number} cannot be read")
    return power


def tree_below(routed, gate_cell):
    """Clock buffers below a gate in the routed netlist."""
    loads = defaultdict(list)
    for name, (cell, pins) in routed.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "A_CLK"):
                loads[net].append(name)
    buffers = []
    stack = [routed[gate_cell][1]["GCLK"]]
    while stack:
        net = stack.pop()
        for load in loads.get(net, []):
            if BUFFER.match(routed[load][0]):
                buffers.append(load)
                stack.append(routed[load][1]["X"])
    return buffers


class Dump:
    """The signals of a value dump by their full dotted name, with their identifiers."""

    def __init__(self, path):
        if not path.is_file():
            fail(f"no dump {path}")
        self.path = path
        self.ids = {}
        self.width = {}
        scope = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    name = ".".join(scope + [words[4]])
                    self.ids[name] = words[3]
                    self.width[words[3]] = int(words[2])
                elif words[0] == "$enddefinitions":
                    break
        if not self.ids:
            fail(f"{path} declares no signals")

    def find(self, name):
        if name not in self.ids:
            fail(f"{self.path} has no signal {name}")
        return self.ids[name]

    def walk(self, clocks, enables, groups):
        """Rising edges of each clock after the reset's release; for each enable the edges at which
        it was 1 just before; for each group of identifiers the edges at which any of them changed."""
        value = {}
        edges = {clock: 0 for clock in clocks}
        high = {ident: defaultdict(int) for ident in enables}
        loads = [defaultdict(int) for _ in groups]
        member = defaultdict(list)
        for index, ids in enumerate(groups):
            for ident in ids:
                member[ident].append(index)
        pending = {}
        released = False

        def flush():
            nonlocal released
            if not pending:
                return
            rising = [clock for clock in edges if pending.get(clock) == "1" and value.get(clock) == "0"]
            if released and rising:
                touched = set()
                for ident, new in pending.items():
                    if ident in member and new != value.get(ident):
                        touched.update(member[ident])
                for clock in rising:
                    edges[clock] += 1
                    for ident in enables:
                        if value.get(ident) == "1":
                            high[ident][clock] += 1
                    for index in touched:
                        loads[index][clock] += 1
            value.update(pending)
            pending.clear()
            if not released and value.get(self.reset) == "1":
                released = True

        with open(self.path) as stream:
            for line in stream:
                if line.startswith("$enddefinitions"):
                    break
            for line in stream:
                if not line.strip():
                    continue
                head = line[0]
                if head == "#":
                    flush()
                elif head in "01xzXZ":
                    pending[line[1:].strip()] = head
                elif head in "bB":
                    bits, ident = line[1:].split()
                    pending[ident] = bits
                elif head in "rR$":
                    continue
                else:
                    fail(f"{self.path}: unread line {line.strip()[:40]}")
            flush()
        return edges, high, loads


def read_reasons(path):
    """Lines of GROUP KIND REASON, keyed by group."""
    if not path.is_file():
        fail(f"no reasons list {path}")
    reasons = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = line.split(None, 2)
        if len(fields) != 3:
            fail(f"{where}: unparsed line '{line.strip()}'")
        group, kind, reason = fields
        if kind not in KINDS:
            fail(f"{where}: unknown kind {kind}")

        # A bracket around digits alone (u_cap.row_tag[0]) is an RTL array index and part of the
        # name. Any other bracket, star or question mark makes a pattern, which only spare flops
        # may use, because they are added at floorplan and the synthesized netlist has none.
        pattern = bool(GLOB.search(INDEX.sub("", group)))
        if pattern and not (kind == "spare" and group.startswith("spare_")):
            fail(f"{where}: {group} is a unit-wide pattern")
        if kind == "predistorter-half" and not group.startswith("u_fpd."):
            fail(f"{where}: {group} is listed predistorter-half but is not in u_fpd")
        if kind == "slack" and not SLACK.search(reason):
            fail(f"{where}: {group} is listed for slack but its reason holds no slack figure in ns")
        if kind == "unproved" and "undecided" not in reason:
            fail(f"{where}: {group} is listed unproved but its reason names no undecided proof")
        if group in reasons:
            fail(f"{where}: {group} is listed twice")
        reasons[group] = (kind, reason.strip(), pattern)
    if not reasons:
        fail(f"{path} holds no reasons")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", type=Path, help="value dump of the workload run")
    parser.add_argument("netlist", type=Path, help="synthesized netlist")
    parser.add_argument("routed", type=Path, help="routed netlist of the sign-off run")
    parser.add_argument("power", type=Path, help="power folder of that sign-off run")
    parser.add_argument("reasons", type=Path, help="reasons list of free-running groups")
    parser.add_argument("--scope", default="tern_dpd_tb.dut", help="the design's scope in the dump")
    parser.add_argument("--reset", default="core_rst_n", help="reset port; cycles count from its release")
    parser.add_argument("--half", type=float, default=0.5, help="load share at or under which a group may be gated")
    args = parser.parse_args()

    clocks = ["core_clk", "apb_pclk"]
    netlist = read_netlist(args.netlist)
    routed = read_netlist(args.routed)
    power = read_power(args.power)
    gates, free = read_groups(netlist, clocks)
    if not gates:
        fail(f"{args.netlist} has no clock gates")

    reasons = read_reasons(args.reasons)

    dump = Dump(args.dump)
    dump.reset = dump.find(f"{args.scope}.{args.reset}")
    clock_ids = {clock: dump.find(f"{args.scope}.{clock}") for clock in clocks}

    def register_ids(flops):
        ids = set()
        for flop in flops:
            register, _ = register_bit(flop)
            ids.add(dump.find(f"{args.scope}.{register}"))
        return ids

    gate_list = sorted(gates)
    free_list = sorted(free)
    for gate in gate_list:
        gates[gate]["enable"] = dump.find(f"{args.scope}.{gate}.enable")
        gates[gate]["ids"] = register_ids(gates[gate]["flops"])
    for register in free_list:
        free[register]["ids"] = {dump.find(f"{args.scope}.{register}")}
    groups = [gates[gate]["ids"] for gate in gate_list] + [free[register]["ids"] for register in free_list]
    enables = {gates[gate]["enable"] for gate in gate_list}

    edges, high, loads = dump.walk(list(clock_ids.values()), enables, groups)
    for clock, ident in clock_ids.items():
        if edges[ident] == 0:
            fail(f"no rising edge of {clock} after reset in {args.dump}")
    for index, gate in enumerate(gate_list):
        gates[gate]["loads"] = loads[index]
    for index, register in enumerate(free_list):
        free[register]["loads"] = loads[len(gate_list) + index]

    def group_power(flops, extra=()):
        total = 0.0
        for name in list(flops) + list(extra):
            if name not in power:
                fail(f"{name} is not in the power report")
            total += power[name][1]
        return total * 1e3

    print("# Clock gates: share of workload cycles with the enable on, and with a new value loaded")
    print(f"{'gate':48s} {'flops':>5s} {'enable':>7s} {'load':>7s} {'flops mW':>9s} {'clock mW':>9s}")
    rows = []
    for gate, info in gates.items():
        clock = clock_ids[info["clock"]] if info["clock"] in clock_ids else None
        if clock is None:
            fail(f"gate {gate} is clocked from {info['clock']}")
        enable = high[info["enable"]][clock] / edges[clock]
        load = info["loads"][clock] / edges[clock]
        cell = f"{gate}.u_cell"
        buffers = tree_below(routed, cell)
        rows.append((gate, len(info["flops"]), enable, load, group_power(info["flops"]), group_power([cell], buffers)))
    for row in sorted(rows, key=lambda r: -(r[4] + r[5])):
        print(f"{row[0]:48s} {row[1]:5d} {row[2]:7.3f} {row[3]:7.3f} {row[4]:9.3f} {row[5]:9.3f}")

    print()
    print("# Free-running groups: share of workload cycles with a new value loaded, and the reason it stays free")
    print(f"{'group':40s} {'flops':>5s} {'load':>7s} {'flops mW':>9s}  {'kind':17s}  reason")
    gated = {register_bit(flop)[0] for info in gates.values() for flop in info["flops"]}
    problems = []
    used = set()
    rows = []
    for register, info in free.items():
        clock = clock_ids[info["clock"]]
        load = info["loads"][clock] / edges[clock]
        line = register if register in reasons else next(
            (group for group, (_, _, pattern) in reasons.items() if pattern and fnmatch.fnmatchcase(register, group)), None)
        kind, reason = reasons[line][:2] if line else ("", "")
        if line:
            used.add(line)
        if kind == "busy" and load <= args.half:
            problems.append(f"{register} is listed busy but loads {load:.3f} of the cycles, at most half")
        if kind == "small" and len(info["flops"]) >= SMALL:
            problems.append(f"{register} is listed small but has {len(info['flops'])} flops, {SMALL} or more")
        rows.append((register, len(info["flops"]), load, group_power(info["flops"]), kind, reason))
    open_groups = 0
    for row in sorted(rows, key=lambda r: -r[3]):
        mark = ""
        if not row[4]:
            mark = "NO REASON" + (", loads at most half the cycles" if row[2] <= args.half else "")
            problems.append(f"{row[0]} has no line in the reasons list (loads {row[2]:.3f} of the cycles)")
            open_groups += 1
        print(f"{row[0]:40s} {row[1]:5d} {row[2]:7.3f} {row[3]:9.3f}  {row[4]:17s}  {row[5] or mark}")

    # Spare flops may be missing from the synthesized netlist
    for group, (kind, _, _) in reasons.items():
        if group in used or kind == "spare":
            continue
        if group in gated:
            problems.append(f"{args.reasons}: {group} names a gated register")
        else:
            problems.append(f"{args.reasons}: {group} matches no free-running group (stale line)")

    print()
    print(f"cycles after reset: {', '.join(f'{clock} {edges[ident]}' for clock, ident in clock_ids.items())}")
    print(f"gates: {len(gates)}, gated flops: {sum(len(i['flops']) for i in gates.values())}, "
          f"free-running groups: {len(free)}, free-running flops: {sum(len(i['flops']) for i in free.values())}, "
          f"groups without a reason: {open_groups}")
    kinds = Counter(row[4] for row in rows if row[4])
    print(f"kinds: {', '.join(f'{kind} {kinds[kind]}' for kind in KINDS if kinds[kind])}")
    if problems:
        print()
        for problem in problems:
            print(f"FAIL: {problem}")
        sys.exit(1)

if __name__ == "__main__":
    main()
