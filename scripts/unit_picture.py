#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUP_COLOURS = [
    ("front end", 0x4e79a7),
    ("full-resolution filter and steering", 0x59a14f),
    ("half-resolution", 0xf28e2b),
    ("scale alignment and suppression", 0xedc948),
    ("tracker", 0xe15759),
    ("back end", 0x76b7b2),
    ("AXI and registers", 0xb07aa1),
    ("clock tree and repair buffers", 0xc8c8c8),
    ("others", 0x9c755f),
]
MACRO_FILL = 0xe8e8e8
OUTLINE = 0x303030
MARK = 0xff00ff

ROLES = [
    (r"u_front\.u_line_store\.u_line\[(\d+)\]", lambda index: f"LB{index + 1}"),
    (r"u_front\.u_half_store\.u_half\[(\d+)\]", lambda index: f"HR{index}"),
    (r"u_front\.u_align_line\.", lambda index: "ALIGN"),
    (r"u_back\.u_suppress\.u_suppress_line\[(\d+)\]", lambda index: f"NMS{index}"),
    (r"u_tracker\.u_bank\[(\d+)\]", lambda index: f"CAND{index}"),
]

PHYSICAL = re.compile(r"_(fill|decap|antenna|tap)")

TILE = 11.34           # three rows
MIN_DENSITY = 0.15     # share of a tile that cells must cover before it is coloured
KEEPOUT = 180.0


def role(name):
    for pattern, label in ROLES:
        match = re.match(pattern, name)
        if match:
            return label(int(match.group(1)) if match.groups() else 0)
    return None


# LEF AND DEF
def read_masters(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path):
    scale = 1000.0
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1] in ("COMPONENTS", "PINS"):
                section = None
                if words[1] == "PINS":
                    break
            elif section == "COMPONENTS" and words[0] == "-":
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        components.append((words[1].replace("\\", ""), words[2],
                                           float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                if "POWER" in words or "GROUND" in words:
                    pin = None
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words and pin:
                        at = words.index(keyword)
                        pins.append((pin, float(words[at + 2]) / scale, float(words[at + 3]) / scale))
                        pin = None
    return die, components, pins


def read_groups(path):
    with open(path) as handle:
        return {row["instance"]: row["group"] for row in csv.DictReader(handle)}


# PICTURE
def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed layout with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark-pins", default="")
    parser.add_argument("--mark-cells", default="")
    parser.add_argument("--mark-label", default="")
    parser.add_argument("--mark-box", action="append", default=[], metavar="X1,Y1,X2,Y2",
                        help="outline of an area in um, drawn in the marker's colour")
    arguments = parser.parse_args()

    sizes, blocks = read_masters(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    groups = read_groups(arguments.units)
    if die is None or not components:
        print(f"FAIL: no die or components in {arguments.def_file}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[name])

    # Cells by tile
    columns = int(die.width() / TILE) + 1
    area = collections.defaultdict(collections.Counter)
    macros = []
    marked = []
    missing = []
    mark_cells = re.compile(arguments.mark_cells) if arguments.mark_cells else None
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.append(f"{name} ({master} has no size)")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            macros.append((name, db.DBox(x, y, x + width, y + height)))
            continue
        if mark_cells and mark_cells.match(name):
            marked.append(db.DBox(x, y, x + width, y + height))
        if name not in groups:
            if not PHYSICAL.search(master):
                missing.append(name)
            continue
        centre_x, centre_y = x + width / 2, y + height / 2
        area[(int(centre_x / TILE), int(centre_y / TILE))][groups[name]] += width * height
    if missing:
        for name in missing[:10]:
            print(f"FAIL: no unit for {name}")
        print(f"FAIL: {len(missing)} cells of the layout are not in {arguments.units}")
        return 1

    regions = collections.defaultdict(db.Region)
    for (column, row), counter in area.items():
        if sum(counter.values()) < MIN_DENSITY * TILE * TILE:
            continue
        group = max(counter, key=lambda name: (counter[name], name))
        regions[group].insert(db.Box(db.DBox(column * TILE, row * TILE, (column + 1) * TILE, (row + 1) * TILE)
                                     .to_itype(layout.dbu)))
    for group, _ in GROUP_COLOURS:
        shapes(group).insert(regions[group].merged())

    # Macros, keep-out and outline
    for name, box in macros:
        shapes("macro").insert(box)
        text = db.DText(role(name) or name.split(".")[-2], db.DTrans(box.center().to_v()))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        shapes("label").insert(text)
    keepout = db.DBox(die.right - KEEPOUT, die.top - KEEPOUT, die.right, die.top)
    shapes("outline").insert(db.DPath([keepout.p1, db.DPoint(keepout.left, keepout.top), keepout.p2,
                                       db.DPoint(keepout.right, keepout.bottom), keepout.p1], 2.0))
    label = db.DText("keep-out", db.DTrans(keepout.center().to_v()))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    shapes("label").insert(label)
    shapes("outline").insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                       db.DPoint(die.right, die.bottom), die.p1], 3.0))

    # Pins
    # Markers are drawn far larger than the pins, so that they show at the picture's scale.
    mark_pins = re.compile(arguments.mark_pins) if arguments.mark_pins else None
    for name, x, y in pins:
        if mark_pins and mark_pins.match(name):
            shapes("mark").insert(db.DBox(x - 9, y - 2, x + 9, y + 2))
        else:
            shapes("pin").insert(db.DBox(x - 5, y - 5, x + 5, y + 5))
    for box in marked:
        shapes("mark").insert(box.enlarged(3, 1))
    for text in arguments.mark_box:
        corners = [float(value) for value in text.split(",")]
        if len(corners) != 4:
            print(f"FAIL: --mark-box {text} is not four numbers")
            return 1
        box = db.DBox(*corners).enlarged(6, 6)
        shapes("mark").insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                        db.DPoint(box.right, box.bottom), box.p1], 8.0))

    # Legend
    legend = [(group, group) for group, _ in GROUP_COLOURS] + [("macro", "SRAM macro")]
    if arguments.mark_label:
        legend.append(("mark", arguments.mark_label))
    # The second column holds the longest names.
    offsets = [0.0, 0.34, 0.75]
    for index, (layer, text) in enumerate(legend):
        x = die.left + offsets[index % 3] * die.width()
        y = die.bottom - 70 - (index // 3) * 55
        shapes(layer).insert(db.DBox(x, y, x + 36, y + 30))
        label = db.DText(text, db.DTrans(db.DVector(x + 50, y + 15)))
        label.valign = db.VAlign.VAlignCenter
        shapes("label").insert(label)
    if arguments.title:
        shapes("label").insert(db.DText(arguments.title, db.DTrans(db.DVector(die.left, die.top + 25))))
    rows = (len(legend) + 2) // 3
    frame = db.DBox(die.left - 20, die.bottom - 100 - rows * 55, die.right + 20, die.top + 70)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    styles = dict(GROUP_COLOURS)
    styles.update({"macro": MACRO_FILL, "outline": OUTLINE, "pin": OUTLINE, "mark": MARK, "label": 0x000000})
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = styles[name]
        properties.frame_color = OUTLINE if name == "macro" else styles[name]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, frame, False)
    print(f"{arguments.png}: {arguments.width} x {height} px, {len(components)} components, "
          f"{len(macros)} macros, {len(marked)} marked cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
