#!/usr/bin/env python3
"""West-edge pin order of the floorplan, its page in doc/ and its check against a LEF abstract."""

import argparse
import difflib
import re
import sys

# The report gives y to 0.01 um, and the abstract's pin centers lie on the 0.005 um grid.
Y_TOLERANCE = 0.006
EDGE_TOLERANCE = 1e-3
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
DOC_ROW = re.compile(r"^\s*(\d+)\s+``(\S+)``\s+(\S+)\s+(-?\d+\.\d+)\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {what}: {error}")


# Pin order
# Each entry is (position, port, layer, y). The layer is None in the report's older
# three-column form, which was written before the layer column was added.
def read_report(path):
    pins = []
    columns = None
    for number, line in enumerate(read_lines(path, "the west pin order"), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) not in (3, 4):
            fail(f"{path}:{number}: unparsed line '{line}'")
        if columns is None:
            columns = len(words)
        elif len(words) != columns:
            fail(f"{path}:{number}: {len(words)} columns where the lines above have {columns}")
        try:
            position = int(words[0])
            y = float(words[-1])
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
        layer = words[2] if columns == 4 else None
        pins.append((position, words[1], layer, y))
    return check_positions(path, pins)


def read_document(path):
    pins = []
    for line in read_lines(path, "the west pin document"):
        match = DOC_ROW.match(line)
        if match:
            pins.append((int(match.group(1)), match.group(2), match.group(3), float(match.group(4))))
    return check_positions(path, pins)


def read_order(path):
    if path.endswith(".rst"):
        return read_document(path)
    return read_report(path)


def check_positions(path, pins):
    if not pins:
        fail(f"{path}: no pins listed")
    for index, (position, port, _, _) in enumerate(pins, start=1):
        if position != index:
            fail(f"{path}: {port} is at position {position}, expected {index}")
    ports = [pin[1] for pin in pins]
    repeated = sorted({port for port in ports if ports.count(port) > 1})
    if repeated:
        fail(f"{path}: listed more than once: {', '.join(repeated)}")
    for upper, lower in zip(pins, pins[1:]):
        if lower[3] >= upper[3]:
            fail(f"{path}: {lower[1]} (y = {lower[3]:.2f}) is not south of {upper[1]} (y = {upper[3]:.2f})")
    return pins


# LEF abstract
def lef_statements(path):
    """Yields the statements of a LEF file as word lists. A line that opens or closes a block
    (MACRO, PIN, PORT, OBS, END) carries no semicolon and is a statement of its own."""
    statement = []
    for line in read_lines(path, "the LEF abstract"):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not statement and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END") and ";" not in words:
            yield words
            continue
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)
    if statement:
        fail(f"{path}: statement without its semicolon at the end: '{' '.join(statement)}'")


def coordinates(path, pin, statement):
    words = statement[1:]
    if words[:1] == ["MASK"]:
        words = words[2:]
    try:
        values = [float(word) for word in words]
    except ValueError:
        fail(f"{path}: pin {pin}: unparsed statement '{' '.join(statement)}'")
    if len(values) < 4 or len(values) % 2:
        fail(f"{path}: pin {pin}: unparsed statement '{' '.join(statement)}'")
    return values[0::2], values[1::2]


