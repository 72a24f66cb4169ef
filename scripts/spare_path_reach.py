#!/usr/bin/env python3
"""Distance from the cells of the worst setup paths to the nearest spare cluster, and any cluster in their way."""

import argparse
import math
import re
import sys


def placements(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"{def_path}: no UNITS or COMPONENTS")
    scale = int(units.group(1))
    found = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            found[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return found


def clusters(spare_list):
    boxes = {}
    with open(spare_list) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or not words[0].startswith("spare_"):
                continue
            name = "_".join(words[0].split("_")[:3])
            x, y = float(words[2]), float(words[3])
            x0, y0, x1, y1 = boxes.get(name, (x, y, x, y))
            boxes[name] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
    if not boxes:
        sys.exit(f"{spare_list}: no spare cells")
    return boxes


def worst_paths(report, count):
    with open(report) as handle:
        text = handle.read()
    paths = []
    for block in text.split("Startpoint:")[1:]:
        endpoint = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack", block)
        group = re.search(r"Path Group: (\S+)", block)
        if not endpoint or not slack:
            sys.exit(f"{report}: a path without endpoint or slack")
        if group and group.group(1) == "asynchronous":
            continue
        arrival = block.split("data arrival time")[0]
        launch = arrival.split("/CLK (")[-1] if "/CLK (" in arrival else arrival
        cells = re.findall(r"[\^v] (\S+)/\S+ \(", launch)
        start = block.split("\n")[0].strip()
        cells = [start.split()[0]] + cells if not cells or cells[0] != start.split()[0] else cells
        paths.append((float(slack.group(1)), start.split()[0], endpoint.group(1), cells))
    paths.sort(key=lambda path: path[0])
    if len(paths) < count:
        sys.exit(f"{report}: {len(paths)} paths, {count} wanted")
    return paths[:count]


def box_distance(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))


def segment_distance(a, b, box):
    # Sampled along the segment, which is close enough at the cluster size
    steps = max(1, int(math.hypot(b[0] - a[0], b[1] - a[1]) / 2.0))
    return min(box_distance((a[0] + (b[0] - a[0]) * i / steps, a[1] + (b[1] - a[1]) * i / steps), box)
               for i in range(steps + 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare cell list of the floorplan")
    parser.add_argument("--report", required=True, help="setup report with full paths")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--way", type=float, default=5.0, help="a cluster this close to a path's wire is in its way (um)")
    args = parser.parse_args()

    where = placements(args.def_path)
    boxes = clusters(args.spares)
    print(f"{'slack':>7}  {'endpoint':<48} {'cells':>5}  {'nearest cluster':<18} {'um':>6}  in the way")
    for slack, start, endpoint, cells in worst_paths(args.report, args.count):
        points = []
        for cell in cells:
            name = cell.replace("\\", "")
            if name not in where:
                sys.exit(f"{args.def_path}: no placement for {name}")
            points.append(where[name])
        name, distance = min(((cluster, min(box_distance(p, box) for p in points)) for cluster, box in boxes.items()),
                             key=lambda item: item[1])
        blocking = sorted(cluster for cluster, box in boxes.items()
                          if any(segment_distance(a, b, box) <= args.way for a, b in zip(points, points[1:])))
        print(f"{slack:+7.3f}  {endpoint:<48} {len(points):>5}  {name:<18} {distance:6.1f}  "
              f"{', '.join(blocking) if blocking else 'none'}")


if __name__ == "__main__":
    main()
