#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

UNITS = [
    ("frame timer and full-resolution store", "front end"),
    ("full-resolution filter", "full-resolution filter and steering"),
    ("full-resolution steering", "full-resolution filter and steering"),
    ("decimator and half-resolution filter", "half-resolution"),
    ("half-resolution steering", "half-resolution"),
    ("scale alignment", "scale alignment and suppression"),
    ("ridge suppression and corridor", "scale alignment and suppression"),
    ("tracker", "tracker"),
    ("temporal filter and blend", "back end"),
    ("AXI slave and registers", "AXI and registers"),
    ("clock gates and resets", "others"),
    ("SRAM hold buffers and tie cells", "others"),
]
UNIT_ORDER = {unit: index for index, (unit, _) in enumerate(UNITS)}
UNIT_GROUP = dict(UNITS)
CLOCK_UNIT = "clock gates and resets"
TIE_UNIT = "SRAM hold buffers and tie cells"
NO_UNIT = "unattributed"

LAYOUT_GROUP = "clock tree and repair buffers"
GROUPS = ["front end", "full-resolution filter and steering", "half-resolution",
          "scale alignment and suppression", "tracker", "back end", "AXI and registers",
          LAYOUT_GROUP, "others"]

# Names that placement, clock tree synthesis and repair give to the buffers they insert.
LAYOUT_NAME = re.compile(r"^(clkbuf_|clkload\d|hold\d|fanout\d|rebuffer\d|load_slew\d|max_cap\d|"
                         r"max_length\d|split\d|wire\d|scan_en_tree_|ANTENNA)")

IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock_pins = set()
        self.data_pins = set()
        self.reset_pins = set()
        self.kind = "logic"


# LIBERTY
def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for match in token.finditer(text):
            group, argument, close, key, value = match.groups()
            if group:
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells[name] = Cell(name)
                elif cell is not None and len(stack) >= 2 and stack[-2][0] == "cell":
                    if group == "memory":
                        cell.kind = "macro"
                    elif group in ("ff", "latch") and cell.kind == "logic":
                        cell.kind = "register"
                continue
            if close:
                if stack:
                    stack.pop()
                continue
            if cell is None or not stack:
                continue
            scope, name = stack[-1]
            value = value.strip().strip('"')
            if scope == "cell":
                if key == "clock_gating_integrated_cell":
                    cell.kind = "clock gate"
                continue
            if len(stack) < 2 or stack[-2][0] != "cell":
                continue
            if scope in ("pin", "bus"):
                if key == "direction":
                    cell.direction[name] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(name)
            elif scope in ("ff", "latch"):
                words = set(IDENTIFIER.findall(value))
                if key in ("next_state", "data_in"):
                    cell.data_pins |= words
                elif key in ("clocked_on", "enable"):
                    cell.clock_pins |= words
                elif key in ("clear", "preset"):
                    cell.reset_pins |= words
    for cell in cells.values():
        inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
        if cell.kind == "logic" and not inputs:
            cell.kind = "tie"
        if cell.kind in ("macro", "clock gate"):
            cell.data_pins = set(inputs) - cell.clock_pins
        cell.data_pins &= set(inputs)
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.statements = 0


def count_instance_lines(text):
    return sum(1 for match in INSTANCE_LINE.finditer(text) if match.group(1) not in KEYWORDS)


