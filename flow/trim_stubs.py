#!/usr/bin/env python3
"""Cuts a DEF's wiring off the pins that an ECO took from their nets.

The via onto each such pin goes, and with it the wire that then ends in nothing, but only on
the layers that the ECO may change. Above them the old wire stays as a dead end.
"""

import argparse
import re
import sys

PIN_LAYER = "Metal1"


def parse_pieces(routing):
    """Wire segments, vias and patches of one net's regular routing."""
    elements = []
    for piece in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        tokens = [t for t in tokens if t not in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD")]
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        previous = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                position = close + 1
                x = previous[0] if previous and values[0] == "*" else int(values[0])
                y = previous[1] if previous and values[1] == "*" else int(values[1])
                point = (x, y, values[2] if len(values) > 2 else None)
                if previous is not None:
                    elements.append({"kind": "wire", "layer": layer, "a": previous, "b": point})
                previous = point
            elif token == "RECT":
                close = tokens.index(")", position)
                elements.append({"kind": "rect", "layer": layer, "a": previous,
                                 "rect": tuple(int(v) for v in tokens[position + 2:close])})
                position = close + 1
            elif token == "VIRTUAL":
                sys.exit(f"virtual wire in: {piece.strip()[:100]}")
            elif re.fullmatch(r"[A-Za-z]\w*", token):
                elements.append({"kind": "via", "layer": layer, "a": previous, "via": token})
                position += 1
            else:
                sys.exit(f"unparsed token {token!r} in: {piece.strip()[:100]}")
        if previous is not None and not any(e["a"] == previous or e.get("b") == previous for e in elements):
            elements.append({"kind": "point", "layer": layer, "a": previous})
    return elements


def lef_layers(path):
    with open(path) as handle:
        text = handle.read()
    order = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            order.append((name, kind.group(1)))
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)", body, re.M))
    return order, vias


def element_layers(element, vias):
    if element["kind"] == "via":
        if element["via"] not in vias:
            sys.exit(f"via {element['via']} is not in the technology LEF")
        return vias[element["via"]]
    return {element["layer"]}


def nodes(element, vias, routing):
    x, y = element["a"][0], element["a"][1]
    if element["kind"] == "wire":
        return [(element["layer"], x, y), (element["layer"], element["b"][0], element["b"][1])]
    if element["kind"] == "via":
        return [(layer, x, y) for layer in routing if layer in vias[element["via"]]]
    return [(element["layer"], x, y)]


def touches(element, node, vias, routing):
    layer, x, y = node
    if element["kind"] == "wire":
        if element["layer"] != layer:
            return False
        (ax, ay), (bx, by) = element["a"][:2], element["b"][:2]
        return min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by)
    return node in nodes(element, vias, routing)


def trim(elements, removed_boxes, held, vias, routing):
    kept = []
    for element in elements:
        if element["kind"] == "via" and element["layer"] == PIN_LAYER:
            x, y = element["a"][0], element["a"][1]
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in removed_boxes):
                continue
        kept.append(element)
    if len(kept) == len(elements):
        return None
    changed = True
    while changed:
        changed = False
        for element in list(kept):
            if element["kind"] not in ("wire", "via") or element_layers(element, vias) & held:
                continue
            for node in nodes(element, vias, routing):
                if node[0] == PIN_LAYER and element["kind"] == "via":
                    continue
                if not any(other is not element and other["kind"] in ("wire", "via") and touches(other, node, vias, routing)
                           for other in kept):
                    kept.remove(element)
                    changed = True
                    break
    wires = [e for e in kept if e["kind"] in ("wire", "via")]
    return wires + [e for e in kept if e["kind"] not in ("wire", "via")
                    and any(touches(w, (e["layer"], e["a"][0], e["a"][1]), vias, routing) for w in wires)]


def point_text(point):
    return f"( {point[0]} {point[1]}{' ' + point[2] if point[2] else ''} )"


def write_routing(elements):
    lines = []
    for element in elements:
        if element["kind"] == "wire":
            text = f"{element['layer']} {point_text(element['a'])} {point_text(element['b'])}"
        elif element["kind"] == "via":
            text = f"{element['layer']} {point_text(element['a'])} {element['via']}"
        elif element["kind"] == "rect":
            text = f"{element['layer']} {point_text(element['a'])} RECT ( {' '.join(str(v) for v in element['rect'])} )"
        else:
            text = f"{element['layer']} {point_text(element['a'])}"
        lines.append(("+ ROUTED " if not lines else "NEW ") + text)
    return "\n      ".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--removed", required=True, help="net instance pin x0 y0 x1 y1 per line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--held-from", required=True, help="lowest layer that keeps its mask")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order, vias = lef_layers(args.lef)
    names = [name for name, kind in order]
    if args.held_from not in names or PIN_LAYER not in names:
        sys.exit(f"{args.lef}: no layer {args.held_from} or {PIN_LAYER}")
    held = set(names[names.index(args.held_from):])
    routing_layers = [name for name, kind in order if kind == "ROUTING"]

    boxes = {}
    with open(args.removed) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"unparsed line in {args.removed}: {line.strip()}")
            boxes.setdefault(fields[0], []).append(tuple(int(v) for v in fields[3:]))
    if not boxes:
        sys.exit(f"{args.removed} lists no pin")

    with open(args.def_path) as handle:
        text = handle.read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"{args.def_path}: no NETS section")
    statements = text[start.end():end.start()].split(";")
    done = set()
    for index, statement in enumerate(statements):
        match = re.match(r"(\s*-\s+)(\S+)(.*)", statement, re.S)
        if not match or match.group(2) not in boxes:
            continue
        net = match.group(2)
        head, _, routing = match.group(3).partition("+ ROUTED")
        if not routing:
            sys.exit(f"net {net} has no routing to cut")
        tail = ""
        extra = re.search(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", routing)
        if extra:
            routing, tail = routing[:extra.start()], routing[extra.start():]
        kept = trim(parse_pieces(routing), boxes[net], held, vias, routing_layers)
        if kept is None:
            sys.exit(f"net {net}: no pin access found in the boxes of its removed pins")
        body = head.rstrip()
        if kept:
            body += "\n      " + write_routing(kept)
        statements[index] = f"{match.group(1)}{net}{body}{(' ' + tail.strip()) if tail.strip() else ''} "
        done.add(net)
        print(f"{net}: {len(parse_pieces(routing)) - len(kept)} of {len(parse_pieces(routing))} shapes cut")
    missing = set(boxes) - done
    if missing:
        sys.exit(f"nets not found in {args.def_path}: {' '.join(sorted(missing))}")
    with open(args.out, "w") as handle:
        handle.write(text[:start.end()] + ";".join(statements) + text[end.start():])


if __name__ == "__main__":
    main()
