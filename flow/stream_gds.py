#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell and SRAM layouts merged in."""

import argparse
import sys

import klayout.db as kdb

# GDS layer numbers of the routing metals and their vias
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}
DRAWN = 0
PIN = 2
LABEL = 25


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def library_cells(paths):
    names = set()
    for path in paths:
        library = kdb.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def count_shapes(layout, top, layer, datatype, skipped):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(skipped)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given in full. The technology's own setting reads the LEFs that lie
    # beside the DEF, and a DEF streamed from elsewhere then loses its vias without an error.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.map_file = args.map
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")

    # Abstracts from the LEF are emptied and filled from the kit's layouts
    names = library_cells(args.cells)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in names:
            cell.clear()
    for path in args.cells:
        layout.read(path)

    used = kdb.Layout()
    used.dbu = layout.dbu
    used_top = used.create_cell(args.top)
    used_top.copy_tree(top)

    # Some of the SRAM's own subcells are empty in the kit, so only the placed masters count.
    placed = [used.cell(index) for index in used_top.each_child_cell()]
    missing = sorted(cell.name for cell in placed if cell.is_empty())
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")

    # Wiring is counted outside the kit's cells, which hold vias of their own.
    library = [cell.cell_index() for cell in used.each_cell()
               if cell.name in names and cell.cell_index() != used_top.cell_index()]
    for name, layer in VIAS.items():
        vias = count_shapes(used, used_top, layer, DRAWN, library)
        print(f"stream_gds: {name} {vias} shapes in the wiring")
        if vias == 0 and name != "TopVia1":
            fail(f"no {name} in the wiring, so the LEF vias were not found")

    # Block pins must stand on the pin datatype, where the decks look for them with the labels.
    for name, layer in METALS.items():
        pins = count_shapes(used, used_top, layer, PIN, library)
        labels = count_shapes(used, used_top, layer, LABEL, library)
        print(f"stream_gds: {name} {pins} pin shapes, {labels} labels")
        if labels > pins:
            fail(f"{name} has {labels} pin labels but {pins} pin shapes")

    used.write(args.out)
    print(f"stream_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
