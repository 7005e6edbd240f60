#!/usr/bin/env python3
"""Delay ratio of the standard cells between each timing corner and the typical one."""
import os
import re
import sys

LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
TYPICAL = "tt_025C_1v80"
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
CELLS = ["inv_2", "buf_2", "nand2_1", "nor2_1", "a21oi_1", "o21ai_1", "xor2_1", "mux2_1", "dfxtp_1", "dfrtp_1"]

# one mid point of the tables: input slew in ns, load in pF
SLEW = 0.1
LOAD = 0.005


def block(text, start):
    """The text between the brace that follows start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def lookup(table):
    """Bilinear interpolation of a 2-D delay table at SLEW and LOAD."""
    slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table).group(1))
    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]

    def bracket(axis, x):
        low = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= x) - 1))
        return low, (x - axis[low]) / (axis[low + 1] - axis[low])

    row, u = bracket(slews, SLEW)
    column, v = bracket(loads, LOAD)
    near = rows[row][column] * (1 - v) + rows[row][column + 1] * v
    far = rows[row + 1][column] * (1 - v) + rows[row + 1][column + 1] * v
    return near * (1 - u) + far * u


def delays(corner):
    """{(cell, pin, related pin, edge): delay in ns} at one corner."""
    with open(os.path.join(LIBRARY, f"sky130_fd_sc_hd__{corner}.lib")) as handle:
        text = handle.read()
    found = {}
    for cell in CELLS:
        body = block(text, text.index(f'cell ("sky130_fd_sc_hd__{cell}")'))
        for pin in re.finditer(r'\bpin \("(\w+)"\)', body):
            for timing in re.finditer(r"\btiming \(\)", pin_body := block(body, pin.start())):
                arc = block(pin_body, timing.start())
                related = re.search(r'related_pin : "(\w+)"', arc)
                for edge in ("cell_rise", "cell_fall"):
                    table = re.search(rf"\b{edge} \(", arc)
                    if related and table:
                        found[cell, pin.group(1), related.group(1), edge] = lookup(block(arc, table.start()))
    return found


def main():
    typical = delays(TYPICAL)
    for corner in CORNERS:
        other = delays(corner)
        arcs = [key for key in typical if key in other]
        ratios = [other[key] / typical[key] for key in arcs]
        # weighted by delay, so the long arcs (clock to output, mux) count most, as they resemble a macro's read
        ratio = sum(other[key] for key in arcs) / sum(typical[key] for key in arcs)
        late, early = (ratio * 1.10, 0.90) if ratio > 1 else (1.10, ratio * 0.90)
        print(f"{corner}: ratio {ratio:.3f} over {len(arcs)} arcs (each from {min(ratios):.3f} to {max(ratios):.3f}),"
              f" macro derates early {early:.3f} late {late:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
