#!/usr/bin/env python3
"""Picture of a global route's overflow: the die, its macros and blockages, and each gcell edge over
capacity from the router's congestion report, drawn by its overflow. Writes a PNG with no library
beyond Python's own."""

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path).read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        sys.exit(f"{path}: no UNITS line")
    units = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit(f"{path}: no DIEAREA line")
    die = [int(value) / units for value in match.groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    macros = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(RM_IHPSG13\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section.group(1)):
        macros.append((name, master, int(x) / units, int(y) / units))
    if len(macros) != 8:
        sys.exit(f"{path}: {len(macros)} macros, expected 8")
    return die, macros


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_markers(path):
    markers = []
    congestion = None
    for line in open(path):
        found = re.match(r"^\s+comment: capacity:\d+ usage:\d+ congestion:(\d+)$", line)
        if found:
            congestion = int(found.group(1))
            continue
        found = re.match(r"^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer", line)
        if found:
            if congestion is None:
                sys.exit(f"{path}: a marker without its congestion line")
            markers.append(([float(value) for value in found.groups()], congestion))
            congestion = None
            continue
        if line.strip() and not re.match(r"^(violation type: (Horizontal|Vertical) congestion|\s+srcs:)", line):
            sys.exit(f"{path}: unparsed line '{line.rstrip()}'")
    return markers


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_path")
    parser.add_argument("congestion", help="the router's congestion report; empty for no overflow")
    parser.add_argument("--lef", action="append", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path)
    sizes = macro_sizes(args.lef)
    markers = read_markers(args.congestion)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int((die[3] - y1) / args.scale)), min(height, int((die[3] - y0) / args.scale) + 1)):
            for px in range(max(0, int((x0 - die[0]) / args.scale)), min(width, int((x1 - die[0]) / args.scale) + 1)):
                offset = (py * width + px) * 3
                pixels[offset:offset + 3] = bytes(colour)

    fill(die[0], die[1], die[2], die[3], (40, 44, 60))
    for name, master, x, y in macros:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        w, h = sizes[master]
        fill(x, y, x + w, y + h, (120, 120, 120))
    worst = max([congestion for _, congestion in markers] or [1])
    for (x0, y0, x1, y1), congestion in markers:
        level = min(1.0, congestion / worst)
        fill(x0, y0, x1, y1, (255, int(220 * (1 - level)), 0))
    write_png(args.out, pixels, width, height)
    print(f"wrote {args.out}: {width} x {height} px, {len(markers)} overflowing gcell edges, worst {worst}")


if __name__ == "__main__":
    main()
