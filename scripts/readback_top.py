#!/usr/bin/env python3
"""Check that the LEF abstract and the Liberty models agree on the pins, and write a small top
that registers every data pin of the block, for timing the block as an integrator would."""
import argparse
import re
import sys

# Pins that the top drives straight from its own ports: clocks, resets and test controls
DIRECT = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode"]
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}


def lef_pins(path, macro):
    """{pin: (direction, use)} of one macro."""
    pins = {}
    inside = False
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[0] == "PIN":
            name = words[1]
            pins[name] = ["", ""]
        elif inside and name and words[0] == "DIRECTION":
            pins[name][0] = words[1].lower()
        elif inside and name and words[0] == "USE":
            pins[name][1] = words[1].upper()
        elif inside and name and words[:2] == ["END", name]:
            name = None
    return {pin: tuple(values) for pin, values in pins.items()}


def liberty_pins(path, cell):
    """{pin: (direction, related clock or None)} of one cell; bus members are pins of their own."""
    text = open(path).read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        raise SystemExit(f"{path}: no cell {cell}")
    pins = {}
    heads = list(re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[start.end():]))
    for head, following in zip(heads, heads[1:] + [None]):
        body = text[start.end() + head.end():start.end() + following.start()] if following else text[start.end() + head.end():]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
        pins[head.group(1)] = (head.group(2), related.group(1) if related else None)
    return pins


def bits(pins):
    """{base: [indices]} for bus members and {name: None} for scalars."""
    groups = {}
    for pin in pins:
        found = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if found:
            groups.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            groups[pin] = None
    return groups


def write_top(path, block, directions, clocks, top):
    groups = bits(directions)
    inputs = []
    outputs = []
    for base in sorted(groups):
        indices = groups[base]
        members = [f"{base}[{index}]" for index in sorted(indices)] if indices is not None else [base]
        for member in members:
            if base in DIRECT:
                continue
            (inputs if directions[member] == "input" else outputs).append(member)

    lines = [f"// Read-back top of the hand-off views of {block}, written by scripts/readback_top.py",
             f"module {top} ({', '.join(DIRECT)}, data_in, data_out);",
             ""]
    for name in DIRECT:
        lines.append(f"  input {name};")
    lines.append(f"  input [{len(inputs) - 1}:0] data_in;")
    lines.append(f"  output [{len(outputs) - 1}:0] data_out;")
    lines.append("")
    for base in sorted(groups):
        if base in DIRECT:
            continue
        indices = groups[base]
        width = f"[{max(indices)}:{min(indices)}] " if indices is not None else ""
        lines.append(f"  wire {width}{base};")
    lines.append("")

    # one flop before each input and after each output of the block
    def flat(member):
        return member.replace("[", "_").replace("]", "")

    for number, member in enumerate(inputs):
        lines.append(f"  sky130_fd_sc_hd__dfxtp_1 launch_{flat(member)} (.CLK({clocks[member]}), "
                     f".D(data_in[{number}]), .Q({member}));")
    for number, member in enumerate(outputs):
        lines.append(f"  sky130_fd_sc_hd__dfxtp_1 capture_{flat(member)} (.CLK({clocks[member]}), "
                     f".D({member}), .Q(data_out[{number}]));")
    lines.append("")
    connections = [f"    .{base}({base})" for base in sorted(groups)]
    lines.append(f"  {block} u_{block} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(inputs), len(outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", default="rpr")
    parser.add_argument("--top", default="rpr_readback")
    parser.add_argument("--out", required=True, help="the top's Verilog file")
    arguments = parser.parse_args()

    faults = []
    physical = lef_pins(arguments.lef, arguments.block)
    if not physical:
        raise SystemExit(f"PINS FAIL: {arguments.lef} has no pins of {arguments.block}")
    for name, use in SUPPLIES.items():
        if name not in physical:
            faults.append(f"the LEF has no supply pin {name}")
        elif physical[name][1] != use:
            faults.append(f"the LEF's {name} is USE {physical[name][1] or 'unset'}, not {use}")
    signals = {pin: direction for pin, (direction, use) in physical.items() if pin not in SUPPLIES}

    # each flop of the top runs on the clock that the first model relates its pin to, else on clk
    clocks = {}
    for path in dict.fromkeys(arguments.liberty):
        timed = liberty_pins(path, arguments.block)
        if not clocks:
            clocks = {pin: related or "clk" for pin, (direction, related) in timed.items()}
        untimed = sorted(pin for pin, (direction, related) in timed.items() if related is None)
        print(f"  {path}: no arc at {' '.join(untimed) if untimed else 'no pin'}")
        timed = {pin: direction for pin, (direction, related) in timed.items()}
        for pin in sorted(set(signals) - set(timed)):
            faults.append(f"{path}: pin {pin} of the LEF is missing")
        for pin in sorted(set(timed) - set(signals)):
            faults.append(f"{path}: pin {pin} is not in the LEF")
        for pin in sorted(set(signals) & set(timed)):
            if timed[pin] != signals[pin]:
                faults.append(f"{path}: pin {pin} is an {timed[pin]}, the LEF's an {signals[pin]}")
    missing = [name for name in DIRECT if name not in signals]
    if missing:
        faults.append(f"the LEF lacks the pins {' '.join(missing)}")

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"PINS FAIL: {len(faults)} faults in {len(signals)} signal pins")
        return 1
    inputs, outputs = write_top(arguments.out, arguments.block, signals, clocks,
                                arguments.top)

    print(f"PINS PASS: {len(signals)} signal pins and both supplies agree in the LEF and "
          f"{len(set(arguments.liberty))} models; top with {inputs} launching and {outputs} capturing flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
