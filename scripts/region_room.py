#!/usr/bin/env python3
"""Free sites and routing demand by layer inside named boxes of a placed and routed DEF."""

import argparse
import json
import math
import os
import sys
import time
from pathlib import Path

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SWAPPED = ("E", "W", "FE", "FW", "R90", "R270", "MX90", "MY90")
EMPTY, FILLER, CELL = 0, 1, 2

# LEF statements that run to an END of their name, or of their keyword
NAMED = ("MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# LEF

def read_lefs(paths):
    macros, sites, layers = {}, {}, {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        section = name = None
        for line in lines:
            tokens = line.replace(";", " ; ").split()
            if not tokens:
                continue
            keyword = tokens[0].upper()
            if section is None and keyword in NAMED and len(tokens) > 1 and ";" not in tokens:
                section, name = keyword, tokens[1]
                if section == "MACRO":
                    macros[name] = {"size": None, "spacer": False}
                elif section == "SITE":
                    sites[name] = None
                elif section == "LAYER":
                    layers.setdefault(name, {"direction": None, "pitch": None, "offset": None})
            elif section is None and keyword in BLOCKS:
                section, name = keyword, keyword
            # The END lines of a macro's pins and obstructions leave the macro open.
            elif section and keyword == "END" and len(tokens) > 1 and tokens[1] == name:
                section = name = None
            elif section == "MACRO" and keyword == "SIZE":
                macros[name]["size"] = (float(tokens[1]), float(tokens[3]))
            elif section == "MACRO" and keyword == "CLASS":
                macros[name]["spacer"] = tokens[1:3] == ["CORE", "SPACER"]
            elif section == "SITE" and keyword == "SIZE":
                sites[name] = (float(tokens[1]), float(tokens[3]))
            elif section == "LAYER" and keyword == "DIRECTION":
                layers[name]["direction"] = tokens[1]
            elif section == "LAYER" and keyword == "PITCH":
                layers[name]["pitch"] = [float(value) for value in tokens[1:] if value != ";"]
            elif section == "LAYER" and keyword == "OFFSET":
                layers[name]["offset"] = [float(value) for value in tokens[1:] if value != ";"]
    for layer in LAYERS:
        if layer not in layers or not layers[layer]["direction"]:
            fail(f"no LEF gives the direction of {layer}, so the tech LEF must be among the --lef files")
    return macros, sites, layers


def default_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("no --lef given and PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    return [kit / "sg13g2_stdcell/lef/sg13g2_tech.lef", kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            kit / "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
            kit / "sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]


# Regions

def read_regions(path):
    regions = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the region list {path}: {error}")
    for number, line in enumerate(lines, start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        try:
            box = [float(value) for value in fields[1:5]]
        except ValueError:
            box = []
        if len(fields) not in (5, 6) or len(box) != 4:
            fail(f"{path}:{number}: unparsed region line '{line}'")
        regions.append((fields[0], box))
    if not regions:
        fail(f"{path}: no regions")
    return regions


class Region:
    def __init__(self, name, box, units):
        self.name = name
        self.box_um = box
        x0, y0, x1, y1 = (round(value * units) for value in box)
        if x1 <= x0 or y1 <= y0:
            fail(f"region {name} has an empty box {box}")
        self.box = (x0, y0, x1, y1)
        self.rows = []
        self.wire = dict.fromkeys(LAYERS, 0)

    def add_row(self, y, x_origin, count, step, site_width, site_height):
        x0, _, x1, _ = self.box
        first = max(0, math.ceil((x0 - x_origin) / step))
        last = min(count - 1, math.floor((x1 - site_width - x_origin) / step))
        if last >= first:
            self.rows.append({"y": y, "height": site_height, "x": x_origin + first * step, "step": step,
                              "width": site_width,
                              "state": bytearray(last - first + 1), "blocked": bytearray(last - first + 1)})

    def mark(self, x0, y0, x1, y1, kind):
        for row in self.rows:
            if row["y"] >= y1 or row["y"] + row["height"] <= y0:
                continue
            first = max(0, math.floor((x0 - row["x"] - row["width"]) / row["step"]) + 1)
            last = min(len(row["state"]) - 1, math.ceil((x1 - row["x"]) / row["step"]) - 1)
            target = row["blocked"] if kind == "blocked" else row["state"]
            value = 1 if kind == "blocked" else kind
            for index in range(first, last + 1):
                if target[index] < value:
                    target[index] = value


# DEF

def points(tokens, index):
    """Reads '( x y [ext] )' at index and returns the two values and the index after it."""
    if tokens[index] != "(":
        fail(f"expected '(' at '{' '.join(tokens[index:index + 4])}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        fail(f"unparsed point '{' '.join(tokens[index:close + 1])}'")
    return values[0], values[1], close + 1


def read_def(path, regions_um, macros, sites, layers):
    units = None
    die = None
    regions = []
    rows = 0
    tracks = {}
    wires = 0
    section = None
    statement = []
    net = {"wiring": False, "layer": None, "last": None, "after_via": False, "virtual": False}

    def region_setup():
        nonlocal regions
        regions = [Region(name, box, units) for name, box in regions_um]

    def component(tokens):
        if len(tokens) < 3:
            fail(f"unparsed component '{' '.join(tokens)}'")
        master = tokens[2]
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                x, y, after = points(tokens, index + 1)
                orient = tokens[after]
                break
        else:
            return
        if master not in macros or not macros[master]["size"]:
            fail(f"component {tokens[1]} is a {master}, which no LEF gives a size")
        width, height = macros[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        x0, y0 = int(x), int(y)
        x1, y1 = x0 + round(width * units), y0 + round(height * units)
        kind = FILLER if macros[master]["spacer"] else CELL
        halo = None
        if "HALO" in tokens:
            at = tokens.index("HALO") + 1
            at += tokens[at] == "SOFT"
            left, bottom, right, top = (int(value) for value in tokens[at:at + 4])
            halo = (x0 - left, y0 - bottom, x1 + right, y1 + top)
        for region in regions:
            bx0, by0, bx1, by1 = region.box
            if x1 > bx0 and x0 < bx1 and y1 > by0 and y0 < by1:
                region.mark(x0, y0, x1, y1, kind)
            if halo and halo[2] > bx0 and halo[0] < bx1 and halo[3] > by0 and halo[1] < by1:
                region.mark(*halo, "blocked")

    def blockage(tokens):
        if len(tokens) < 2 or tokens[1] != "PLACEMENT" or "PARTIAL" in tokens:
            return
        index = tokens.index("RECT") + 1
        while index < len(tokens) and tokens[index] == "(":
            ax, ay, index = points(tokens, index)
            bx, by, index = points(tokens, index)
            x0, x1 = sorted((int(ax), int(bx)))
            y0, y1 = sorted((int(ay), int(by)))
            for region in regions:
                region.mark(x0, y0, x1, y1, "blocked")

    def segment(layer, ax, ay, bx, by):
        nonlocal wires
        wires += 1
        if layer not in LAYERS:
            return
        if ax != bx and ay != by:
            fail(f"diagonal wire on {layer} from ({ax} {ay}) to ({bx} {by})")
        for region in regions:
            x0, y0, x1, y1 = region.box
            if ay == by:
                if y0 <= ay <= y1:
                    low, high = (ax, bx) if ax < bx else (bx, ax)
                    length = min(high, x1) - max(low, x0)
                    if length > 0:
                        region.wire[layer] += length
            elif x0 <= ax <= x1:
                low, high = (ay, by) if ay < by else (by, ay)
                length = min(high, y1) - max(low, y0)
                if length > 0:
                    region.wire[layer] += length

    def wiring(tokens):
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "-":
                net.update(wiring=False, last=None)
                index += 2
            elif token == "+":
                keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
                if keyword in WIRING:
                    net.update(wiring=True, layer=tokens[index + 2], last=None, after_via=False, virtual=False)
                    index += 3
                else:
                    net["wiring"] = False
                    index += 2
            elif token == ";":
                net.update(wiring=False, last=None)
                index += 1
            elif not net["wiring"]:
                index += 1
            elif token == "NEW":
                net.update(layer=tokens[index + 1], last=None, after_via=False, virtual=False)
                index += 2
            elif token == "(":
                x, y, index = points(tokens, index)
                if net["after_via"]:
                    fail(f"a wire on {net['layer']} goes on after a via, so its layer is unknown")
                last = net["last"]
                if last is None and "*" in (x, y):
                    fail(f"a wire on {net['layer']} starts with '*'")
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and not net["virtual"]:
                    segment(net["layer"], last[0], last[1], x, y)
                net.update(last=(x, y), virtual=False)
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                net["virtual"] = True
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            else:
                net["after_via"] = True
                index += 1

    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = None
                    continue
                wiring(line.split())
                continue
            tokens = line.split()
            if not tokens:
                continue
            keyword = tokens[0]
            if section in ("COMPONENTS", "BLOCKAGES"):
                if keyword == "END":
                    section = None
                    continue
                statement += tokens
                if statement[-1] == ";":
                    (component if section == "COMPONENTS" else blockage)(statement)
                    statement = []
                continue
            if section == "SKIP":
                if keyword == "END" and len(tokens) > 1 and tokens[1] == skipped:
                    section = None
                continue
            if keyword == "UNITS":
                units = int(tokens[3])
                region_setup()
            elif keyword == "DIEAREA":
                die = (int(tokens[2]), int(tokens[3]), int(tokens[6]), int(tokens[7]))
            elif keyword == "ROW":
                if units is None:
                    fail(f"{path}: ROW before UNITS")
                site = tokens[2]
                if sites.get(site) is None:
                    fail(f"{path}: row {tokens[1]} is of site {site}, which no LEF gives a size")
                width, height = (round(value * units) for value in sites[site])
                x, y = int(tokens[3]), int(tokens[4])
                count, step = 1, width
                if "DO" in tokens:
                    at = tokens.index("DO")
                    count = int(tokens[at + 1]) * int(tokens[at + 3])
                    if int(tokens[at + 3]) != 1:
                        fail(f"{path}: row {tokens[1]} is more than one site high")
                    if "STEP" in tokens:
                        step = int(tokens[tokens.index("STEP") + 1])
                rows += 1
                for region in regions:
                    _, y0, _, y1 = region.box
                    if y >= y0 and y + height <= y1:
                        region.add_row(y, x, count, step, width, height)
            elif keyword == "TRACKS":
                start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
                names = tokens[tokens.index("LAYER") + 1:tokens.index(";")] if ";" in tokens else []
                for name in names:
                    tracks[(name, tokens[1])] = (start, count, step)
            elif keyword in ("COMPONENTS", "BLOCKAGES"):
                if units is None:
                    fail(f"{path}: {keyword} before UNITS")
                section, statement = keyword, []
            elif keyword == "NETS":
                section = "NETS"
            elif keyword in ("SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS",
                             "PINPROPERTIES", "SLOTS", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS"):
                section, skipped = "SKIP", keyword

    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA statement")
    if rows == 0:
        fail(f"{path}: no ROW statements, so there are no sites to count")
    if wires == 0:
        fail(f"{path}: no routed wires in its NETS section")
    return units, die, regions, tracks


def track_length(region, layer, tracks, layers, units, die):
    x0, y0, x1, y1 = region.box
    horizontal = layers[layer]["direction"] == "HORIZONTAL"
    axis = "Y" if horizontal else "X"
    low, high, span = (y0, y1, x1 - x0) if horizontal else (x0, x1, y1 - y0)
    if (layer, axis) in tracks:
        start, count, step = tracks[(layer, axis)]
    else:
        pitch, offset = layers[layer]["pitch"], layers[layer]["offset"]
        if not pitch:
            fail(f"{layer} has no TRACKS in the DEF and no PITCH in the LEF")
        which = 1 if horizontal and len(pitch) > 1 else 0
        step = round(pitch[which] * units)
        start = (die[1] if horizontal else die[0]) + round((offset[min(which, len(offset) - 1)] if offset else 0.0) * units)
        count = ((die[3] if horizontal else die[2]) - start) // step + 1
    first = max(0, math.ceil((low - start) / step))
    last = min(count - 1, math.floor((high - start) / step))
    return max(0, last - first + 1) * span


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed and routed DEF")
    parser.add_argument("--regions", type=Path, help="named boxes, one 'name x0 y0 x1 y1 [cap]' a line, in um")
    parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="an extra box in um")
    parser.add_argument("--only", action="append", default=[], metavar="NAME", help="report only these regions")
    parser.add_argument("--lef", action="append", type=Path, default=[],
                        help="tech and cell LEF (default: the kit's, under PDK_ROOT)")
    args = parser.parse_args()
    began = time.monotonic()

    try:
        named = read_regions(args.regions) if args.regions else []
        for name, *values in args.box:
            try:
                named.append((name, [float(value) for value in values]))
            except ValueError:
                fail(f"box {name}: '{' '.join(values)}' are not four numbers")
        if not named:
            fail("no regions: give --regions or --box")
        names = [name for name, _ in named]
        duplicates = sorted({name for name in names if names.count(name) > 1})
        if duplicates:
            fail(f"region names given twice: {', '.join(duplicates)}")
        for name in args.only:
            if name not in names:
                fail(f"region {name} matches no region of {', '.join(names)}")
        if args.only:
            named = [(name, box) for name, box in named if name in args.only]

        macros, sites, layers = read_lefs(args.lef or default_lefs())
        if not args.def_file.is_file():
            fail(f"no DEF at {args.def_file}")
        units, die, regions, tracks = read_def(args.def_file, named, macros, sites, layers)

        results = []
        for region in regions:
            states = [state for row in region.rows for state in row["state"]]
            if not states:
                fail(f"region {region.name} covers no row sites")
            blocked = [flag for row in region.rows for flag in row["blocked"]]
            free = sum(1 for state in states if state != CELL)
            blocked_free = sum(1 for state, flag in zip(states, blocked) if state != CELL and flag)
            result = {"name": region.name, "box_um": region.box_um, "sites": len(states),
                      "cells": sum(1 for state in states if state == CELL),
                      "filler": sum(1 for state in states if state == FILLER),
                      "empty": sum(1 for state in states if state == EMPTY),
                      "free": free, "blocked_free": blocked_free, "usable_free": free - blocked_free,
                      "layers": {}}
            for layer in LAYERS:
                available = track_length(region, layer, tracks, layers, units, die)
                demand = region.wire[layer]
                result["layers"][layer] = {
                    "wire_um": round(demand / units, 2), "tracks_um": round(available / units, 2),
                    "percent": round(100.0 * demand / available, 1) if available else None}
            results.append(result)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{args.def_file}: free sites (filler or no cell) and signal wire against track length, by region")
    header = f"{'region':<20} {'sites':>7} {'free':>7} {'blocked':>7} {'usable':>7}" + \
        "".join(f" {layer:>7}" for layer in LAYERS)
    print(header)
    for result in results:
        cells = "".join(f" {'-' if value['percent'] is None else format(value['percent'], '.1f') + '%':>7}"
                        for value in result["layers"].values())
        print(f"{result['name']:<20} {result['sites']:>7} {result['free']:>7} {result['blocked_free']:>7} "
              f"{result['usable_free']:>7}{cells}")
    for result in results:
        print("ROOM " + json.dumps(result, separators=(",", ":")))
    print(f"{len(results)} regions in {time.monotonic() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
