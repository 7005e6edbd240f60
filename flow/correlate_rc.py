#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extraction of the routed block."""
import argparse
import collections
import re

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]
VIAS = ["met1", "met2", "met3"]


def routed_lengths(def_path):
    """Length in um on each layer, and the vias above each layer, of every routed net."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    found = {}
    for item in nets.split(";"):
        name = re.match(r"\s*-\s+(\S+)", item)
        if not name or "+ ROUTED" not in item:
            continue
        counts = collections.Counter()
        body = item[item.index("+ ROUTED") + len("+ ROUTED"):]
        for piece in re.split(r"\bNEW\b", body):
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            # patches are no wire
            piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
            previous = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", piece):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                counts[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
            counts["via " + layer] += len(re.findall(r"\)\s+[A-Za-z_]\w*", piece))
        found[name.group(1).replace("\\", "")] = counts
    return found


def extracted(spef_path):
    """Total capacitance (pF) and summed resistance (ohm) of every net in a SPEF file."""
    names, capacitance, resistance = {}, {}, collections.Counter()
    net, section = None, None
    for line in open(spef_path):
        if line.startswith("*NAME_MAP"):
            section = "names"
            continue
        mapped = re.match(r"(\*\d+)\s+(\S+)", line)
        if section == "names" and mapped:
            names[mapped.group(1)] = mapped.group(2).replace("\\", "")
            continue
        if line.startswith("*D_NET"):
            words = line.split()
            net = names.get(words[1], words[1])
            capacitance[net] = float(words[2])
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*"):
            section = None if section != "names" or line.strip() else section
        elif section == "res" and len(line.split()) >= 4:
            resistance[net] += float(line.split()[3])
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_path)
    capacitance, resistance = extracted(args.spef)
    rows, caps, resistances = [], [], []
    for net, counts in lengths.items():
        if net not in capacitance or sum(counts[layer] for layer in LAYERS) < 5:
            continue
        rows.append([counts[layer] for layer in LAYERS] + [counts["via " + layer] for layer in VIAS])
        caps.append(capacitance[net])
        resistances.append(resistance[net])
    rows = np.array(rows)
    per_um, _, _, _ = np.linalg.lstsq(rows[:, :len(LAYERS)], np.array(caps), rcond=None)
    ohms, _, _, _ = np.linalg.lstsq(rows, np.array(resistances), rcond=None)
    print(f"# {len(rows)} nets; capacitance in pF/um, resistance in kohm/um and kohm per via")
    for layer, cap, res in zip(LAYERS, per_um, ohms):
        print(f"{layer} {cap:.4e} {res / 1000:.4e}")
    for layer, res in zip(VIAS, ohms[len(LAYERS):]):
        print(f"via above {layer} {res / 1000:.4e}")


if __name__ == "__main__":
    main()
