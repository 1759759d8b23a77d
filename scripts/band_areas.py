#!/usr/bin/env python3
"""Placed cell area and density of the logic bands and open areas of a DEF with GWE's macro rows."""

import argparse
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-channel", type=float, required=True, help="depth of each pin channel in um")
    parser.add_argument("--fill", nargs="*", default=[])
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / dbu for value in re.search(
        r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)
    core_x1 = min(int(x) for x, y in rows) / dbu
    core_y1 = min(int(y) for x, y in rows) / dbu

    macros = {}
    cells = []
    unknown = set()
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M):
        if master in args.fill:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        x, y = int(x) / dbu, int(y) / dbu
        if master.startswith("RM_"):
            macros[name.replace("\\", "")] = (x, y, x + width, y + height)
        else:
            cells.append((x + width / 2, y + height / 2, width * height))
    if unknown or len(macros) != 13:
        print("FAIL: %d macros, no size for %s" % (len(macros), ", ".join(sorted(unknown)) or "none"))
        return 1

    def boxes(pattern):
        return [box for name, box in macros.items() if re.search(pattern, name)]

    upper_lines = [box for box in boxes(r"u_line\[[0-2]\]")]
    lower_lines = [box for box in boxes(r"u_line\[[3-5]\]")]
    half = boxes(r"u_half\[")
    banks = boxes(r"u_bank\[")
    row3 = boxes(r"u_suppress_line|u_align")
    suppress = boxes(r"u_suppress_line")
    align = boxes(r"u_align")

    macro_east = max(box[2] for box in half)
    band_a = (core_x1, max(box[3] for box in lower_lines), macro_east, min(box[1] for box in upper_lines))
    band_b = (core_x1, max(box[3] for box in banks), macro_east, min(box[1] for box in row3))
    slot = (max(box[2] for box in suppress), min(box[1] for box in row3),
            min(box[0] for box in align), max(box[3] for box in row3))
    bank_strip = (max(box[2] for box in banks), core_y1, macro_east, max(box[3] for box in banks))
    east = (macro_east, core_y1, die[2], die[3] - 180.0)

    # Each band has a pin channel along both of its macro edges; the slot and the strips have none.
    regions = [
        ("band A", band_a, 2 * args.pin_channel * (band_a[2] - band_a[0])),
        ("band B", band_b, 2 * args.pin_channel * (band_b[2] - band_b[0])),
        ("row 3 slot", slot, 0.0),
        ("bank strip", bank_strip, args.pin_channel * (bank_strip[2] - bank_strip[0])),
        ("east column", east, 0.0),
    ]
    print("%-12s %9s %9s %10s %10s %8s" % ("region", "width", "height", "free mm2", "cells mm2", "density"))
    for name, (x1, y1, x2, y2), channels in regions:
        free = (x2 - x1) * (y2 - y1) - channels
        area = sum(a for x, y, a in cells if x1 <= x < x2 and y1 <= y < y2)
        print("%-12s %9.2f %9.2f %10.3f %10.3f %8.2f" % (name, x2 - x1, y2 - y1, free / 1e6, area / 1e6, area / free))
    return 0


if __name__ == "__main__":
    sys.exit(main())
