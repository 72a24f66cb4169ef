#!/usr/bin/env python3
"""Spare cells of a routed layout: count by region and kind, and their reach to changed logic."""

import argparse
import collections
import fnmatch
import re
import sys

# Register groups that the revisions change, and the instance patterns that hold them
TOUCHED = [
    ("rounding", "blend result", ["u_grid.u_blend.full_re*", "u_grid.u_blend.full_im*"]),
    ("rounding", "write-data registers", ["u_grid.u_blend.g_write_data*"]),
    ("rounding", "STATUS", ["u_regs.status_q*"]),
    ("rounding, frame enable", "CONFIG revision ties", ["u_regs.u_revision.*"]),
    ("rounding, frame enable", "read data to the bridge", ["u_regs.ack_rdata_q*"]),
    ("frame enable", "CTRL", ["u_regs.ctrl_q*"]),
    ("frame enable", "set load", ["u_grid.set_load*"]),
    ("frame enable", "bypass registers", ["u_fpd.sample_bypass*", "u_fpd.bypass_e*"]),
]


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not units or not start or not end:
        sys.exit(f"{path}: no UNITS or COMPONENTS")
    scale = int(units.group(1))
    found = {}
    for statement in text[start.end():end.start()].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            name, master, x, y = match.groups()
            found[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the floorplan")
    parser.add_argument("--logic-cells", type=int, required=True, help="synthesized cells without buffers")
    args = parser.parse_args()

    cells = components(args.def_path)
    spares = {}
    with open(args.spares) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"unparsed line in {args.spares}: {line.strip()}")
            spares[fields[0]] = fields[1]
    missing = [name for name in spares if name not in cells]
    if missing:
        sys.exit(f"spare cells missing from {args.def_path}: {' '.join(missing[:5])}")

    counts = collections.defaultdict(collections.Counter)
    clusters = collections.defaultdict(list)
    for name, master in spares.items():
        match = re.fullmatch(r"spare_([a-z]+)_(\d+)_([a-z0-9]+)", name)
        if not match:
            sys.exit(f"spare name {name} does not read spare_<region>_<k>_<kind>")
        region, index, kind = match.groups()
        kind = re.sub(r"^(flop|tielo)\d$", r"\1", kind)
        counts[region][kind] += 1
        clusters[f"spare_{region}_{index}"].append(cells[name][1:])

    kinds = ["flop", "inv", "nand2", "nor2", "aoi21", "oai21", "mux2", "xor2", "buf", "tiehi", "tielo"]
    print("Spare cells by region and kind")
    print()
    print("  " + " ".join(f"{k:>9s}" for k in ["region"] + kinds + ["all"]))
    total = collections.Counter()
    for region in sorted(counts):
        row = counts[region]
        values = [row[k] for k in kinds]
        total.update(row)
        print(f"  {region:>9s} " + " ".join(f"{v:9d}" for v in values) + f" {sum(values):9d}")
    values = [total[k] for k in kinds]
    print(f"  {'all':>9s} " + " ".join(f"{v:9d}" for v in values) + f" {sum(values):9d}")
    gates = sum(values) - total["tiehi"] - total["tielo"]
    print()
    print(f"{len(clusters)} clusters, {sum(values)} cells, of them {gates} spare gates and flops: "
          f"{100.0 * gates / args.logic_cells:.2f}% of {args.logic_cells} synthesized logic cells without buffers "
          f"({100.0 * sum(values) / args.logic_cells:.2f}% with the ties)")

    centres = {name: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for name, points in clusters.items()}
    print()
    print("Changed logic and its nearest spare cluster (Manhattan distance from each cell, um)")
    print()
    for change, group, patterns in TOUCHED:
        members = [(name, data) for name, data in cells.items()
                   if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not members:
            sys.exit(f"no cell of {group} ({' '.join(patterns)}) in {args.def_path}")
        distances = []
        for name, (master, x, y) in members:
            nearest = min(centres, key=lambda c: abs(centres[c][0] - x) + abs(centres[c][1] - y))
            distances.append((abs(centres[nearest][0] - x) + abs(centres[nearest][1] - y), nearest))
        distances.sort()
        middle = distances[len(distances) // 2]
        print(f"  {change:24s} {group:26s} {len(members):4d} cells  median {middle[0]:6.1f}  "
              f"farthest {distances[-1][0]:6.1f}  ({middle[1]})")


if __name__ == "__main__":
    main()
