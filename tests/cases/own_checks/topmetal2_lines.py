#!/usr/bin/env python3
"""Writes a small GDS with TopMetal2 line pairs, one of which breaks TM2.bR."""

import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from check_gds_topmetal2 import kit_layers  # noqa: E402

# Pairs of lines as (width, length, space, offset along the run), in um
PAIRS = [
    (6.0, 60.0, 3.0, 0.0),   # wide, close and long: the one violation
    (6.0, 60.0, 6.0, 0.0),   # wide and long, but 6 um apart
    (4.0, 60.0, 3.0, 0.0),   # close and long, but neither line is wider than 5 um
    (6.0, 60.0, 3.0, 20.0),  # wide and close, with only 40 um side by side
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: topmetal2_lines.py KIT_LAYER_TABLE GDS_OUT")
    layer, datatype = kit_layers(sys.argv[1], "TopMetal2")["drawing"]

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tern_dpd")
    index = layout.layer(layer, datatype)
    x = 0.0
    for width, length, space, offset in PAIRS:
        first = kdb.DBox(x, 0.0, x + width, length)
        second = kdb.DBox(x + width + space, offset, x + 2 * width + space, offset + length)
        top.shapes(index).insert(first)
        top.shapes(index).insert(second)
        x += 2 * width + space + 40.0
    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()
