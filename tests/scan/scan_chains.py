#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*|dlyb\w*)_\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]

    # NETS TO LOADS
    loads = defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))

    aliases = {net_name(source): net_name(target) for target, source in ASSIGN.findall(body)}
    return cells, loads, aliases


def next_flop(cells, loads, aliases, net):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        net = aliases.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, connections = cells[name]
            if pin == "SCD":
                found.append((name, inverted))
            elif pin == "A" and PASS_CELLS.match(cell):
                output = connections.get("X", connections.get("Y"))
                pending.append((output, inverted != ("_inv_" in cell)))
    return found, seen


def trace(cells, loads, aliases, start, end):
    net = start
    flops = []
    inverted = False
    while True:
        found, reached = next_flop(cells, loads, aliases, net)
        if end in reached and not found:
            return flops, inverted
        if len(found) != 1:
            raise ValueError(f"net {net} after {len(flops)} flops reaches {len(found)} scan inputs")
        name, polarity = found[0]
        if name in flops:
            raise ValueError(f"loop at {name}")
        flops.append(name)
        inverted = inverted != polarity
        net = cells[name][1]["Q"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells, loads, aliases = read_netlist(args.netlist)
    scan_flops = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell))

    # TRACE EACH CHAIN
    lines = []
    total = 0
    failed = False
    for chain in range(args.chains):
        try:
            flops, inverted = trace(cells, loads, aliases, f"scan_in[{chain}]", f"scan_out[{chain}]")
        except ValueError as error:
            print(f"FAIL: chain {chain}: {error}")
            failed = True
            continue
        print(f"chain {chain}: {len(flops)} flops{' inverted' if inverted else ''}")
        lines.append(f"+length{chain}={len(flops)}")
        lines.append(f"+inverted{chain}={int(inverted)}")
        total += len(flops)

    # EVERY SCAN FLOP ON A CHAIN
    print(f"{total} of {scan_flops} scan flops on the chains")
    if total != scan_flops:
        print("FAIL: scan flops left off the chains")
        failed = True

    if failed:
        return 1
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
