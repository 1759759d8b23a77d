#!/usr/bin/env python3
"""Power of a routed netlist by group, by unit and by register class.

Reads the instance power that the sign-off command's power check writes (power/instances.tsv:
instance, cell, internal, switching, leakage and total watts), the routed netlist, and the unit of
every instance from scripts/unit_cells.py. Groups: sequential (flip-flops), clock (clock tree
buffers and clock gates), macro (SRAMs) and combinational (the rest). Registers are classed by
what clocks them: a gate of the RTL, a gate that synthesis inferred, or the free clock with an
enable multiplexer in front (the synthesized name holds DFFE) or without. With --reference, a
second set of the same files is read and the differences are given. Every instance of the table
must be found in the netlist and the unit list, or the script fails.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|inv_\d+)$")
REGISTER = re.compile(r"sg13g2_s?dfr")
GATE = "sg13g2_slgcp_1"
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clock_root_buffer|gated_clock_buffer)")
GROUPS = ("sequential", "clock", "macro", "combinational")
CLASSES = ("gated by the RTL", "gated by synthesis", "enabled, free clock", "plain, free clock")


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if cell in KEYWORDS:
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin in ("X", "Y", "GCLK"):
            if pin in connections:
                drivers[connections[pin]] = name
    return cells, drivers


def clock_source(net, cells, drivers):
    """The clock gate that drives net through buffers, or None for the free clock."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name = drivers[net]
        cell, connections = cells[name]
        if cell == GATE:
            return name
        if not BUFFER.match(cell):
            return None
        net = connections.get("A", "")
    return None


def read_run(instances_path, netlist_path, units_path):
    cells, drivers = read_netlist(netlist_path)
    units = {}
    with open(units_path) as handle:
        for row in csv.DictReader(handle):
            units[row["instance"]] = row["unit"]
    groups = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    classes = defaultdict(lambda: [0, 0.0])
    unit_classes = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    missing = []
    total = 0.0
    with open(instances_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            name, cell, power = row["instance"], row["cell"], float(row["total_w"]) * 1e3
            total += power
            if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")) or cell == "sg13g2_antennanp":
                groups["combinational"] += power
                by_unit["fill, decap, taps and antenna diodes"]["combinational"] += power
                continue
            if name not in cells:
                missing.append(f"{name} ({cell}) is not in {netlist_path}")
                continue
            if cell.startswith("RM_"):
                group = "macro"
            elif REGISTER.match(cell):
                group = "sequential"
            elif cell == GATE or (BUFFER.match(cell) and CLOCK_NAMES.match(name)):
                group = "clock"
            else:
                group = "combinational"
            groups[group] += power
            unit = units.get(name)
            if unit is None:
                missing.append(f"{name} ({cell}) has no unit in {units_path}")
                continue
            by_unit[unit][group] += power
            if group == "sequential":
                source = clock_source(cells[name][1].get("CLK", ""), cells, drivers)
                if source is None:
                    kind = CLASSES[2] if "_DFFE_" in name else CLASSES[3]
                elif source.startswith("clockgate"):
                    kind = CLASSES[1]
                else:
                    kind = CLASSES[0]
                classes[kind][0] += 1
                classes[kind][1] += power
                unit_classes[unit][kind][0] += 1
                unit_classes[unit][kind][1] += power
    return {"total": total, "groups": groups, "units": by_unit, "classes": classes,
            "unit_classes": unit_classes, "missing": missing}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--label", default="layout")
    parser.add_argument("--reference", nargs=3, metavar=("INSTANCES", "NETLIST", "UNITS"))
    parser.add_argument("--reference-label", default="reference")
    args = parser.parse_args()

    runs = [(args.label, read_run(args.instances, args.netlist, args.units))]
    if args.reference:
        runs.append((args.reference_label, read_run(*args.reference)))
    failures = [line for _label, run in runs for line in run["missing"]]

    def row(title, values):
        cells = "".join(f" {value:>12.3f}" for value in values)
        if len(values) == 2:
            cells += f" {values[0] - values[1]:>+12.3f}"
        return f"{title:<40}{cells}"

    header = f"{'mW':<40}" + "".join(f" {label[:12]:>12}" for label, _run in runs)
    if len(runs) == 2:
        header += f" {'difference':>12}"
    print("Power by group (sign-off instance power)")
    print(header)
    for group in GROUPS:
        print(row(group, [run["groups"][group] for _label, run in runs]))
    print(row("total", [run["total"] for _label, run in runs]))
    print()
    print("Power by unit")
    print(header)
    units = sorted({unit for _label, run in runs for unit in run["units"]})
    for unit in units:
        print(row(unit, [sum(run["units"][unit].values()) for _label, run in runs]))
    print()
    print("Registers by class: count and mW")
    print(f"{'':<40}" + "".join(f" {label[:12]:>12} {'':>12}" for label, _run in runs))
    for kind in CLASSES:
        print(f"{kind:<40}" + "".join(f" {run['classes'][kind][0]:>12d} {run['classes'][kind][1]:>12.3f}"
                                      for _label, run in runs))
    for label, run in runs:
        print()
        print(f"Registers of {label} by unit and class: count and mW")
        print(f"{'':<40}" + "".join(f" {kind[:22]:>22}" for kind in CLASSES))
        for unit in sorted(run["unit_classes"]):
            print(f"{unit:<40}" + "".join(f" {run['unit_classes'][unit][kind][0]:>9d} {run['unit_classes'][unit][kind][1]:>12.3f}"
                                          for kind in CLASSES))
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    print("POWER BREAKDOWN " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
