#!/usr/bin/env python3
"""Cells and area of gatesyn's netlist by top-level unit, and its slack at the slow corner."""
import collections
import pathlib
import re
import sys

# buffers, inverters, delay cells and ties, which sign-off's logic count leaves out
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf|conb)\w*$")


def main(folder):
    folder = pathlib.Path(folder)
    area = {cell: float(size) / int(count) for count, size, cell in
            re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\w+)$", (folder / "cells_flat.txt").read_text(), re.M)}
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for cell, name in re.findall(r"^\s+(\w+)\s+\\?(\S+)\s+\(", (folder / "rpr.v").read_text(), re.M):
        if cell not in area:
            continue
        unit = name.split(".")[0] if "." in name else "(top)"
        row = units[unit]
        if cell.startswith("sky130_sram_"):
            row[3] += area[cell]
            continue
        row[0] += 1
        row[1] += not REPEATER.match(cell)
        row[2] += area[cell]
    print(f"{'unit':<20} {'cells':>8} {'logic':>8} {'area um2':>12} {'macros um2':>12}")
    total = [0, 0, 0.0, 0.0]
    for unit, row in sorted(units.items()):
        print(f"{unit:<20} {row[0]:>8} {row[1]:>8} {row[2]:>12.0f} {row[3]:>12.0f}")
        total = [a + b for a, b in zip(total, row)]
    print(f"{'total':<20} {total[0]:>8} {total[1]:>8} {total[2]:>12.0f} {total[3]:>12.0f}")
    log = (folder / "synth.log").read_text() if (folder / "synth.log").exists() else ""
    for note in re.findall(r"^Note: \[FLOW-04[012]\] (.*)$", log, re.M):
        print(note)
    print("ideal clocks, wires by fan-out, before repair:", (folder / "slack.txt").read_text().strip(),
          "ns,", (folder / "tns.txt").read_text().strip(), "ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
