#!/usr/bin/env python3
"""Gcell edges over capacity in a global-route congestion report, by zone of the floorplan."""

import argparse
import collections
import re
import sys

EDGE = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
COMPONENT = re.compile(r"^\s*- (\S+) (sky130_sram\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def macro_boxes(def_path, sizes):
    """Boxes of the SRAMs in um, and the die's top right corner."""
    units = 1000.0
    boxes = []
    die = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        match = COMPONENT.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            boxes.append((name, x0, y0, x0 + width, y0 + height))
    return boxes, die


def zones(boxes):
    """Zone of a point, from the macro rows and columns of the 3 x 3 array and the vote macro."""
    array = [box for box in boxes if "u_vote" not in box[0]]
    columns = sorted({(round(box[1], 2), round(box[3], 2)) for box in array})
    rows = sorted({(round(box[2], 2), round(box[4], 2)) for box in array})
    if len(columns) != 3 or len(rows) != 3:
        sys.exit(f"expected a 3 x 3 array of macros, found {len(columns)} columns and {len(rows)} rows")
    west_x1 = columns[0][0]

    def zone(x, y):
        for _, x0, y0, x1, y1 in boxes:
            if x0 < x < x1 and y0 < y < y1:
                return "over macros"
        if x < west_x1:
            return "west zone"
        if y < rows[0][0]:
            return "south edge channel"
        if y > rows[2][1]:
            return "north edge channel"
        if rows[0][1] <= y <= rows[1][0]:
            return "write channel"
        if rows[1][1] <= y <= rows[2][0]:
            return "read channel"
        return "column gaps and east zone"
    return zone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF of the layout, for the macro places")
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAM abstracts")
    parser.add_argument("--report", nargs="+", required=True, help="congestion reports of global route")
    args = parser.parse_args()

    boxes, _ = macro_boxes(args.def_path, macro_sizes(args.lef))
    if not boxes:
        sys.exit(f"no SRAM macros in {args.def_path}")
    zone = zones(boxes)
    for path in args.report:
        edges = collections.Counter()
        tracks = collections.Counter()
        text = open(path).read()
        for match in EDGE.finditer(text):
            over = int(match.group(1))
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            name = zone((x0 + x1) / 2, (y0 + y1) / 2)
            edges[name] += 1
            tracks[name] += over
        listed = text.count("violation type")
        if sum(edges.values()) != listed or (text.strip() and not listed):
            sys.exit(f"{path}: read {sum(edges.values())} edges of {listed} listed; not a congestion report as expected")
        print(f"{path}: {sum(edges.values())} gcell edges over capacity")
        for name, count in edges.most_common():
            print(f"  {name:27s} {count:6d} edges {tracks[name]:7d} tracks over")


if __name__ == "__main__":
    main()
