#!/usr/bin/env python3
"""TopMetal2 in the final GDS: empty, and the kit's TM2.bR spacing rule measured."""

import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# TopMetal2 purposes that carry metal, for the spacing rule
METAL_PURPOSES = ("drawing", "pin", "filler")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_layers(layer_properties, name):
    """Every GDS layer and datatype that the kit's layer table gives NAME, by purpose."""
    try:
        root = ElementTree.parse(layer_properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer table {layer_properties}: {error}")
    layers = {}
    for entry in root.iter("properties"):
        label = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if label.startswith(name + ".") and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[label.split(".", 1)[1]] = (int(layer), int(datatype))
    if "drawing" not in layers:
        fail(f"{layer_properties} gives no {name}.drawing layer")
    return layers


def kit_rule(rule_values, keys):
    try:
        with open(rule_values) as handle:
            table = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the kit's rule values {rule_values}: {error}")
    # The values may sit one level down, under a group name.
    flat = dict(table)
    for value in table.values():
        if isinstance(value, dict):
            flat.update(value)
    missing = [key for key in keys if key not in flat]
    if missing:
        fail(f"{rule_values} has no value for {', '.join(missing)}")
    return [float(flat[key]) for key in keys]


def main():
    if len(sys.argv) != 4:
        fail("usage: check_gds_topmetal2.py GDS KIT_LAYER_TABLE KIT_RULE_VALUES")
    gds, layer_properties, rule_values = sys.argv[1:]
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")

    layers = kit_layers(layer_properties, "TopMetal2")
    space, width, run = kit_rule(rule_values, ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))

    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu

    # Shapes on every datatype of the TopMetal2 layer, through the whole hierarchy
    metal_datatypes = {layers[purpose][1] for purpose in METAL_PURPOSES if purpose in layers}
    purposes = {datatype: purpose for purpose, (_, datatype) in layers.items()}
    tm2_layer = layers["drawing"][0]
    counts = {}
    metal = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != tm2_layer:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.count() > 0:
            counts[f"{purposes.get(info.datatype, 'unknown purpose')} {info.layer}/{info.datatype}"] = region.count()
        if info.datatype in metal_datatypes:
            metal += region
    metal.merge()

    # TM2.bR: lines wider than the limit are found by an opening just over half the width,
    # then every space under the limit with a parallel run over the limit is kept where one
    # of its edges lies on such a line.
    half = int(round(width / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(space / dbu)), False, kdb.Metrics.Projection, None,
                              int(round(run / dbu)) + 1, None)
    wide_edges = wide.edges()
    places = []
    for pair in pairs.each():
        sides = kdb.Edges([pair.first, pair.second])
        if not sides.interacting(wide_edges).is_empty() or not sides.inside_part(wide).is_empty():
            places.append(pair)

    print(f"GDS {gds}, top cell {top.name}")
    print(f"TopMetal2: {sum(counts.values())} shapes"
          + "".join(f", {count} on {name}" for name, count in sorted(counts.items())))
    print(f"TM2.bR: {wide.count()} line parts wider than {width:g} um, {pairs.count()} spaces under "
          f"{space:g} um with a parallel run over {run:g} um, {len(places)} of them beside a wide line")

    failed = False
    for pair in places[:10]:
        box = pair.bbox()
        print(f"FAIL: TM2.bR: {pair.distance() * dbu:.2f} um between TopMetal2 lines at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        failed = True
    if counts:
        print(f"FAIL: TopMetal2 holds {sum(counts.values())} shapes; the layer stays with the chip")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS: TopMetal2 is empty and TM2.bR holds")


if __name__ == "__main__":
    main()
