#!/usr/bin/env python3

import argparse
import re
import sys

from scan_chains import INSTANCE, net_name, read_netlist, trace

SCAN_INPUT = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    cells, loads, aliases = read_netlist(args.netlist)
    flops, _ = trace(cells, loads, aliases, f"scan_in[{args.chain}]", f"scan_out[{args.chain}]")
    first, second = flops[args.position], flops[args.position + 1]

    # SWAP TWO SCAN INPUTS
    # The first flop then shifts into itself and drops out, so the chain is one flop shorter.
    text = open(args.netlist).read()
    matches = [match for match in INSTANCE.finditer(text) if net_name(match.group(2)) in (first, second)]
    if len(matches) != 2:
        raise SystemExit(f"{first} and {second} not found in {args.netlist}")
    scan_inputs = [SCAN_INPUT.search(match.group(0)).group(0) for match in matches]
    pieces = []
    start = 0
    for match, scan_input in zip(matches, reversed(scan_inputs)):
        pieces.append(text[start:match.start()])
        pieces.append(SCAN_INPUT.sub(lambda _: scan_input, match.group(0)))
        start = match.end()
    pieces.append(text[start:])
    open(args.output, "w").write("".join(pieces))

    print(f"chain {args.chain}: scan inputs of {first} and {second} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