def parse_expression(tokens, position, widths):
    item = tokens[position]
    if item == "{":
        bits = []
        position += 1
        if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
            count = int(tokens[position])
            inner, position = parse_expression(tokens, position + 1, widths)
            if tokens[position] != "}":
                raise ValueError("unclosed replication")
            return inner * count, position + 1
        while True:
            part, position = parse_expression(tokens, position, widths)
            bits += part
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "}":
                raise ValueError(f"unexpected {tokens[position]} in a concatenation")
            return bits, position + 1
    if "'" in item:
        size = int(item.split("'")[0])
        return [None] * size, position + 1
    if re.fullmatch(r"\d+", item):
        return [None], position + 1
    name = item[1:] if item.startswith("\\") else item
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    return [name], position


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    netlist.statements = count_instance_lines(text)
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens or tokens[0] == "module":
            continue
        if tokens[0] == "assign":
            raise ValueError("assign statements are not read")
        if tokens[0] in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            for name in tokens[position:]:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if width:
                    netlist.widths[name] = width
                if tokens[0] != "wire":
                    netlist.ports[name] = tokens[0]
            continue
        master = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        if tokens[2] != "(":
            raise ValueError(f"cannot read the statement of {name}")
        pins = {}
        position = 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"{name}: only named connections are read")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError(f"{name}: cannot read pin {pin}")
            position += 3
            if tokens[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = parse_expression(tokens, position, netlist.widths)
            if tokens[position] != ")":
                raise ValueError(f"{name}: cannot read pin {pin}")
            position += 1
        netlist.instances[name] = (master, pins)
    return netlist


def port_bits(netlist, direction):
    bits = []
    for name, port_direction in netlist.ports.items():
        if port_direction != direction:
            continue
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            bits += [(name, f"{name}[{index}]") for index in range(high, low + step, step)]
        else:
            bits.append((name, name))
    return bits


# PREFIX TABLE
# The longest matching prefix wins, and an index in a path is written [] to match every index.
def read_table(path):
    table = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or fields[1] not in UNIT_ORDER:
                raise ValueError(f"{path}:{number}: expected a prefix and a unit of the plan")
            table.append((fields[0], fields[1]))
    table.sort(key=lambda row: -len(row[0]))
    return table


def lookup(table, name):
    key = re.sub(r"\[\d+\]", "[]", name)
    for prefix, unit in table:
        if key.startswith(prefix):
            return unit
    return None


def pick(votes):
    return min(votes, key=lambda unit: (-votes[unit], UNIT_ORDER.get(unit, len(UNIT_ORDER))))


# ATTRIBUTION
def attribute(netlist, cells, table):
    failures = []
    names = list(netlist.instances)
    kinds = {}
    driver = {}
    loads = collections.defaultdict(list)
    for name in names:
        master, pins = netlist.instances[name]
        cell = cells.get(master)
        if cell is None:
            failures.append(f"no library cell {master} for {name}")
            continue
        kinds[name] = cell.kind
        for pin, bits in pins.items():
            direction = cell.direction.get(pin)
            if direction is None:
                failures.append(f"{master} has no pin {pin} ({name})")
                continue
            for bit in bits:
                if bit is None:
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    loads[bit].append((name, pin))

    # Units by name
    unit = {}
    method = {}
    unknown = []
    for name in names:
        if name not in kinds:
            continue
        path = name.split("$")[0]
        if kinds[name] == "tie":
            unit[name], method[name] = TIE_UNIT, "cell kind"
        elif "." in path:
            found = lookup(table, path)
            if found is None:
                unknown.append(name)
            else:
                unit[name], method[name] = found, "name"
    for name in unknown[:10]:
        failures.append(f"no unit for the path of {name}")
    if len(unknown) > 10:
        failures.append(f"and {len(unknown) - 10} more paths without a unit")

    # Walk start points
    # A clock gate's enable logic belongs to the logic it gates, so its enable pins take the unit
    # of the path above the gate's wrapper.
    frontier = collections.defaultdict(collections.Counter)
    for name in names:
        if name not in unit or name not in kinds:
            continue
        master, pins = netlist.instances[name]
        cell = cells[master]
        data_unit = unit[name]
        if cell.kind == "clock gate":
            path = name.split("$")[0].split(".")
            while len(path) > 1 and lookup(table, ".".join(path)) == CLOCK_UNIT:
                path.pop()
            data_unit = lookup(table, ".".join(path)) or CLOCK_UNIT
        for pin, bits in pins.items():
            if cell.direction.get(pin) != "input":
                continue
            if pin in cell.clock_pins or pin in cell.reset_pins:
                pin_unit = CLOCK_UNIT
            elif cell.kind == "logic" or pin in cell.data_pins:
                pin_unit = data_unit
            else:
                continue
            for bit in bits:
                if bit is not None:
                    frontier[bit][pin_unit] += 1
    for port, bit in port_bits(netlist, "output"):
        found = lookup(table, port)
        if found:
            frontier[bit][found] += 1

    # Backward walk
    # Breadth first from every start at once, so a cell takes the unit of its nearest start. Among
    # starts at the same depth the unit with the most pins wins, and then the unit listed first.
    shared = set()
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for bit, counter in frontier.items():
            source = driver.get(bit)
            if source is not None and source not in unit and source in kinds:
                votes[source].update(counter)
        frontier = collections.defaultdict(collections.Counter)
        for name in votes:
            unit[name], method[name] = pick(votes[name]), "backward walk"
            if len(votes[name]) > 1:
                shared.add(name)
            for pin, bits in netlist.instances[name][1].items():
                if cells[netlist.instances[name][0]].direction.get(pin) == "input":
                    for bit in bits:
                        if bit is not None:
                            frontier[bit][unit[name]] += 1

    # Forward walk
    # Cells that reach no start, such as logic whose outputs are unused, take the unit of what
    # drives them, by the same rule.
    frontier = collections.defaultdict(collections.Counter)
    for name, found in unit.items():
        master, pins = netlist.instances[name]
        for pin, bits in pins.items():
            if cells[master].direction.get(pin) == "output":
                for bit in bits:
                    if bit is not None:
                        frontier[bit][found] += 1
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for bit, counter in frontier.items():
            for load, _ in loads.get(bit, []):
                if load not in unit and load in kinds:
                    votes[load].update(counter)
        frontier = collections.defaultdict(collections.Counter)
        for name in votes:
            unit[name], method[name] = pick(votes[name]), "forward walk"
            if len(votes[name]) > 1:
                shared.add(name)
            master, pins = netlist.instances[name]
            for pin, bits in pins.items():
                if cells[master].direction.get(pin) == "output":
                    for bit in bits:
                        if bit is not None:
                            frontier[bit][unit[name]] += 1

    for name in names:
        if name in kinds and name not in unit:
            unit[name], method[name] = NO_UNIT, "none"
    return unit, method, kinds, shared, failures


def picture_group(name, found):
    if LAYOUT_NAME.match(name):
        return LAYOUT_GROUP
    return UNIT_GROUP.get(found, "others")


# REPORT
def write_summary(handle, unit, method, kinds, shared):
    rows = collections.OrderedDict((name, collections.Counter()) for name, _ in UNITS)
    rows[NO_UNIT] = collections.Counter()
    groups = collections.Counter()
    for name, found in unit.items():
        row = rows[found]
        if kinds[name] == "macro":
            row["macros"] += 1
            continue
        row["cells"] += 1
        row[method[name]] += 1
        if name in shared:
            row["shared"] += 1
        if kinds[name] == "register":
            row["registers"] += 1
        groups[picture_group(name, found)] += 1
    columns = ["cells", "registers", "name", "cell kind", "backward walk", "forward walk", "shared", "macros"]
    width = max(len(name) for name in rows) + 2
    print("unit".ljust(width) + "".join(column.rjust(len(column) + 2) for column in columns), file=handle)
    total = collections.Counter()
    for name, row in rows.items():
        if name == NO_UNIT and not row:
            continue
        total.update(row)
        print(name.ljust(width) + "".join(str(row[column]).rjust(len(column) + 2) for column in columns), file=handle)
    print("total".ljust(width) + "".join(str(total[column]).rjust(len(column) + 2) for column in columns), file=handle)
    print(file=handle)
    print("picture group".ljust(width) + "cells".rjust(7), file=handle)
    for name in GROUPS:
        print(name.ljust(width) + str(groups[name]).rjust(7), file=handle)
    return total


def main():
    parser = argparse.ArgumentParser(description="Attribute the cells of a gate-level netlist to the units of the plan.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    table = read_table(arguments.table)
    try:
        netlist = read_netlist(arguments.netlist)
    except (ValueError, IndexError) as error:
        print(f"FAIL: {arguments.netlist}: {error}")
        return 1
    unit, method, kinds, shared, failures = attribute(netlist, cells, table)

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "master", "unit", "group", "method"])
        for name, found in unit.items():
            writer.writerow([name, netlist.instances[name][0], found, picture_group(name, found), method[name]])
    with open(arguments.summary, "w") as handle:
        total = write_summary(handle, unit, method, kinds, shared)
    with open(arguments.summary) as handle:
        sys.stdout.write(handle.read())

    # COUNTS
    # Every instance statement of the file must be read once and land in exactly one unit.
    attributed = total["cells"] + total["macros"]
    if len(netlist.instances) != netlist.statements:
        failures.append(f"{netlist.statements} instance statements, {len(netlist.instances)} instances read")
    if attributed != netlist.statements:
        failures.append(f"{attributed} instances attributed of {netlist.statements}")
    unattributed = sum(1 for found in unit.values() if found == NO_UNIT)
    if unattributed:
        failures.append(f"{unattributed} cells reach no unit")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"UNIT CELLS PASS: {total['cells']} cells and {total['macros']} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
