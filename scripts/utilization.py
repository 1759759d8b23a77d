#!/usr/bin/env python3
"""Utilization of a placed or routed DEF: cell and macro area over the core less the keep-out."""

import argparse
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)), "CLASS BLOCK" in text)
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fill", nargs="*", default=[])
    parser.add_argument("--keepout", type=float, default=180.0)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    failures = []
    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not units or not die or not rows or not declared:
        print("FAIL: %s lacks UNITS, DIEAREA, ROW or COMPONENTS" % args.def_file)
        print("UTILIZATION FAIL")
        return 1
    dbu = float(units.group(1))
    die_x1, die_y1, die_x2, die_y2 = (int(value) / dbu for value in die.groups())

    # CORE
    # The core is the extent of the placement rows.
    # The rows give no height, so it is the pitch of their origins.
    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / dbu, int(y) / dbu
        row_boxes.append((x, y, x + int(count_x) * int(step_x) / dbu))
    origins = sorted(set(box[1] for box in row_boxes))
    if len(origins) < 2:
        print("FAIL: %s has fewer than two rows" % args.def_file)
        print("UTILIZATION FAIL")
        return 1
    row_height = min(upper - lower for lower, upper in zip(origins, origins[1:]))
    core_x1 = min(box[0] for box in row_boxes)
    core_y1 = min(box[1] for box in row_boxes)
    core_x2 = max(box[2] for box in row_boxes)
    core_y2 = max(box[1] for box in row_boxes) + row_height
    keepout_x, keepout_y = die_x2 - args.keepout, die_y2 - args.keepout
    keepout_area = max(0.0, core_x2 - keepout_x) * max(0.0, core_y2 - keepout_y)
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1)
    free_area = core_area - keepout_area

    # COMPONENTS
    section = text[declared.start():text.index("END COMPONENTS", declared.start())]
    components = re.findall(r"^\s*- (\S+) (\S+)", section, re.M)
    if len(components) != int(declared.group(1)):
        failures.append("%d components read, %s declared" % (len(components), declared.group(1)))
    cell_area = macro_area = fill_area = 0.0
    cells = macros = fills = 0
    unknown = set()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, block = sizes[master]
        if master in args.fill:
            fill_area += width * height
            fills += 1
        elif block:
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
            cells += 1
    if unknown:
        failures.append("no size for %s" % ", ".join(sorted(unknown)[:5]))
    if not cells or not macros:
        failures.append("%d cells and %d macros" % (cells, macros))

    label = args.label or args.def_file
    print("Utilization of %s" % label)
    print("  core           %.2f x %.2f um at (%.2f, %.2f)" % (core_x2 - core_x1, core_y2 - core_y1, core_x1, core_y1))
    print("  keep-out       x %.2f to %.2f um, y %.2f to %.2f um, %.0f um2 of the core" %
          (keepout_x, die_x2, keepout_y, die_y2, keepout_area))
    print("  free core      %.0f um2" % free_area)
    print("  cells          %d, %.0f um2 (%d fill cells, %.0f um2, left out)" % (cells, cell_area, fills, fill_area))
    print("  macros         %d, %.0f um2" % (macros, macro_area))
    print("  utilization    %.1f%%" % (100.0 * (cell_area + macro_area) / free_area))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("UTILIZATION %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
