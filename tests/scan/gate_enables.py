#!/usr/bin/env python3
"""Test enables and groups of the clock gates in a netlist.

Every sg13g2_slgcp_1 must have its SCE pin on scan_en, directly or through the buffers of the
scan_en tree, so that shift clocks every register behind it. Equivalence and the functional checks
hold scan_en at 0 and cannot see a gate left off it. Buffers and inverter pairs of that tree are passed. The script also counts, by unit, the gates and
the registers behind them, and the size of each gate's group, through the buffers of its clock
tree. It exits 1 on any gate off scan_en, on a netlist without the expected gates, or on a line
that it cannot read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

GATE = "sg13g2_slgcp_1"
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
REGISTER = re.compile(r"sg13g2_s?dfr")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if cell in KEYWORDS:
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    aliases = {net_name(target): net_name(source) for target, source in ASSIGN.findall(body)}
    return cells, drivers, loads, aliases


def unit_table(path):
    prefixes = []
    for line in open(path):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        prefix, unit = line.split("\t", 1)
        prefixes.append((prefix, unit))
    prefixes.sort(key=lambda item: -len(item[0]))
    return prefixes


def unit_of(name, prefixes):
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return "top level"


def source_of(net, cells, drivers, aliases):
    """The net at the head of the buffer and inverter chain that drives net, whether the chain
    inverts, and the cells passed."""
    passed = 0
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        net = aliases.get(net, net)
        if net not in drivers:
            return net, inverted, passed
        name, _pin = drivers[net]
        cell, connections = cells[name]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            return net, inverted, passed
        net = connections.get("A", "")
        passed += 1
    return net, inverted, passed


def group_of(net, cells, loads, aliases):
    """The register clock pins behind a gate's output, through the buffers of its tree."""
    registers = []
    buffers = 0
    direct = 0
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for target, source in aliases.items():
            if source == net:
                pending.append((target, depth))
        for name, pin in loads[net]:
            cell, connections = cells[name]
            if BUFFER.match(cell) and pin == "A":
                buffers += 1
                pending.append((connections.get("X", ""), depth + 1))
            elif pin == "CLK":
                registers.append(name)
                if depth == 0:
                    direct += 1
    return registers, buffers, direct


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--units", required=True, help="unit table, prefix and unit by tab")
    parser.add_argument("--least", type=int, default=1, help="fewest gates that the netlist must have")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--gates-out", help="write each gate, the unit of its registers and their count here")
    parser.add_argument("--buffered", action="store_true",
                        help="fail on a gate that drives register clock pins with no buffer between")
    args = parser.parse_args()

    cells, drivers, loads, aliases = read_netlist(args.netlist)
    prefixes = unit_table(args.units)
    failures = []
    gates = sorted(name for name, (cell, _c) in cells.items() if cell == GATE)
    if len(gates) < args.least:
        failures.append(f"{len(gates)} clock gates, fewer than {args.least}")

    by_unit = defaultdict(lambda: [0, 0])
    listing = []
    sizes = Counter()
    unbuffered = []
    depths = Counter()
    for name in gates:
        connections = cells[name][1]
        for pin in ("CLK", "GATE", "SCE", "GCLK"):
            if pin not in connections or connections[pin] == "":
                failures.append(f"{name}: pin {pin} is not connected")
        sce = connections.get("SCE", "")
        head, inverted, passed = source_of(sce, cells, drivers, aliases)
        if head == args.enable and inverted:
            failures.append(f"{name}: SCE on {sce}, the inverse of {args.enable}")
        elif head != args.enable:
            source = cells[drivers[head][0]][0] + " " + drivers[head][0] if head in drivers else "no driver"
            failures.append(f"{name}: SCE on {sce}, from {head} ({source}), not {args.enable}")
        else:
            depths[passed] += 1
        registers, buffers, direct = group_of(connections.get("GCLK", ""), cells, loads, aliases)
        # A gate that synthesis inferred has a name of its own, so it counts in its registers' unit.
        owners = Counter(unit_of(register, prefixes) for register in registers)
        unit = owners.most_common(1)[0][0] if owners else unit_of(name, prefixes)
        listing.append((name, unit, len(registers)))
        by_unit[unit][0] += 1
        by_unit[unit][1] += len(registers)
        sizes[len(registers)] += 1
        if not buffers:
            unbuffered.append((name, len(registers)))

    print(f"Clock gates of {args.netlist}: {len(gates)}")
    print(f"{'unit':<45} {'gates':>6} {'registers':>10}")
    for unit in sorted(by_unit):
        print(f"{unit:<45} {by_unit[unit][0]:>6} {by_unit[unit][1]:>10}")
    print(f"{'all':<45} {len(gates):>6} {sum(r for _g, r in by_unit.values()):>10}")
    print("registers behind a gate: " + ", ".join(f"{size} x{count}" for size, count in sorted(sizes.items())))
    print("buffers and inverters between scan_en and SCE: " + ", ".join(f"{depth} x{count}" for depth, count in sorted(depths.items())))
    print(f"gates with no buffer behind them: {len(unbuffered)}"
          + (" (" + ", ".join(f"{name} {count}" for name, count in unbuffered[:5]) + ")" if unbuffered else ""))
    if args.gates_out:
        with open(args.gates_out, "w") as handle:
            handle.write("gate\tunit\tregisters\n")
            for name, unit, count in listing:
                handle.write(f"{name}\t{unit}\t{count}\n")
    if args.buffered:
        failures.extend(f"{name}: no buffer behind the gate, which drives {count} registers" for name, count in unbuffered)
    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if len(failures) > 50:
        print(f"FAIL: {len(failures) - 50} more")
    print("CLOCK GATE ENABLES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
