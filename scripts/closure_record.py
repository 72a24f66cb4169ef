#!/usr/bin/env python3
"""Closure figures of a sign-off run and its layout build, as a reStructuredText excerpt for a run record."""

import argparse
import hashlib
import json
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ("core_clk", "apb_pclk")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
LATE_ROWS = ("clock uncertainty", "clock reconvergence pessimism", "library ", "output external delay",
             "data required time")

# Path groups that the record follows by name
TRACKED = (
    ("cap_rev read data", re.compile(r"^u_cap\.u_mem_rev\.u_macro(/A_DOUT\[\d+\])?$"),
     re.compile(r"^u_cap\.(rev_q|u_mem_rev\.read_q)\[\d+\]\$\w+(/D)?$")),
    ("firmware read buses", re.compile(r"^u_(grid|cap)\.fw_rdata\[\d+\]\$\w+(/Q)?$"),
     re.compile(r"^u_regs\.ack_rdata_q\[\d+\]\$\w+(/D)?$")),
)


class Missing(Exception):
    pass


def fail(message):
    raise Missing(message)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def literal(name):
    return f"``{name}``"


def ns(value):
    return f"{value:.3f}"


def table(headers, rows):
    cells = [[str(cell) for cell in headers]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


# Sign-off timing reports

class Row:
    def __init__(self, numbers, text):
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.time = numbers[-1]
        self.text = text
        match = re.match(r"^(\S+) \((.*)\)$", text)
        self.pin, self.cell = (match.group(1), match.group(2)) if match else (None, None)


def parse_row(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if not numbers:
        return None
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    return Row(numbers, " ".join(tokens))


def parse_path(block, source):
    lines = block.splitlines()

    def field(label):
        for index, line in enumerate(lines):
            if line.startswith(label):
                rest = line[len(label):].strip()
                note = lines[index + 1].strip() if index + 1 < len(lines) and lines[index + 1].startswith(" ") else ""
                return rest, note
        fail(f"{source}: a path has no '{label}' line")

    start, start_note = field("Startpoint:")
    end, end_note = field("Endpoint:")
    start_name, end_name = start.split()[0], end.split()[0]
    group = field("Path Group:")[0]
    kind = field("Path Type:")[0]

    try:
        first = next(index for index, line in enumerate(lines) if line.startswith("-----")) + 1
    except StopIteration:
        fail(f"{source}: path to {end_name} has no table")
    arrival, required = [], []
    slack = None
    part = arrival
    for line in lines[first:]:
        if not line.strip():
            if part is arrival and arrival:
                part = required
            continue
        if line.startswith("-----"):
            part = None
            continue
        row = parse_row(line)
        if row is None:
            fail(f"{source}: unparsed line '{line.strip()}' in the path to {end_name}")
        if row.text.startswith("slack ("):
            slack = row.time
            break
        if part is not None:
            part.append(row)
    if slack is None:
        fail(f"{source}: path to {end_name} has no slack line")
    if not arrival or arrival[-1].text != "data arrival time":
        fail(f"{source}: path to {end_name} has no data arrival time")
    if not required or required[-1].text != "data required time":
        fail(f"{source}: path to {end_name} has no data required time")
    arrival_time = arrival.pop().time
    required_time = required.pop().time

    from_port = "input port" in start + start_note
    to_port = "output port" in end + end_note
    if from_port:
        matches = [index for index, row in enumerate(arrival) if row.pin == start_name and row.cell == "in"]
    else:
        matches = [index for index, row in enumerate(arrival) if row.pin and start_name in (row.pin, instance_of(row.pin))]
    if not matches:
        fail(f"{source}: no row of the startpoint {start_name} in the path to {end_name}")
    begin = matches[-1]
    last = arrival[-1]
    if not last.pin or end_name not in (last.pin, instance_of(last.pin)):
        fail(f"{source}: the path to {end_name} does not end on its endpoint")
    cells = arrival[begin + 1:-1]
    for row in cells:
        if not row.pin or "/" not in row.pin:
            fail(f"{source}: unparsed data path row '{row.text}' in the path to {end_name}")

    reference = begin - 1
    if reference >= 0 and arrival[reference].text == "input external delay":
        reference -= 1
    launch_edge = arrival[0].time if arrival[0].text.startswith("clock ") else 0.0
    launch_time = arrival[reference].time if reference >= 0 else launch_edge
    budget_row = required[0]
    late = next((index for index, row in enumerate(required) if row.text.startswith(LATE_ROWS)), len(required))
    capture_time = required[late - 1].time if late > 0 else budget_row.time
    latency = late > 1 and budget_row.text.startswith("clock ")

    names = [start_name] + [instance_of(row.pin) for row in cells] + [end_name]
    units = []
    for index, name in enumerate(names):
        unit = "port" if (index == 0 and from_port) or (index == len(names) - 1 and to_port) else unit_of(name)
        if unit and unit not in units:
            units.append(unit)
    steps = [arrival[begin]] + cells
    return {
        "start": start_name, "end": end_name, "group": group, "kind": kind, "slack": slack,
        "depth": len(cells), "units": units, "from_port": from_port,
        "data": arrival_time - launch_time, "largest": max(steps, key=lambda row: row.delay or 0.0),
        "launch": launch_time - launch_edge, "capture": capture_time - budget_row.time if latency else None,
        "budget": budget_row.time - launch_edge, "budget_text": budget_row.text,
        "margin": capture_time - required_time, "end_pin": last.pin,
    }


def parse_paths(path):
    text = read_text(path)
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    # The timer warns once when two clocks share no period that it can expand, as the 150 MHz
    # grade's 6.666 ns and 20 ns do. Every path between them is bounded by set_max_delay.
    lead = [line for line in blocks[0].splitlines() if line.strip()]
    if any(not line.startswith("[WARNING STA-1010] No common period was found between clocks") for line in lead):
        fail(f"{path}: text before the first path")
    paths = [parse_path(block, path) for block in blocks[1:]]
    if not paths:
        fail(f"{path}: no paths")
    return paths


def corner_folder(signoff, mode, role):
    folder = signoff / "timing" / mode
    found = sorted(child for child in folder.glob(f"{role}_*") if child.is_dir()) if folder.is_dir() else []
    if len(found) != 1:
        fail(f"{folder}: expected one {role} corner folder, found {len(found)}")
    return found[0]


def worst_paths(signoff, mode, role, check):
    folder = corner_folder(signoff, mode, role)
    report = folder / f"{check}.rpt"
    paths = parse_paths(report)
    kind = "max" if check == "setup" else "min"
    if any(path["kind"] != kind for path in paths):
        fail(f"{report}: holds paths that are not of type {kind}")
    for clock in CLOCKS:
        if not any(path["group"] == clock for path in paths):
            fail(f"{report}: no path in the {clock} group")
    paths = [path for path in paths if path["group"] != "asynchronous"]
    paths.sort(key=lambda path: path["slack"])
    return folder, report, paths[:5]


def cells(count):
    return f"{count} cell" if count == 1 else f"{count} cells"


def limit_line(path, check):
    step = path["largest"]
    share = f"{literal(step.pin)} ({step.cell}) is its largest step with {ns(step.delay or 0.0)} ns"
    data = f"{ns(path['data'])} ns from the launch to {literal(path['end_pin'])} over {cells(path['depth'])}"
    if path["capture"] is None:
        clock = f"It is timed from the launch pin against the {ns(path['budget'])} ns of its {path['budget_text']}, without clock latency"
    else:
        skew = path["capture"] - path["launch"]
        clock = f"The capture clock is {ns(abs(skew))} ns {'later' if skew >= 0 else 'earlier'} than the launch clock"
    if check == "setup":
        return (f"The worst path takes {data}, and {share}. {clock}, and setup time, uncertainty and "
                f"pessimism removal take {ns(path['margin'])} ns of the {ns(path['budget'])} ns.")
    return (f"The worst path takes {data}, and {share}. {clock}, and hold time, uncertainty and "
            f"pessimism removal move the required time by {path['margin'] * -1:+.3f} ns.")


def endpoint_slacks(folder, side):
    path = folder / "sta.tsv"
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min") or not NUMBER.match(fields[4]):
            fail(f"{path}:{number}: unparsed slack row")
        if fields[1] == side:
            rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
    if not rows:
        fail(f"{path}: no {side} slack rows")
    return rows


def tracked_groups(label, paths, folder, side):
    rows = []
    checks = ("setup", "output setup") if side == "max" else ("hold", "output hold")
    slacks = [row for row in endpoint_slacks(folder, side) if row[1] in checks]
    for name, start_pattern, end_pattern in TRACKED:
        listed = sum(1 for path in paths if start_pattern.match(path["start"]) and end_pattern.match(path["end"]))
        ends = [row for row in slacks if end_pattern.match(row[2])]
        if not ends:
            fail(f"{folder / 'sta.tsv'}: no endpoint of the {name}")
        own = [row for row in ends if start_pattern.match(row[3])]
        floor = min(ends)
        if own and min(own)[0] <= floor[0]:
            worst = min(own)
            value = ns(worst[0])
            note = f"to {literal(instance_of(worst[2]))}"
        elif own:
            value = f"{ns(floor[0])} to {ns(min(own)[0])}"
            note = (f"worst at {literal(instance_of(min(own)[2]))}, and a worse endpoint of the group has its "
                    "worst path from elsewhere")
        else:
            starts = Counter(register_group(instance_of(row[3])) for row in ends)
            value = f"at least {ns(floor[0])}"
            note = ("no endpoint's worst path starts here, the endpoints' worst paths start at "
                    + ", ".join(literal(start) for start, _ in starts.most_common(2)))
        rows.append([name, label, f"{listed} of {len(paths)}", value, note])
    return rows


def timing_section(signoff, out):
    out += ["Timing", "------", ""]
    out.append("Each table holds the five worst paths of one mode and check, taken from the sign-off report that "
               "lists the five worst of each path group. The asynchronous group (reset recovery and removal) is "
               "left out. Depth counts the cells between startpoint and endpoint, and the units are the top-level "
               "instances named on the path.")
    out.append("")
    group_rows = []
    for mode, role, check, side in (("func", "slow", "setup", "max"), ("shift", "slow", "setup", "max"),
                                    ("func", "fast", "hold", "min"), ("shift", "fast", "hold", "min")):
        folder, report, paths = worst_paths(signoff, mode, role, check)
        label = f"{mode} {check}, {role}"
        out.append(f"{mode.capitalize()} {check} at {folder.name}, from {literal(str(report.relative_to(signoff)))}:")
        out.append("")
        rows = [[literal(path["start"]), literal(path["end"]), path["group"], f"{path['slack']:+.3f}",
                 path["depth"], " to ".join(path["units"]) or "none named"] for path in paths]
        out += table(["Start", "End", "Group", "Slack (ns)", "Depth", "Units"], rows)
        out += ["", limit_line(paths[0], check), ""]
        group_rows += tracked_groups(label, paths, folder, side)

    out.append("The cap_rev read data (``u_cap.u_mem_rev.u_macro`` to ``u_cap.rev_q``, or to the wrapper's "
               "``u_cap.u_mem_rev.read_q`` on the deep-capture derivative) and the firmware read "
               "buses (``u_grid.fw_rdata`` and ``u_cap.fw_rdata`` to ``u_regs.ack_rdata_q``) among the listed "
               "paths, with their worst slack from the sign-off's slack list of every endpoint "
               "(``sta.tsv`` beside each report). That list keeps only the worst path of each endpoint, so where "
               "other paths set a group's endpoints it bounds the group's slack from below.")
    out.append("")
    out += table(["Group", "Check", "Listed", "Worst slack (ns)", "Note"], group_rows)
    out.append("")


# Final netlist

def parse_lefs(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) > 1:
                macro, pin = tokens[1], None
            elif macro and tokens[0] == "SIZE" and len(tokens) >= 4:
                sizes[macro] = float(tokens[1]) * float(tokens[3])
            elif macro and tokens[0] == "PIN" and len(tokens) > 1:
                pin = tokens[1]
            elif macro and pin and tokens[0] == "DIRECTION" and tokens[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif macro and tokens[0] == "END" and len(tokens) > 1 and tokens[1] == macro:
                macro = pin = None
    if not sizes:
        fail(f"no cell sizes in {', '.join(str(path) for path in paths)}")
    return sizes, outputs


def flow_lefs(flow):
    log = flow / "floorplan.log"
    paths = [Path(match) for match in re.findall(r"LEF file: (\S+),", read_text(log))]
    if not paths:
        fail(f"{log}: names no LEF file")
    return paths


class Netlist:
    INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")

    def __init__(self, path, sizes, outputs):
        text = read_text(path)
        self.path = path
        self.lef_outputs = outputs
        self.masters, self.pins = {}, {}
        self.driver, self.loads = {}, defaultdict(list)
        for master, name, body in self.INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in sizes:
                fail(f"{path}: {name} is a {master}, which no LEF read by the flow has")
            name = name.lstrip("\\")
            self.masters[name] = master
            connections = {}
            for pin, net in self.PIN.findall(body):
                nets = [item.strip().lstrip("\\") for item in net.strip("{}").split(",")] if net.startswith("{") \
                    else [net.strip().lstrip("\\")]
                nets = [item for item in nets if item]
                connections[pin] = nets
                for item in nets:
                    if pin in outputs[master]:
                        self.driver[item] = (name, pin)
                    else:
                        self.loads[item].append((name, pin))
            self.pins[name] = connections
        if not self.masters:
            fail(f"{path}: no instances")
        self.ports_out = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
        self.flops = sorted(name for name, master in self.masters.items() if master.startswith("sg13g2_sdf"))
        if not self.flops:
            fail(f"{path}: no scan flops")

    def net(self, name, pin):
        nets = self.pins[name].get(pin)
        if not nets:
            fail(f"{self.path}: {name} has no net on {pin}")
        return nets[0]


def trace_clocks(netlist):
    memo = {}
    buffers = defaultdict(set)

    def walk(net):
        chain = []
        while net not in memo:
            if net in CLOCKS:
                memo[net] = (net, 0, False)
                break
            if net not in netlist.driver:
                fail(f"{netlist.path}: clock net {net} has no driver and is no clock port")
            name, _ = netlist.driver[net]
            master = netlist.masters[name]
            if master.startswith("sg13g2_buf"):
                chain.append((net, name, False))
                net = netlist.net(name, "A")
            elif master.startswith("sg13g2_slgcp"):
                chain.append((net, name, True))
                net = netlist.net(name, "CLK")
            else:
                fail(f"{netlist.path}: clock net {net} is driven by {name} ({master}), not a buffer or clock gate")
        root, depth, gated = memo[net]
        for item, name, is_gate in reversed(chain):
            depth += 1
            gated = gated or is_gate
            memo[item] = (root, depth, gated)
            if not is_gate:
                buffers[root].add(name)
        return memo[chain[0][0]] if chain else memo[net]

    flops = {name: walk(netlist.net(name, "CLK")) for name in netlist.flops}
    macros = {name: walk(netlist.net(name, "A_CLK")) for name, connections in netlist.pins.items()
              if "A_CLK" in connections}
    return flops, macros, buffers


def register_group(name):
    group = re.sub(r"\$_.*$", "", name)
    group = re.sub(r"\[\d+\]", "[*]", group)
    return re.sub(r"(\[\*\])+$", "", group)


# RTL comments that say why a register runs on the free clock
REASONS = Path(__file__).resolve().parent / "ungated_reasons.txt"
REASON = re.compile(r"free[- ]running|free clock|ungated|not gated|no clock gate|every cycle|each cycle", re.I)


class Sources:
    def __init__(self, folder):
        self.modules, self.children = {}, {}
        for path in sorted(folder.glob("*.sv")):
            text = path.read_text()
            for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
                self.modules[module] = (path, text.splitlines())
                self.children[module] = dict(
                    (instance, child) for child, instance in
                    re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(u_\w+)\s*\(", text, re.M))
        if not self.modules:
            fail(f"{folder}: no SystemVerilog modules")

    def reason(self, top, group):
        parts = group.split(".")
        module = top
        for part in parts[:-1]:
            if part.startswith("u_"):
                module = self.children.get(module, {}).get(part)
                if module not in self.modules:
                    return ""
        path, lines = self.modules[module]
        register = parts[-1]
        uses = re.compile(rf"^\s*(logic|reg|\w+_t)\b.*\b{re.escape(register)}\b|^\s*always_ff\b")
        assigned = re.compile(rf"\b{re.escape(register)}\b(\[[^\]]*\])*(\.\w+)?\s*<=")
        for index, line in enumerate(lines):
            if not uses.match(line):
                continue
            if line.lstrip().startswith("always_ff"):
                indent = len(line) - len(line.lstrip())
                close = next((later for later in range(index + 1, len(lines)) if lines[later].strip()
                              and len(lines[later]) - len(lines[later].lstrip()) <= indent), len(lines) - 1)
                if not assigned.search("\n".join(lines[index:close + 1])):
                    continue
            above = index - 1
            while above >= 0 and lines[above].strip() and not lines[above].lstrip().startswith("//"):
                above -= 1
            comment = []
            while above >= 0 and lines[above].lstrip().startswith("//"):
                comment.insert(0, lines[above].strip().lstrip("/").strip())
                above -= 1
            text = " ".join(comment)
            if REASON.search(text):
                return f"{text} ({path.name}:{above + 2})"
        return ""


def clock_section(signoff, reports, netlist, flops, macros, buffers, out, eco=False):
    out += ["Clock trees", "-----------", ""]
    arrivals = {}
    for role in ("slow", "fast"):
        folder = corner_folder(signoff, "func", role)
        path = folder / "sta.tsv"
        sinks = defaultdict(list)
        for number, line in enumerate(read_text(path).splitlines(), start=1):
            if line.startswith("sink\t"):
                fields = line.split("\t")
                if len(fields) != 4 or not NUMBER.match(fields[3]):
                    fail(f"{path}:{number}: unparsed sink row")
                sinks[fields[1]].append(float(fields[3]))
        for clock in CLOCKS:
            if not sinks[clock]:
                fail(f"{path}: no sink rows for {clock}")
        arrivals[role] = (folder.name, sinks)

    lead_report = reports / "3_cts_sram_clock.txt"
    lines = read_text(lead_report).splitlines()
    if not lines or not lines[0].startswith("macro") or "lead" not in lines[0]:
        fail(f"{lead_report}: first line is not the SRAM clock table's header")
    leads = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not all(NUMBER.match(field) for field in fields[1:4]):
            fail(f"{lead_report}: unparsed line '{line}'")
        leads.append((fields[0], float(fields[1]), float(fields[2]), float(fields[3]), fields[4]))
    if not leads:
        fail(f"{lead_report}: no SRAM rows")
    macro_roots = {name: macros[name][0] for name, *_ in leads if name in macros}
    for name, *_ in leads:
        if name not in macros:
            fail(f"{lead_report}: {name} is not a macro of {netlist.path}")

    rows = []
    for clock in CLOCKS:
        depths = [depth for root, depth, _ in flops.values() if root == clock]
        own = [lead for name, _, _, lead, _ in leads if macro_roots[name] == clock]
        for role in ("slow", "fast"):
            corner, sinks = arrivals[role]
            values = sinks[clock]
            lead = (f"{ns(min(own))} to {ns(max(own))}" if own else "no SRAM") if role == "slow" else ""
            rows.append([clock, corner, len(values), ns(min(values)), ns(max(values)), ns(max(values) - min(values)),
                         f"{min(depths)} to {max(depths)}", len(buffers[clock]), lead])
    out.append("Insertion delay and skew are the clock arrivals at the flop clock pins in the sign-off's func "
               f"timing (``sink`` rows of ``sta.tsv``), SRAM clock pins left out. Levels (buffers and clock gates "
               f"from the port to a flop) and buffers are traced in {literal(netlist.path.name)}. The SRAM lead is "
               f"how much earlier the SRAM clock pin is clocked than the registers at its pins, from "
               f"{literal(lead_report.name)}, written at the clock tree stage before routing"
               + (" of the base revision, whose tree the ECO keeps." if eco else "."))
    out.append("")
    out += table(["Clock", "Corner", "Flops", "Insertion min (ns)", "Insertion max (ns)", "Skew (ns)", "Levels",
                  "Buffers", "SRAM lead (ns)"], rows)
    out.append("")
    tree = read_text(reports / "3_cts_tree.txt")
    inserted = re.search(r"Total number of Buffers Inserted: (\d+)", tree)
    if not inserted:
        fail(f"{reports / '3_cts_tree.txt'}: no buffer total")
    out.append(f"The tree builder reported {inserted.group(1)} buffers for both trees in {literal('3_cts_tree.txt')}, "
               f"and the final netlist holds {sum(len(items) for items in buffers.values())} on the clock nets. "
               "The SRAM lead by macro:")
    out.append("")
    out += table(["Macro", "SRAM clock (ns)", "Registers (ns)", "Lead (ns)", "Clock net"],
                 [[literal(name), ns(sram), ns(registers), ns(lead), literal(net)]
                  for name, sram, registers, lead, net in leads])
    out.append("")


def read_reasons(path):
    reasons = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed reason line '{line}'")
        reasons.append((fields[0], fields[2].strip()))
    if not reasons:
        fail(f"{path}: no reasons")
    return reasons


def listed_reason(reasons, group):
    # The list names array registers by index (u_cap.row_tag[0]), and register_group folds them
    for name, reason in reasons:
        if group == register_group(name + "$_") or fnmatch.fnmatchcase(group, name):
            return reason
    return ""


def gating_section(netlist, flops, sources, top, out, with_reasons=True):
    out += ["Clock gating", "------------", ""]
    gated = sum(1 for _, _, is_gated in flops.values() if is_gated)
    parts = []
    for clock in CLOCKS:
        total = sum(1 for root, _, _ in flops.values() if root == clock)
        behind = sum(1 for root, _, is_gated in flops.values() if root == clock and is_gated)
        parts.append(f"{behind} of {total} on {clock}")
    out.append(f"{gated} of {len(flops)} flops ({100.0 * gated / len(flops):.1f}%) are behind a clock gate "
               f"({', '.join(parts)}), traced from each flop's clock pin in {literal(netlist.path.name)}.")
    groups = Counter((root, register_group(name)) for name, (root, _, is_gated) in flops.items() if not is_gated)
    if not with_reasons:
        out[-1] += (" The level has no idle gates of its own, so its ungated flops are counted by register "
                    "without reasons:")
        out.append("")
        rows = [[literal(group), root, count]
                for (root, group), count in sorted(groups.items(), key=lambda item: (-item[1], item[0][1]))]
        out += table(["Register", "Clock", "Flops"], rows)
        out.append("")
        return
    out[-1] += (" The ungated flops by register, each with the reason that an RTL comment gives, else the "
                f"one listed in {literal(REASONS.relative_to(ROOT).as_posix())}:")
    out.append("")
    rows = []
    reasons = read_reasons(REASONS)
    missing = []
    for (root, group), count in sorted(groups.items(), key=lambda item: (-item[1], item[0][1])):
        reason = sources.reason(top, group) or listed_reason(reasons, group)
        if not reason:
            missing.append(group)
        rows.append([literal(group), root, count, reason])
    if missing:
        fail(f"no reason for the ungated register groups {', '.join(missing)}; add them to {REASONS}")
    out += table(["Register", "Clock", "Flops", "Reason"], rows)
    out.append("")


def scan_section(reports, netlist, out):
    path = reports / "scan_chains.txt"
    lines = read_text(path).splitlines()
    if not lines or not re.match(r"^chain\s+clock\s+length\b", lines[0]):
        fail(f"{path}: first line is not the chain report's header")
    rows = []
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+\S+$", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        rows.append([match.group(1), match.group(2), match.group(3), match.group(4)])
    if not rows:
        fail(f"{path}: no chains")
    total = sum(int(row[2]) for row in rows)
    out += ["Scan chains", "-----------", ""]
    out.append(f"From {literal(path.name)}. The chains hold {total} flops, the final netlist has "
               f"{len(netlist.flops)} scan flops.")
    out.append("")
    out += table(["Chain", "Clock", "Length", "Wire (um)"], rows)
    out.append("")


def hold_section(flow, netlist, sizes, out, eco=False):
    rows = []
    for stage in ("place", "cts", "route"):
        log = flow / f"{stage}.log"
        counts = [int(value) for value in re.findall(r"Inserted (\d+) hold buffers", read_text(log))]
        rows.append([stage, " + ".join(str(value) for value in counts) if counts else "none reported",
                     sum(counts) if counts else ""])
    held = [name for name in netlist.masters if re.fullmatch(r"hold\d+", name)]
    masters = Counter(netlist.masters[name] for name in held)
    area = sum(sizes[netlist.masters[name]] for name in held)
    out += ["Hold buffers", "------------", ""]
    out.append(f"Hold buffers inserted by the repair of each stage, from its log in {literal(str(flow))}"
               + (", the base revision's build, since the ECO stage runs no hold repair" if eco else "") + ". The final "
               "netlist holds "
               f"{len(held)} cells named ``hold<n>`` with {area:.0f} um2 ("
               + ", ".join(f"{count} {master}" for master, count in masters.most_common()) + ").")
    out.append("")
    out += table(["Stage", "Inserted", "Total"], rows)
    out.append("")


def charge_units(netlist, sizes):
    units = {}
    for name in netlist.masters:
        unit = unit_of(name)
        if unit:
            units[name] = frozenset([unit])
        elif name.startswith("clkbuf_"):
            units[name] = frozenset(["clock tree"])

    def fanout(name):
        loads, ports = [], False
        for pin, nets in netlist.pins[name].items():
            if pin not in netlist.lef_outputs[netlist.masters[name]]:
                continue
            for net in nets:
                ports = ports or re.sub(r"\[\d+\]$", "", net) in netlist.ports_out
                loads += [load for load, _ in netlist.loads.get(net, ())]
        return loads, ports

    def reached(start):
        stack, visiting = [(start, False)], set()
        while stack:
            name, expanded = stack.pop()
            if name in units:
                continue
            loads, ports = fanout(name)
            if not expanded:
                if name in visiting:
                    continue
                visiting.add(name)
                stack.append((name, True))
                stack += [(load, False) for load in loads if load not in units]
                continue
            found = {"ports"} if ports else set()
            for load in loads:
                found |= units.get(load, frozenset()) - {"clock tree"}
            units[name] = frozenset(found)
        return units[start]

    charged = Counter()
    area = defaultdict(float)
    for name, master in netlist.masters.items():
        found = reached(name)
        if len(found) == 2 and "ports" in found:
            found = found - {"ports"}
        if len(found) == 1:
            key = next(iter(found))
        elif found:
            key = "shared"
        else:
            key = "no load" if netlist.lef_outputs[master] else "antenna diodes"
        charged[key] += 1
        area[key] += sizes[master]
    return charged, area


def area_section(reports, netlist, sizes, out, signoff=None):
    charged, area = charge_units(netlist, sizes)
    macro_area = defaultdict(float)
    for name, master in netlist.masters.items():
        if "A_CLK" in netlist.pins[name]:
            macro_area[unit_of(name) or "top"] += sizes[master]
    total = sum(area.values())
    if signoff is None:
        report = reports / "6_final_utilization.txt"
        match = re.search(r"Design area (\d+) um\^2", read_text(report))
        if not match:
            fail(f"{report}: no design area")
        stated = float(match.group(1))
    else:
        # An ECO's build has no area report of its own: sign-off's figures of the same layout stand in.
        report = signoff / "report.json"
        figures = json.loads(read_text(report)).get("figures", {})
        if not all(isinstance(figures.get(key), (int, float)) for key in ("cell_area_um2", "macro_area_um2")):
            fail(f"{report}: no cell_area_um2 and macro_area_um2 figures")
        stated = figures["cell_area_um2"] + figures["macro_area_um2"]
    if abs(total - stated) > max(2.0, 1e-4 * total):
        fail(f"cell area of {netlist.path} adds up to {total:.0f} um2, {report} has {stated:.0f} um2")
    cells = total - sum(macro_area.values())
    rows = []
    for key in sorted(area, key=lambda item: (not item.startswith("u_"), -area[item])):
        standard = area[key] - macro_area.get(key, 0.0)
        rows.append([key, charged[key], f"{standard:.0f}", f"{100.0 * standard / cells:.1f}",
                     f"{macro_area[key]:.0f}" if macro_area.get(key) else ""])
    out += ["Cell area by unit", "-----------------", ""]
    out.append(f"From {literal(netlist.path.name)} and the LEF sizes, {total:.0f} um2 in all as in "
               f"{literal(report.name)}{' (cell and macro area)' if signoff is not None else ''}. The netlist is flat, so a cell without a unit prefix (logic, buffers, "
               "hold and port buffers) is charged to the unit whose registers, macros or output ports its output "
               "reaches. Cells that reach more than one unit, such as the reset and scan enable trees, are "
               "shared, and the clock tree buffers stand apart.")
    out.append("")
    out += table(["Unit", "Cells", "Standard cells (um2)", "Share (%)", "SRAM (um2)"], rows)
    out.append("")


def overflow_section(reports, flow, out, eco_reports=None):
    route_log = read_text(flow / "route.log")
    stages = [("placement", reports / "2_place_overflow.txt"), ("route", reports / "4_route_congestion.txt")]
    if "Route: repair on global routes" in route_log:
        stages.append(("route repair", reports / "4_route_congestion_repair.txt"))
    tables = {}
    for stage, path in stages:
        lines = read_text(path).splitlines()
        if not lines or not lines[0].startswith("channel"):
            fail(f"{path}: first line is not the channel overflow header")
        rows = {}
        for line in lines[1:]:
            match = re.match(r"^(.+?)\s+(-?[\d.]+ -?[\d.]+ -?[\d.]+ -?[\d.]+)\s+(\d+)\s+(\d+)\s+(\d+)$", line)
            whole = re.match(r"^whole design\s+(\d+)\s+(\d+)$", line)
            if match:
                rows[match.group(1)] = (int(match.group(3)), int(match.group(4)) + int(match.group(5)))
            elif whole:
                rows["whole design"] = (int(whole.group(1)), int(whole.group(2)))
            else:
                fail(f"{path}: unparsed line '{line}'")
        if "whole design" not in rows:
            fail(f"{path}: no whole-design row")
        tables[stage] = rows
    logged = re.findall(r"^Route: global-routing overflow (\d+) tracks in the macro channels, (\d+) in the whole design",
                        route_log, re.M)
    if not logged:
        fail(f"{flow / 'route.log'}: no global-routing overflow line")
    channels = sum(value for name, (_, value) in tables["route"].items() if name != "whole design")
    if (int(logged[0][0]), int(logged[0][1])) != (channels, tables["route"]["whole design"][1]):
        fail(f"{reports / '4_route_congestion.txt'} gives {channels} and {tables['route']['whole design'][1]} tracks, "
             f"route.log {logged[0][0]} and {logged[0][1]}")
    out += ["Global-routing overflow", "-----------------------", ""]
    if eco_reports is not None:
        path = eco_reports / "eco_congestion.rpt"
        spots = len(re.findall(r"^violation type:", read_text(path), re.M))
        out.append(f"The ECO kept the base revision's global route and routed its changed nets incrementally; its "
                   f"incremental global route reported {spots} congested gcell edge{'' if spots == 1 else 's'} in "
                   f"{literal(path.name)}, and sign-off's routing and DRC checks judge the detailed route. The "
                   "figures below are the base revision's.")
        out.append("")
    sources = [f"{literal(path.name)} ({stage})" for stage, path in stages]
    out.append("Tracks over capacity by macro channel, from " + ", ".join(sources[:-1]) + " and " + sources[-1]
               + ". The route figures agree with the route log. Each cell gives the overflowing gcell edges and "
               "the tracks over capacity.")
    out.append("")
    names = list(tables["route"])
    rows = [[name] + [f"{tables[stage].get(name, ('-', '-'))[0]} / {tables[stage].get(name, ('-', '-'))[1]}"
                      for stage, _ in stages] for name in names]
    out += table(["Channel"] + [stage.capitalize() for stage, _ in stages], rows)
    out.append("")


def header(signoff, flow, mixed, out):
    report = json.loads(read_text(signoff / "report.json"))
    judged = {key: value for key, value in report.get("inputs", {}).items() if key.endswith("6_final.def")}
    # An ECO's run also names the base layout it started from; the flow folder picks the one judged.
    if len(judged) > 1:
        judged = {key: value for key, value in judged.items() if Path(key).parent.name == flow.name}
    if len(judged) != 1:
        fail(f"{signoff / 'report.json'}: names no single 6_final.def among its inputs")
    (key, judged_hash), = judged.items()
    layout = flow / "6_final.def"
    if not layout.is_file():
        fail(f"{layout} is missing")
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    current = digest.hexdigest()
    verdict = report.get("verdict", "unknown")
    out.append(f"Sign-off run {literal(report.get('name', signoff.name))} (verdict {verdict}) judged "
               f"{literal(key)} with sha256 {judged_hash[:12]}. The flow figures are from {literal(str(flow))}.")
    out.append("")
    if current != judged_hash:
        message = (f"the flow folder's 6_final.def has sha256 {current[:12]}, the sign-off run judged "
                   f"{judged_hash[:12]}")
        if not mixed:
            fail(f"{message}. Rerun the sign-off on this layout, or pass --mixed-builds to write the record anyway")
        out.append(f"Note that the two builds differ: {message}. The timing and clock arrival figures belong to the "
                   "judged layout, every other figure to the flow folder's.")
        out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder (build/signoff/NAME)")
    parser.add_argument("reports", type=Path, help="the flow's report folder (build/tern_dpd/reports)")
    parser.add_argument("output", type=Path, help="reStructuredText excerpt to write")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder for the reasons")
    parser.add_argument("--title", default="Closure figures", help="the excerpt's title")
    parser.add_argument("--without-reasons", action="store_true",
                        help="count the ungated flops without reasons, for a level without idle gates")
    parser.add_argument("--base-flow", type=Path,
                        help="for an ECO build: the base revision's flow folder, whose stage logs and clock tree "
                             "reports the ECO kept")
    parser.add_argument("--mixed-builds", action="store_true",
                        help="write the record even if sign-off judged another layout than the flow folder holds")
    args = parser.parse_args()
    flow = args.reports.parent

    try:
        out = [args.title, "=" * len(args.title), "",
               "Generated by ``scripts/closure_record.py`` from the sign-off reports and the layout build; "
               "do not edit.", ""]
        header(args.signoff, flow, args.mixed_builds, out)
        timing_section(args.signoff, out)
        eco = args.base_flow is not None
        stages = args.base_flow if eco else flow
        stage_reports = stages / "reports" if eco else args.reports
        sizes, outputs = parse_lefs(flow_lefs(stages))
        netlist = Netlist(flow / "6_final.v", sizes, outputs)
        flops, macros, buffers = trace_clocks(netlist)
        top = re.search(r"^module\s+(\w+)", read_text(netlist.path), re.M).group(1)
        clock_section(args.signoff, stage_reports, netlist, flops, macros, buffers, out, eco)
        gating_section(netlist, flops, Sources(args.rtl), top, out, not args.without_reasons)
        scan_section(args.reports, netlist, out)
        hold_section(stages, netlist, sizes, out, eco)
        area_section(args.reports, netlist, sizes, out, args.signoff if eco else None)
        overflow_section(stage_reports, stages, out, args.reports if eco else None)
    except Missing as error:
        print(f"FAIL: {error}")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out).rstrip() + "\n")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
