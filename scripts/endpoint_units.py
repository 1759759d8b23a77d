"""Setup slack by unit of the endpoints that were close in one layout, read in others."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"FAIL: {path}:{number}: not a pin and a slack")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"FAIL: {path} holds no endpoint")
    return slacks


def read_units(path):
    units = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            prefix, unit = line.rstrip("\n").split("\t")[:2]
            units.append((prefix, unit))
    return sorted(units, key=lambda entry: -len(entry[0]))


def read_gates(path):
    """The unit of each clock gate, as tests/scan/gate_enables.py writes it (gate, unit, registers)."""
    gates = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "gate":
                continue
            if len(fields) != 3:
                sys.exit(f"FAIL: {path}:{number}: not a gate, a unit and a count")
            gates[fields[0]] = fields[1]
    if not gates:
        sys.exit(f"FAIL: {path} holds no clock gate")
    return gates


GATES = {}


def unit_of(pin, units):
    name = pin.replace("\\", "")
    if "/" not in name:
        return "ports"
    instance = name.rsplit("/", 1)[0]
    if instance in GATES:
        return GATES[instance]
    for prefix, unit in units:
        if name.startswith(prefix):
            return unit
    sys.exit(f"FAIL: no unit for the endpoint {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True)
    parser.add_argument("--reference", required=True, help="endpoint slacks of the layout that picks the endpoints")
    parser.add_argument("--below", type=float, required=True)
    parser.add_argument("--layout", nargs=2, action="append", metavar=("NAME", "FILE"), required=True)
    parser.add_argument("--gates", help="unit of each clock gate; adds the gates' enable slacks by unit")
    args = parser.parse_args()
    if args.gates:
        GATES.update(read_gates(args.gates))

    units = read_units(args.units)
    reference = read_slacks(args.reference)
    chosen = {pin: slack for pin, slack in reference.items() if slack < args.below}
    layouts = [(name, read_slacks(path)) for name, path in args.layout]

    rows = {}
    for pin, slack in chosen.items():
        rows.setdefault(unit_of(pin, units), []).append(pin)

    names = [name for name, _ in layouts]
    print(f"{len(chosen)} endpoints under {args.below:.2f} ns in the reference layout")
    print("| unit | endpoints | reference | " + " | ".join(names) + " |")
    print("| --- | ---: | ---: | " + " | ".join("---:" for _ in names) + " |")
    for unit in sorted(rows, key=lambda unit: min(chosen[pin] for pin in rows[unit])):
        pins = rows[unit]
        cells = [f"{min(chosen[pin] for pin in pins):+.2f}"]
        for name, slacks in layouts:
            found = [slacks[pin] for pin in pins if pin in slacks]
            cells.append(f"{min(found):+.2f}" if found else "over 2")
        print(f"| {unit} | {len(pins)} | " + " | ".join(cells) + " |")

    # CLOCK GATE ENABLES
    # The setup slack at each gate's enable (its GATE pin), by the unit of the registers behind it.
    if GATES:
        print()
        print(f"Clock gate enables ({len(GATES)} gates): gates read in each layout and their worst setup slack, by unit")
        print("| unit | gates | " + " | ".join(names) + " |")
        print("| --- | ---: | " + " | ".join("---:" for _ in names) + " |")
        by_unit = {}
        for gate, unit in GATES.items():
            by_unit.setdefault(unit, []).append(gate)
        for unit in sorted(by_unit):
            cells = []
            for name, slacks in layouts:
                found = [slacks[gate + "/GATE"] for gate in by_unit[unit] if gate + "/GATE" in slacks]
                cells.append(f"{len(found)}: {min(found):+.2f}" if found else "none")
            print(f"| {unit} | {len(by_unit[unit])} | " + " | ".join(cells) + " |")

    # SRAM READS
    # Each SRAM wrapper captures its read data in rdata, with no logic after the macro's pins.
    reads = {}
    for name, slacks in [("reference", reference)] + layouts:
        for pin, slack in slacks.items():
            if ".rdata[" in pin and pin.endswith("/D"):
                wrapper = pin.split(".rdata[")[0]
                reads.setdefault(wrapper, {})
                reads[wrapper][name] = min(slack, reads[wrapper].get(name, slack))
    if not reads:
        sys.exit("FAIL: no SRAM read endpoint found")
    print()
    print("| SRAM read into rdata | reference | " + " | ".join(names) + " |")
    print("| --- | ---: | " + " | ".join("---:" for _ in names) + " |")
    for wrapper in sorted(reads, key=lambda wrapper: reads[wrapper].get("reference", 9)):
        cells = [f"{reads[wrapper][name]:+.2f}" if name in reads[wrapper] else "over 2" for name in ["reference"] + names]
        print(f"| {wrapper} | " + " | ".join(cells) + " |")


main()
