#!/usr/bin/env python3
"""Horizontal demand of each macro channel and vertical demand of each column gap, from a placed DEF."""

import argparse
import collections
import re
import sys

# Routing resources: layer pitch in um and the share left after the global-route adjustment
HORIZONTAL = {"met1": (0.34, 0.60), "met3": (0.68, 0.90)}
VERTICAL = {"met2": (0.46, 0.70), "met4": (0.92, 0.90)}
# met4 supply straps: two 1.6 um straps every 40 um
STRAP4_SHARE = 2 * 1.6 / 40.0
# a net's route is taken to stay in a channel if its pins lie within this margin of it
CHANNEL_MARGIN = 10.0


def tracks_per_um(layers, strap_share=0.0):
    total = 0.0
    for name, (pitch, share) in layers.items():
        total += share / pitch * ((1.0 - strap_share) if name == "met4" else 1.0)
    return total


def read_lef_pins(paths):
    """Pin centres of each macro's pins, relative to the macro origin, in R0."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"pins": {}, "size": None}
            elif words[0] == "SIZE" and macro:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in macros[macro]["pins"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                macros[macro]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    units = 1000.0
    components = {}
    pins = {}
    nets = {}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
        if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            where = statement.find("(")
            if where < 0:
                continue
            x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement[where:]).groups()[:2]
            orient = re.search(r"\)\s*(\S+)", statement[where:]).group(1)
            components[words[1]] = (words[2], float(x) / units, float(y) / units, orient)
        elif section == "PINS":
            found = re.search(r"PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) or \
                re.search(r"FIXED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if found:
                pins[words[1]] = (float(found.group(1)) / units, float(found.group(2)) / units)
        elif section == "NETS":
            if "USE POWER" in statement or "USE GROUND" in statement or "USE CLOCK" in statement:
                continue
            nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--macros", default="sky130_sram_")
    args = parser.parse_args()

    lefs = read_lef_pins(args.macro_lef)
    components, ports, nets = read_def(args.def_path)

    # Macro boxes and their rows and columns, from the placement
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith(args.macros) and master in lefs:
            width, height = lefs[master]["size"]
            boxes[name] = (x, y, x + width, y + height, master, orient)
    if len(boxes) < 10:
        sys.exit(f"found {len(boxes)} macros, expected 10")
    grid = [b for b in boxes.values() if b[4] == collections.Counter(b[4] for b in boxes.values()).most_common(1)[0][0]]
    rows = sorted({(round(b[1], 2), round(b[3], 2)) for b in grid})
    cols = sorted({(round(b[0], 2), round(b[2], 2)) for b in grid})
    if len(rows) != 3 or len(cols) != 3:
        sys.exit(f"found {len(rows)} macro rows and {len(cols)} columns, expected 3 and 3")

    def pin_position(inst, pin):
        master, x, y, orient = components[inst]
        if inst in boxes:
            px, py = lefs[master]["pins"].get(pin, (0.0, 0.0))
            width, height = lefs[master]["size"]
            if orient in ("FS", "MX"):
                py = height - py
            return x + px, y + py
        return x, y

    points = {}
    net_units = {}
    for net, terms in nets.items():
        spots = []
        for inst, pin in terms:
            if inst == "PIN":
                if pin in ports:
                    spots.append(ports[pin])
            elif inst in components:
                spots.append(pin_position(inst, pin))
        if len(spots) > 1:
            points[net] = spots
            units = sorted({unit_of(inst) for inst, _ in terms})
            net_units[net] = "-".join(units)

    # Channels between and around the macro rows, each cut at the column gaps and column centres
    core_y0 = min(p[1] for spots in points.values() for p in spots)
    core_y1 = max(p[1] for spots in points.values() for p in spots)
    bands = [("south edge", core_y0, rows[0][0]), ("between rows 0 and 1", rows[0][1], rows[1][0]),
             ("between rows 1 and 2", rows[1][1], rows[2][0]), ("north edge", rows[2][1], core_y1)]
    cuts = []
    for index, (x0, x1) in enumerate(cols):
        cuts.append((f"column {index} west edge", x0))
        cuts.append((f"column {index} centre", (x0 + x1) / 2))
    west_edge = cols[0][0] - 2 * CHANNEL_MARGIN
    horizontal = tracks_per_um(HORIZONTAL)
    vertical = tracks_per_um(VERTICAL, STRAP4_SHARE)

    print(f"horizontal tracks per um of channel {horizontal:.2f}, vertical per um of gap {vertical:.2f}")
    print(f"{'channel':24} {'now um':>7} {'worst cut':26} {'nets':>5} {'tracks':>6} {'width um':>8}  largest groups")
    for name, y0, y1 in bands:
        worst = None
        for cut_name, x in cuts:
            crossing = collections.Counter()
            for net, spots in points.items():
                # pins in the west zone may lie at any height: the net enters the channel from there
                ys = [p[1] for p in spots if p[0] > west_edge]
                if ys and (min(ys) < y0 - CHANNEL_MARGIN or max(ys) > y1 + CHANNEL_MARGIN):
                    continue
                xs = [p[0] for p in spots]
                if min(xs) < x < max(xs):
                    crossing[net_units[net]] += 1
            total = sum(crossing.values())
            if worst is None or total > worst[1]:
                worst = (cut_name, total, crossing)
        cut_name, total, crossing = worst
        groups = ", ".join(f"{g} {n}" for g, n in crossing.most_common(4))
        print(f"{name:24} {y1 - y0:7.1f} {cut_name:26} {total:5d} {horizontal * (y1 - y0):6.0f} {total / horizontal:8.1f}  {groups}")

    # Column gaps: nets that run north-south through a gap
    others = [b for b in boxes.values() if b not in grid]
    west_edge_of_gap = max(b[2] for b in others) if others else cols[0][0] - 60.0
    gaps = [("west of column 0", west_edge_of_gap, cols[0][0])]
    gaps += [(f"between columns {i} and {i + 1}", cols[i][1], cols[i + 1][0]) for i in range(2)]
    for name, x0, x1 in gaps:
        worst = None
        for index, (ya, yb) in enumerate(rows):
            y = (ya + yb) / 2
            crossing = collections.Counter()
            for net, spots in points.items():
                xs = [p[0] for p in spots]
                if min(xs) < x0 - CHANNEL_MARGIN or max(xs) > x1 + CHANNEL_MARGIN:
                    continue
                ys = [p[1] for p in spots]
                if min(ys) < y < max(ys):
                    crossing[net_units[net]] += 1
            total = sum(crossing.values())
            if worst is None or total > worst[1]:
                worst = (f"row {index} centre", total, crossing)
        cut_name, total, crossing = worst
        groups = ", ".join(f"{g} {n}" for g, n in crossing.most_common(4))
        print(f"gap {name:20} {x1 - x0:7.1f} {cut_name:26} {total:5d} {vertical * (x1 - x0):6.0f} {total / vertical:8.1f}  {groups}")


def unit_of(inst):
    """The unit of an instance: its top module, or the macro wrapper, or the port."""
    if inst == "PIN":
        return "port"
    parts = inst.replace("\\", "").split(".")
    if len(parts) > 2 and "_ram" in parts[1]:
        return f"{parts[0]}.{parts[1]}"
    if len(parts) > 1:
        return parts[0]
    return "top"


if __name__ == "__main__":
    main()
