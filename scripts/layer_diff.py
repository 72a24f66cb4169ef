#!/usr/bin/env python3
"""Wiring of two DEF files compared layer by layer, for a metal-only change."""

import argparse
import collections
import re
import sys


def lef_layers(paths):
    """Layer types and via layers from LEF files."""
    types = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            match = re.search(r"\bTYPE\s+(\w+)", body)
            if match:
                types[name] = match.group(1)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            vias[name] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)))
    return types, vias


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end:
        return None
    return text[start.end():end.start()]


def def_vias(text):
    vias = {}
    body = section(text, "VIAS")
    if body is None:
        return vias
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        layers = set(re.findall(r"\+\s*RECT\s+(\S+)", match.group(2)))
        layers |= set(re.findall(r"\+\s*POLYGON\s+(\S+)", match.group(2)))
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        if rule:
            layers |= set(rule.groups())
        vias[match.group(1)] = sorted(layers)
    return vias


def elements(routing, vias, special):
    """Wire segments, vias and rectangles of one net's routing, each with its layers."""
    found = []
    for piece in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        tokens = [t for t in tokens if t not in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD")]
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        width = None
        if special and position < len(tokens) and re.fullmatch(r"-?\d+", tokens[position]):
            width = tokens[position]
            position += 1
        previous = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                position = close + 1
                if previous is None:
                    point = [values[0], values[1]]
                else:
                    point = [previous[0] if values[0] == "*" else values[0],
                             previous[1] if values[1] == "*" else values[1]]
                extension = values[2] if len(values) > 2 else ""
                point_key = (point[0], point[1], extension)
                if previous is not None:
                    found.append(((layer,), ("wire", layer, width, previous, point_key)))
                previous = point_key
            elif token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", position)
                values = tuple(tokens[position + 2:close])
                position = close + 1
                if token == "RECT":
                    found.append(((layer,), ("rect", layer, previous, values)))
            elif token in ("SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE"):
                position += 2
            elif token in vias:
                found.append((tuple(vias[token]), ("via", token, previous)))
                position += 1
            else:
                sys.exit(f"unparsed routing token {token!r} in: {piece.strip()[:120]}")
    return found


def wire_length(element):
    if element[0] != "wire":
        return 0
    (x0, y0, _), (x1, y1, _) = element[3], element[4]
    return abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))


def wiring(path, vias):
    with open(path) as handle:
        text = handle.read()
    all_vias = dict(vias)
    all_vias.update(def_vias(text))
    result = {}
    for name, special in (("NETS", False), ("SPECIALNETS", True)):
        body = section(text, name)
        if body is None:
            sys.exit(f"{path}: no {name} section")
        for statement in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            net, rest = match.groups()
            routes = re.split(r"\+\s*(?=ROUTED|FIXED|COVER|NOSHIELD)", rest)
            shapes = collections.Counter()
            for route in routes[1:]:
                route = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|VOLTAGE|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|FREQUENCY|NONDEFAULTRULE)\b", route)[0]
                for layers, element in elements(route, all_vias, special):
                    shapes[(layers, element)] += 1
            result[(name, net)] = shapes
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    types, vias = lef_layers(args.lef)
    with open(args.result) as handle:
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", handle.read(4096))
    if not units:
        sys.exit(f"{args.result}: no UNITS line")
    scale = int(units.group(1))
    start = wiring(args.start, vias)
    result = wiring(args.result, vias)

    added = collections.Counter()
    removed = collections.Counter()
    nets = collections.defaultdict(set)
    wire_added = collections.Counter()
    wire_removed = collections.Counter()
    for key in set(start) | set(result):
        before = start.get(key, collections.Counter())
        after = result.get(key, collections.Counter())
        for (layers, element), count in (after - before).items():
            for layer in layers:
                added[layer] += count
                nets[layer].add(key[1])
            wire_added[key[1]] += count * wire_length(element)
        for (layer_list, element), count in (before - after).items():
            for layer in layer_list:
                removed[layer] += count
                nets[layer].add(key[1])
            wire_removed[key[1]] += count * wire_length(element)

    routing_layers = [name for name, kind in types.items() if kind in ("ROUTING", "CUT")]
    changed = [layer for layer in routing_layers if added[layer] or removed[layer]]
    with open(args.out, "w") as handle:
        handle.write(f"# Wiring of {args.result} against {args.start}, by layer: shapes added, removed, nets\n")
        for layer in routing_layers:
            handle.write(f"{layer:10s} {types[layer]:8s} {added[layer]:6d} {removed[layer]:6d} {len(nets[layer]):5d}\n")
        for layer in changed:
            handle.write(f"nets {layer} " + " ".join(sorted(nets[layer])) + "\n")
        for net in sorted(set(wire_added) | set(wire_removed)):
            handle.write(f"wire {net} added {wire_added[net] / scale:.1f} um removed {wire_removed[net] / scale:.1f} um\n")
        handle.write("changed " + " ".join(changed) + "\n")
        handle.write("unchanged " + " ".join(l for l in routing_layers if l not in changed) + "\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
