#!/usr/bin/env python3
"""Placement picture by unit"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

CENTRE_UNITS = [
    ("u_sequencer", "sequencer", 0xFF7F0E),
    ("u_fp32", "fp32", 0xD62728),
    ("u_argmin", "argmin", 0xFFBB78),
    ("u_divider", "divider", 0x98DF8A),
    ("u_axis_in", "axis_in", 0xAEC7E8),
    ("u_axis_out", "axis_out", 0xC5B0D5),
    ("u_score", "score", 0xF7B6D2),
    ("u_bist_port", "bist_port", 0xDBDB8D),
    ("u_reset_sync", "reset_sync", 0x9EDAE5),
]
LANE_COLOURS = [0x1F77B4, 0x2CA02C, 0x9467BD, 0x17BECF, 0x8C564B, 0xBCBD22, 0xE377C2, 0x393B79]
TOP_COLOUR = 0xC49C94
CLOCK_COLOUR = 0x000000
ECO_COLOUR = 0xFF00FF
SPARE_COLOUR = 0xFFE600
USED_SPARE_COLOUR = 0xFF0000
CLOCK_GATE_COLOUR = 0xFF6600
SHARED_COLOUR = 0xCCCCCC
# Smallest side in pixels of a marked cell
MARKED = {"ECO cells": 12, "spare cells": 8, "spares used": 16, "clock gates": 8}
MACRO_COLOUR = 0xF2F2F2

LANE_NAME = re.compile(r"^lane_bank\[(\d+)\]\.")
CLOCK_NAME = re.compile(r"^(clkbuf_|clknet_|clock_|sram_clock_buffer_)")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_")
STORAGE_CELL = re.compile(r"^sg13g2_(s?df|dlh|dll|s?lgcp)")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_[a-z]*lgcp_")


def fail(message):
    sys.exit(f"placement picture: FAIL, {message}")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    classes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, classes, outputs


def read_def(path):
    units = None
    die = None
    components = []
    nets = []
    section = None
    pending = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif head in ("COMPONENTS", "NETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if head == "-":
                    pending = [words[1], words[2], None, None]
                if pending and "+" in words:
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            pending[2] = (int(words[index + 2]), int(words[index + 3]))
                            pending[3] = words[index + 5]
                if pending and words[-1] == ";":
                    components.append(tuple(pending))
                    pending = None
            elif section == "NETS":
                # Read only a net's connections, which stand before its first property
                if head == "-":
                    pending = []
                    words = words[2:]
                if pending is None:
                    continue
                for index, word in enumerate(words):
                    if word == "(":
                        pending.append((unescape(words[index + 1]), words[index + 2]))
                    elif word[0] in "+;":
                        nets.append(pending)
                        pending = None
                        break
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no placed components")
    return units, die, components, nets


def read_names(path):
    if not path:
        return set()
    try:
        with open(path) as names:
            return {unescape(line.split()[0]) for line in names if line.strip() and not line.startswith("#")}
    except OSError as error:
        fail(f"cannot read the cell list {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco-cells", help="file of ECO instance names, one a line")
    parser.add_argument("--spare-cells", help="file of spare instance names, one a line")
    parser.add_argument("--used-spares", help="file of the spare instances that a metal-only ECO took, one a line")
    parser.add_argument("--eco-prefix", default="eco_")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--clock-gates", action="store_true", help="mark the clock gates apart from the clock tree")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes, classes, outputs = read_lef(arguments.lef)
    units, die, components, nets = read_def(arguments.design)
    print(f"placement picture: {len(components)} components and {len(nets)} nets in {arguments.design}")
    eco_names = read_names(arguments.eco_cells)
    spare_names = read_names(arguments.spare_cells)
    used_names = read_names(arguments.used_spares)

    # Name the categories in legend order
    categories = [(f"lane {lane}", colour) for lane, colour in enumerate(LANE_COLOURS)]
    categories += [(label, colour) for _, label, colour in CENTRE_UNITS]
    categories += [("top level", TOP_COLOUR), ("clock tree", CLOCK_COLOUR), ("ECO cells", ECO_COLOUR),
                   ("spare cells", SPARE_COLOUR)]
    if used_names:
        categories += [("spares used", USED_SPARE_COLOUR)]
    if arguments.clock_gates:
        categories += [("clock gates", CLOCK_GATE_COLOUR)]
    categories += [("shared logic", SHARED_COLOUR)]
    category_of_unit = {prefix: label for prefix, label, _ in CENTRE_UNITS}

    def unit_of_name(name):
        lane = LANE_NAME.match(name)
        if lane:
            return f"lane {lane.group(1)}"
        top = name.split(".")[0]
        return category_of_unit.get(top.removesuffix("_cg"), "top level")

    # Sort the named cells first: marked lists, the clock tree, then registers by their unit's name
    cell = {}
    master_of = {}
    macros = []
    logic = []
    missing = set()
    for name, master, origin, orient in components:
        name = unescape(name)
        if master not in sizes:
            missing.add(master)
            continue
        if origin is None:
            fail(f"component {name} is not placed")
        master_of[name] = master
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((name, master, origin, orient))
            continue
        if FILL_CELL.match(master):
            continue
        if name in used_names:
            label = "spares used"
        elif name in eco_names or (arguments.eco_prefix and name.startswith(arguments.eco_prefix)):
            label = "ECO cells"
        elif name in spare_names or (arguments.spare_prefix and name.startswith(arguments.spare_prefix)):
            label = "spare cells"
        elif arguments.clock_gates and CLOCK_GATE_CELL.match(master):
            label = "clock gates"
        elif CLOCK_NAME.match(name) or CLOCK_GATE_CELL.match(master):
            label = "clock tree"
        elif STORAGE_CELL.match(master):
            label = unit_of_name(name)
        else:
            label = None
            logic.append(name)
        cell[name] = [label, master, origin, orient]
    if missing:
        fail(f"no LEF gives the size of {', '.join(sorted(missing))}")
    for names, kind in ((eco_names, "ECO"), (spare_names, "spare"), (used_names, "used spare")):
        absent = sorted(names - cell.keys())
        if absent:
            fail(f"{len(absent)} {kind} cells of the list are not in the DEF, {absent[0]} first")
    print(f"placement picture: {len(cell) - len(logic)} cells sorted by name, {len(logic)} logic cells by reach")

    def is_storage(name):
        master = master_of[name]
        return classes.get(master, "").startswith("BLOCK") or bool(STORAGE_CELL.match(master))

    # Follow each net from its drivers to its loads and ports
    fanout = defaultdict(list)
    port_driven = set()
    for connections in nets:
        drivers = [name for name, pin in connections if name in master_of and pin in outputs[master_of[name]]]
        loads = [name for name, pin in connections if name in master_of and pin not in outputs[master_of[name]]]
        for driver in drivers:
            fanout[driver] += loads
            if any(name == "PIN" for name, _ in connections):
                port_driven.add(driver)

    # Give a logic cell the unit of every register, SRAM or port that its outputs reach, when that is one unit.
    # The layout's lane regions take their cells by the same rule.
    bit_of = {label: 1 << index for index, (label, _) in enumerate(categories)}
    label_of = {bit: label for label, bit in bit_of.items()}
    reach = {}
    for start in logic:
        if start in reach:
            continue
        reach[start] = bit_of["top level"] if start in port_driven else 0
        stack = [(start, iter(fanout[start]))]
        while stack:
            name, loads = stack[-1]
            for load in loads:
                if is_storage(load):
                    reach[name] |= bit_of[unit_of_name(load)]
                elif load in reach:
                    reach[name] |= reach[load]
                else:
                    reach[load] = bit_of["top level"] if load in port_driven else 0
                    stack.append((load, iter(fanout[load])))
                    break
            else:
                stack.pop()
                if stack:
                    reach[stack[-1][0]] |= reach[name]
    shared = 0
    for name in logic:
        label = label_of.get(reach[name])
        if label is None:
            label = "shared logic"
            shared += 1
        cell[name][0] = label
    print(f"placement picture: {shared} logic cells reach more than one unit, or none")

    # Draw every cell as a box on the layer of its category
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top_cell = layout.create_cell("placement")
    layer_of = {label: layout.layer(index + 1, 0) for index, (label, _) in enumerate(categories)}
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    counts = Counter()

    def box_of(master, origin, orient):
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(origin[0], origin[1], origin[0] + width, origin[1] + height)

    marked = []
    for name, (label, master, origin, orient) in cell.items():
        box = box_of(master, origin, orient)
        if label in MARKED:
            marked.append((label, box))
        else:
            top_cell.shapes(layer_of[label]).insert(box)
        counts[label] += 1
    top_cell.shapes(die_layer).insert(db.Box(*die))

    # Outline the SRAM macros and name the lane of each
    generator = db.TextGenerator.default_generator()
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    text_height = die_height / 40

    def insert_text(text, x, y, height):
        region = generator.text(text, layout.dbu, height * layout.dbu / generator.dheight())
        top_cell.shapes(text_layer).insert(region.moved(round(x), round(y)))
        return region.bbox().width()

    for name, master, origin, orient in macros:
        box = box_of(master, origin, orient)
        top_cell.shapes(macro_layer).insert(box)
        lane = LANE_NAME.match(name)
        label = f"SRAM {lane.group(1)}" if lane else name
        width = generator.text(label, layout.dbu, text_height * layout.dbu / generator.dheight()).bbox().width()
        insert_text(label, box.center().x - width / 2, box.center().y - text_height / 2, text_height)

    # Put the legend in a column right of the die
    legend_x = die[2] + die_width * 0.03
    row = die_height / (len(categories) + 3)
    swatch = row * 0.6
    legend_height = row * 0.55
    y = die[3] - row
    legend_right = legend_x
    for label, _ in categories:
        top_cell.shapes(layer_of[label]).insert(db.Box(round(legend_x), round(y), round(legend_x + swatch),
                                                       round(y + swatch)))
        text = f"{label} ({counts[label]})"
        width = insert_text(text, legend_x + swatch * 1.6, y + (swatch - legend_height) / 2, legend_height)
        legend_right = max(legend_right, legend_x + swatch * 1.6 + width)
        y -= row
    top_cell.shapes(macro_layer).insert(db.Box(round(legend_x), round(y), round(legend_x + swatch),
                                               round(y + swatch)))
    width = insert_text("SRAM macro", legend_x + swatch * 1.6, y + (swatch - legend_height) / 2, legend_height)
    legend_right = max(legend_right, legend_x + swatch * 1.6 + width)

    # Frame the picture, then draw each marked cell as a square of some pixels at least, so that one cell shows
    margin = die_width * 0.01
    frame = db.Box(round(die[0] - margin), round(die[1] - margin), round(legend_right + margin),
                   round(die[3] + margin))
    height = round(arguments.width * frame.height() / frame.width())
    pixel = frame.width() / arguments.width
    for label, box in marked:
        half = max(box.width(), box.height(), MARKED[label] * pixel) / 2
        centre = box.center()
        top_cell.shapes(layer_of[label]).insert(db.Box(round(centre.x - half), round(centre.y - half),
                                                       round(centre.x + half), round(centre.y + half)))

    # Render the layers, the marked cells last
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, colour, frame=None, width=1, fill=True):
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    add_layer(macro_layer, MACRO_COLOUR, frame=0x000000, width=2)
    add_layer(die_layer, 0xFFFFFF, frame=0x808080, width=1, fill=False)
    for label, colour in categories:
        if label not in MARKED:
            add_layer(layer_of[label], colour)
    for label, colour in categories:
        if label in MARKED:
            add_layer(layer_of[label], colour, frame=0x000000, width=1)
    add_layer(text_layer, 0x000000)

    area = db.DBox(frame).transformed(db.DCplxTrans(layout.dbu))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, area, False)
    for label, _ in categories:
        print(f"placement picture: {label} {counts[label]} cells")
    print(f"placement picture: {len(macros)} SRAM macros, wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
