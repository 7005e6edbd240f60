#!/usr/bin/env python3
"""Scan chains of the placed rpr for the shift testbench, and broken copies of its netlist."""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) flops (\d+) in (\w+)\[(\d+)\] out (\w+)\[(\d+)\]$")
INSTANCE_LINE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = r"\.{pin}\(([^()]*)\)"
CLOCKS = ("clk", "reg_clk")


class Failure(Exception):
    pass


def read_chains(path):
    """Chains in order: index, clock, scan_in bit, scan_out bit and instance names from scan_in on."""
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the chain file: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            match = CHAIN_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: chain line not understood: {line}")
            index, clock, count, in_port, in_bit, out_port, out_bit = match.groups()
            if (in_port, out_port) != ("scan_in", "scan_out"):
                raise Failure(f"{path}:{number}: chain {index} runs from {in_port} to {out_port}")
            if clock not in CLOCKS:
                raise Failure(f"{path}:{number}: chain {index} shifts on {clock}, which is no clock of rpr")
            chains.append({"index": int(index), "clock": clock, "count": int(count),
                           "in": int(in_bit), "out": int(out_bit), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(unescape(line.strip()))
        else:
            raise Failure(f"{path}:{number}: line not understood: {line}")

    if not chains:
        raise Failure(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            raise Failure(f"chain {chain['index']} lists {len(chain['flops'])} flops, its header {chain['count']}")
    for key in ("index", "in", "out"):
        values = [chain[key] for chain in chains]
        if len(set(values)) != len(values):
            raise Failure(f"chains share a {key} number: {values}")
    names = [name for chain in chains for name in chain["flops"]]
    if len(set(names)) != len(names):
        raise Failure("a flop is listed twice in the chains")
    return chains


def unescape(name):
    """The database writes brackets of a name escaped; the netlist's escaped identifier has them plain."""
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def read_instances(path):
    """Cell of every instance of the netlist, by plain name."""
    instances = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the netlist: {error}")
    with handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match:
                cell, name = match.groups()
                instances[name[1:] if name.startswith("\\") else name] = cell
    if not instances:
        raise Failure(f"{path} has no cell instances")
    return instances


def is_scan_flop(cell):
    return re.fullmatch(r"sky130_fd_sc_hd__sdf\w+", cell) is not None


def write_parameters(chains, instances, path):
    # Checks of the chain file against the netlist
    listed = set()
    for chain in chains:
        for name in chain["flops"]:
            cell = instances.get(name)
            if cell is None:
                raise Failure(f"chain {chain['index']} lists {name}, which the netlist lacks")
            if not is_scan_flop(cell):
                raise Failure(f"chain {chain['index']} lists {name}, a {cell}, which is no scan flop")
            # The testbench counts rising edges only, so a falling-edge flop would shift its chain by a half cycle
            if re.search(r"n_\d+$", cell):
                raise Failure(f"chain {chain['index']} holds the falling-edge flop {name} ({cell})")
            listed.add(name)
    unlisted = sorted(name for name, cell in instances.items() if is_scan_flop(cell) and name not in listed)
    if unlisted:
        raise Failure(f"{len(unlisted)} scan flops are on no chain, {unlisted[0]} first")

    chains = sorted(chains, key=lambda chain: chain["index"])
    count = len(chains)
    longest = max(len(chain["flops"]) for chain in chains)

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {longest};",
        f"localparam int CHAIN_NUMBER [CHAINS] = {array(chain['index'] for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = {array(len(chain['flops']) for chain in chains)};",
        f"localparam int IN_BIT [CHAINS] = {array(chain['in'] for chain in chains)};",
        f"localparam int OUT_BIT [CHAINS] = {array(chain['out'] for chain in chains)};",
        f"localparam bit ON_REG_CLK [CHAINS] = {array(int(chain['clock'] == 'reg_clk') for chain in chains)};",
        "",
        "// every flop against the bit it should hold",
        "task automatic check_flops();",
    ]
    for position, chain in enumerate(chains):
        for place, name in enumerate(chain["flops"]):
            lines.append(f"  check_flop({position}, {place}, dut.{verilog_name(name)}.Q);")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{chain['index']}: {chain['clock']} {len(chain['flops'])}" for chain in chains)
    print(f"{count} chains, {len(listed)} flops ({summary})")


def pin_net(text, pin):
    """The net on a pin as written, with the space that ends an escaped name."""
    match = re.search(PIN.format(pin=pin), text)
    if not match or not match.group(1).strip():
        raise Failure(f"no {pin} connection in: {' '.join(text.split())[:200]}")
    return match.group(1)


def set_pin(text, pin, net):
    return re.sub(PIN.format(pin=pin), lambda match: f".{pin}({net})", text, count=1)


def break_chain(netlist, chains, kind, number, output):
    """Cut the link into the middle flop of one chain, or swap the two flops there."""
    chain = next((chain for chain in chains if chain["index"] == number), None)
    if chain is None:
        raise Failure(f"no chain {number}")
    if len(chain["flops"]) < 4:
        raise Failure(f"chain {number} is too short to break in its middle")
    middle = len(chain["flops"]) // 2
    names = chain["flops"][middle:middle + 3]

    text = open(netlist).read()
    spans = {}
    for name in names:
        start = None
        pattern = r"^\s*sky130_\w+\s+" + re.escape(verilog_name(name).strip()) + r"\s*\("
        for match in re.finditer(pattern, text, re.MULTILINE):
            if start is not None:
                raise Failure(f"{name} is instantiated twice")
            start = match.start()
        if start is None:
            raise Failure(f"{name} is not in the netlist")
        end = text.index(");", start) + 2
        spans[name] = (start, end)

    first, second, third = names
    blocks = {name: text[spans[name][0]:spans[name][1]] for name in names}
    if kind == "cut":
        pin_net(blocks[first], "SCD")
        blocks[first] = set_pin(blocks[first], "SCD", "")
        change = f"chain {number}: scan input of {first} (flop {middle}) cut"
    else:
        # Order first, second, third becomes second, first, third
        into_first = pin_net(blocks[first], "SCD")
        into_second = pin_net(blocks[second], "SCD")
        into_third = pin_net(blocks[third], "SCD")
        blocks[second] = set_pin(blocks[second], "SCD", into_first)
        blocks[first] = set_pin(blocks[first], "SCD", into_third)
        blocks[third] = set_pin(blocks[third], "SCD", into_second)
        change = f"chain {number}: {first} and {second} (flops {middle} and {middle + 1}) swapped"

    for name in sorted(names, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + blocks[name] + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    print(change)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    parameters = commands.add_parser("parameters", help="write the chains as testbench parameters")
    parameters.add_argument("--chains", required=True)
    parameters.add_argument("--netlist", required=True)
    parameters.add_argument("--out", required=True)

    fault = commands.add_parser("fault", help="write a copy of the netlist with one chain broken")
    fault.add_argument("--chains", required=True)
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--kind", choices=("cut", "swap"), required=True)
    fault.add_argument("--chain", type=int, default=0)
    fault.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        chains = read_chains(arguments.chains)
        if arguments.command == "parameters":
            write_parameters(chains, read_instances(arguments.netlist), arguments.out)
        else:
            break_chain(arguments.netlist, chains, arguments.kind, arguments.chain, arguments.out)
    except Failure as error:
        print(f"scan chains: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