def read_lef(path, macro_name):
    """Returns the macro's size, and for each pin the list of (layer, x0, y0, x1, y1) shapes."""
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_port = False
    for statement in lef_statements(path):
        keyword = statement[0]
        if keyword == "MACRO":
            macro = statement[1]
            continue
        if macro != macro_name:
            continue
        if keyword == "END" and len(statement) == 1:
            in_port = False
        elif keyword == "END" and pin is not None and statement[1] == pin:
            pin = None
            in_port = False
        elif keyword == "END" and pin is None and statement[1] == macro_name:
            macro = None
        elif keyword == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                fail(f"{path}: unparsed statement '{' '.join(statement)}'")
            size = (float(statement[1]), float(statement[3]))
        elif keyword == "ORIGIN" and pin is None:
            origin = (float(statement[1]), float(statement[2]))
        elif keyword == "PIN":
            pin = statement[1]
            pins[pin] = []
        elif keyword == "PORT" and pin is not None:
            in_port = True
            layer = None
        elif keyword == "LAYER" and in_port:
            layer = statement[1]
        elif keyword in ("RECT", "POLYGON") and in_port:
            if layer is None:
                fail(f"{path}: pin {pin}: {keyword} before any LAYER")
            xs, ys = coordinates(path, pin, statement)
            xs = [x + origin[0] for x in xs]
            ys = [y + origin[1] for y in ys]
            pins[pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if size is None:
        fail(f"{path}: no macro {macro_name} with a SIZE")
    return size, pins


def west_edge(lef, macro_name):
    """The pins with a shape on the west edge, as (port, layer, y), north to south."""
    _, pins = read_lef(lef, macro_name)
    found = []
    for port, shapes in pins.items():
        edge_shapes = [shape for shape in shapes if abs(shape[1]) <= EDGE_TOLERANCE]
        if len(edge_shapes) > 1:
            fail(f"{lef}: {port} has {len(edge_shapes)} shapes on the west edge")
        if edge_shapes:
            layer, _, y0, _, y1 = edge_shapes[0]
            found.append((port, layer, (y0 + y1) / 2.0))
    found.sort(key=lambda pin: -pin[2])
    for upper, lower in zip(found, found[1:]):
        if abs(upper[2] - lower[2]) < Y_TOLERANCE:
            fail(f"{lef}: {upper[0]} and {lower[0]} share y = {upper[2]:.3f} on the west edge")
    return found, pins


def check(arguments):
    order = read_order(arguments.order)
    found, pins = west_edge(arguments.lef, arguments.macro)
    print(f"West edge of {arguments.lef}: {len(found)} pins; {arguments.order}: {len(order)} pins")
    if order[0][2] is None:
        print("Note: the order has no layer column, so the layers are not compared")

    for index in range(max(len(order), len(found))):
        position = index + 1
        if index >= len(found):
            port = order[index][1]
            where = "is missing from the LEF" if port not in pins else "is not on the west edge of the LEF"
            fail(f"west pin {position}: {port} {where}, and the LEF has no more west pins")
        if index >= len(order):
            port, _, y = found[index]
            fail(f"west pin {position}: the LEF has {port} at y = {y:.3f} beyond the end of the order")
        _, port, layer, y = order[index]
        lef_port, lef_layer, lef_y = found[index]
        if lef_port != port:
            detail = ""
            if port not in pins:
                detail = f", and {port} is missing from the LEF"
            elif port not in [pin[0] for pin in found]:
                detail = f", and {port} is not on the west edge"
            fail(f"west pin {position}: expected {port} at y = {y:.2f}, "
                 f"the LEF has {lef_port} at y = {lef_y:.3f}{detail}")
        if abs(lef_y - y) > Y_TOLERANCE:
            fail(f"west pin {position}: {port} is at y = {lef_y:.3f} in the LEF, expected {y:.2f}")
        if layer is not None and lef_layer != layer:
            fail(f"west pin {position}: {port} is on {lef_layer} in the LEF, expected {layer}")
    compared = "y and layers" if order[0][2] is not None else "y"
    print(f"PASS: the {len(order)} west pins of the LEF follow the order, north to south, at its {compared}")


# Document
def bus_groups(pins):
    """Collapses consecutive bits of a bus, highest first, into one name such as tx_in_data[31:0]."""
    groups = []
    for _, port, _, _ in pins:
        match = BUS_BIT.match(port)
        if match and groups and groups[-1][0] == match.group(1) and groups[-1][2] == int(match.group(2)) + 1:
            groups[-1][2] = int(match.group(2))
        elif match:
            groups.append([match.group(1), int(match.group(2)), int(match.group(2))])
        else:
            groups.append([port, None, None])
    names = []
    for base, high, low in groups:
        if high is None:
            names.append(f"``{base}``")
        elif high == low:
            names.append(f"``{base}[{high}]``")
        else:
            names.append(f"``{base}[{high}:{low}]``")
    return names


def listing(names):
    if len(names) == 1:
        return names[0]
    return ", ".join(names[:-1]) + " and " + names[-1]


def document(arguments):
    pins = read_order(arguments.order)
    if pins[0][2] is None:
        if not arguments.lef:
            fail(f"{arguments.order} has no layer column, so the layers must come from a LEF (--lef)")
        found, _ = west_edge(arguments.lef, arguments.macro)
        layers = {port: layer for port, layer, _ in found}
        missing = [port for _, port, _, _ in pins if port not in layers]
        if missing:
            fail(f"{arguments.lef}: not on the west edge: {', '.join(missing[:5])}")
        pins = [(position, port, layers[port], y) for position, port, _, y in pins]

    pitches = sorted({round(upper[3] - lower[3], 2) for upper, lower in zip(pins, pins[1:])})
    layers = sorted({pin[2] for pin in pins})
    if len(pitches) == 1:
        spacing = f"{pitches[0]:.2f} um apart"
    else:
        spacing = f"{pitches[0]:.2f} to {pitches[-1]:.2f} um apart"

    port_width = max(len(pin[1]) for pin in pins) + 4
    layer_width = max(len("Layer"), max(len(pin[2]) for pin in pins))
    rule = f"========  {'=' * port_width}  {'=' * layer_width}  ========"
    lines = [
        ".. Generated by scripts/west_pins.py from the west pin order that flow/floorplan.tcl writes.",
        f"   Do not edit. Regenerate it with make {arguments.make_target}.",
        "",
        arguments.title,
        "=" * len(arguments.title),
        "",
        f"The west edge of ``{arguments.macro}`` carries the sample streams to and from the converter interface. "
        f"From north to south the pins are {listing(bus_groups(pins))}, each bus from its highest bit down. "
        "This is the pin order of the converter-interface neighbor, so the chip can wire the two blocks "
        "straight across without crossing a bus.",
        "",
        f"All {len(pins)} pins are on {listing(layers)}, {spacing}. The y coordinate is the pin's center "
        f"above the block's south edge, in the floorplan of run {arguments.run}. "
        "The table is generated from the pin order report of the floorplan stage, and the LEF abstract "
        "of each hand-off is checked against it.",
        "",
        rule,
        f"{'Position':<8}  {'Port':<{port_width}}  {'Layer':<{layer_width}}  {'y (um)':>8}",
        rule,
    ]
    for position, port, layer, y in pins:
        lines.append(f"{position:>8}  {'``' + port + '``':<{port_width}}  {layer:<{layer_width}}  {y:>8.2f}")
    lines.append(rule)

    text = "\n".join(lines) + "\n"
    if arguments.check:
        committed = "\n".join(read_lines(arguments.check, "the committed page")) + "\n"
        if committed != text:
            difference = difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.check,
                                              "generated", lineterm="", n=0)
            for line in list(difference)[:20]:
                print(line)
            fail(f"{arguments.check} is not current, run make west-pins-doc")
        print(f"PASS: {arguments.check} is current ({len(pins)} west pins)")
        return
    try:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    except OSError as error:
        fail(f"cannot write {arguments.out}: {error}")
    print(f"wrote {arguments.out}: {len(pins)} west pins")


def main():
    parser = argparse.ArgumentParser(description="West-edge pin order of the block")
    commands = parser.add_subparsers(dest="command", required=True)

    doc = commands.add_parser("doc", help="write the reStructuredText page from the pin order")
    doc.add_argument("order", help="west_pin_order.txt of the floorplan")
    target = doc.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="page to write")
    target.add_argument("--check", help="committed page that must equal the generated one")
    doc.add_argument("--run", required=True, help="the run whose floorplan the coordinates are from")
    doc.add_argument("--lef", help="LEF abstract for the layers, when the order has no layer column")
    doc.add_argument("--macro", default="tern_dpd")
    doc.add_argument("--title", default="West-edge pins", help="the page's title")
    doc.add_argument("--make-target", default="west-pins-doc", help="the target that writes the page")

    lef = commands.add_parser("check", help="check the west edge of a LEF abstract against the order")
    lef.add_argument("order", help="west_pin_order.txt, or the page that doc writes")
    lef.add_argument("lef")
    lef.add_argument("--macro", default="tern_dpd")

    arguments = parser.parse_args()
    if arguments.command == "doc":
        document(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
