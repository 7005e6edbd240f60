#!/usr/bin/env python3
"""Check the LEF abstract of the block against its die, its pin order and its supply feed."""
import argparse
import re
import sys
import tomllib

BLOCKED_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
# pin centres and feed points are compared to this, in um
TOLERANCE = 0.01


def read_lef(path, macro):
    """Size, {pin: {"use", "rects": [(layer, x0, y0, x1, y1)]}} and {layer: [rects]} of the obstructions."""
    size = None
    pins = {}
    obstructions = {}
    inside = False
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", macro]:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "", "rects": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1].upper()
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = (layer,) + tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(rect[1:])
            elif pin:
                pins[pin]["rects"].append(rect)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words == ["END"] and in_obs:
            in_obs = False
    return size, pins, obstructions


def read_order(path):
    """[(edge, [ports in order])] with buses written name[msb:lsb]."""
    groups = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = []
        for item in words[2:]:
            found = re.match(r"^(.+)\[(\d+):(\d+)\]$", item)
            if found:
                base, msb, lsb = found.group(1), int(found.group(2)), int(found.group(3))
                step = -1 if msb >= lsb else 1
                ports += [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                ports.append(item)
        groups.append((words[0], ports))
    return groups


def die_of(def_path):
    text = open(def_path).read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / units for value in found.groups())
    return x1 - x0, y1 - y0


def edge_of(rect, width, height):
    """The die edge that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = rect
    touches = {"west": x0 <= TOLERANCE, "east": x1 >= width - TOLERANCE,
               "south": y0 <= TOLERANCE, "north": y1 >= height - TOLERANCE}
    found = [edge for edge, touch in touches.items() if touch]
    return found[0] if len(found) == 1 else None


def centre(rect):
    _, x0, y0, x1, y1 = rect
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF, for the die")
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--feed", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--block", default="rpr")
    arguments = parser.parse_args()

    faults = []
    size, pins, obstructions = read_lef(arguments.lef, arguments.block)
    if size is None or not pins:
        print(f"ABSTRACT FAIL: {arguments.lef} has no macro {arguments.block} with a size and pins")
        return 1
    width, height = size
    die = die_of(arguments.def_path)
    if abs(die[0] - width) > TOLERANCE or abs(die[1] - height) > TOLERANCE:
        faults.append(f"size {width} x {height} um, the die is {die[0]} x {die[1]} um")

    # signal pins: one shape each, on a signal layer, on the edge and in the order of the pin order
    listed = set()
    for edge, ports in read_order(arguments.pins):
        places = []
        for port in ports:
            listed.add(port)
            if port not in pins:
                faults.append(f"{port} of the pin order is not in the LEF")
                continue
            rects = pins[port]["rects"]
            if len(rects) != 1:
                faults.append(f"{port} has {len(rects)} shapes")
                continue
            if rects[0][0] not in SIGNAL_LAYERS:
                faults.append(f"{port} is on {rects[0][0]}")
            found = edge_of(rects[0], width, height)
            if found != edge:
                faults.append(f"{port} is on the {found or 'no single'} edge, the pin order puts it {edge}")
                continue
            x, y = centre(rects[0])
            places.append((port, -y if edge in ("west", "east") else x))
        for (first, a), (second, b) in zip(places, places[1:]):
            if b <= a:
                faults.append(f"{second} comes before {first} on the {edge} edge")
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(pins) - listed - supplies):
        faults.append(f"{name} is in the LEF but not in the pin order")

    # supply pins: on met5 at the west and east edges, exactly at the feed points of sign-off
    with open(arguments.feed, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        faults.append(f"{arguments.feed} has no [power] sources")
    for name, points in sources.items():
        if name not in pins:
            faults.append(f"supply {name} is not in the LEF")
            continue
        shapes = sorted((rect[0],) + tuple(round(value, 2) for value in centre(rect)) for rect in pins[name]["rects"])
        wanted = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in points)
        if len(shapes) != len(wanted) or any(
                a[0] != b[0] or abs(a[1] - b[1]) > TOLERANCE or abs(a[2] - b[2]) > TOLERANCE
                for a, b in zip(shapes, wanted)):
            faults.append(f"{name}: {len(shapes)} shapes in the LEF, {len(wanted)} feed points in {arguments.feed}, "
                          "and they are not the same")
        for rect in pins[name]["rects"]:
            if rect[0] != SUPPLY_LAYER or edge_of(rect, width, height) not in ("west", "east"):
                faults.append(f"{name} has a shape on {rect[0]} at {centre(rect)}, away from the met5 strap ends")
                break
    for name in sorted(supplies - set(sources)):
        faults.append(f"supply {name} of the LEF has no feed points in {arguments.feed}")

    # obstructions: every metal blocked over the whole outline
    for layer in BLOCKED_LAYERS:
        whole = any(x0 <= TOLERANCE and y0 <= TOLERANCE and x1 >= width - TOLERANCE and y1 >= height - TOLERANCE
                    for x0, y0, x1, y1 in obstructions.get(layer, []))
        if not whole:
            faults.append(f"{layer} is not blocked over the whole outline")

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  ... {len(faults) - 40} more")
    signal_count = len(set(pins) - supplies)
    if faults:
        print(f"ABSTRACT FAIL: {len(faults)} faults")
        return 1
    print(f"ABSTRACT PASS: {width} x {height} um, {signal_count} signal pins on their edges in order, "
          f"{sum(len(points) for points in sources.values())} supply pins at the feed points, "
          f"{' '.join(BLOCKED_LAYERS)} blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
