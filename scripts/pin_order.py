#!/usr/bin/env python3
"""Signal pin order of the macro"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

EDGES = ["west", "south", "east", "north"]
ANCHORS = {"west": ["channel"], "east": ["channel"], "south": ["corner", "strip"]}
NUMBER = r"-?\d+(?:\.\d+)?"
LINE = re.compile(rf"^(\S+)\s+(west|south|east|north)\s+(\S+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
# BIST pins stand in the centre strip; clock, reset and scan pins are placed from the die's west edge
STRIP_PINS = re.compile(r"^bist_")
CORNER_PINS = re.compile(r"^(clk|rst_n|scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)$")


def fail(message):
    print(f"pin order: FAIL, {message}")
    sys.exit(1)


def say(message):
    print(f"pin order: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lef_blocks(paths):
    """Size of every CLASS BLOCK macro in the LEF files, in um."""
    blocks = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read the LEF: {error}")
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
            size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", body, re.M)
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                if not size:
                    fail(f"block {name} in {path} has no SIZE")
                blocks[name] = (float(size.group(1)), float(size.group(2)))
    if not blocks:
        fail(f"no block macro in {', '.join(paths)}")
    return blocks


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.pins = []
        self.components = []
        self.blockages = []


def read_def(path, sections=("PINS",)):
    """Units, die, signal pins and, if asked, the block instances and placement blockages of a DEF."""
    layout = Layout()
    section = None
    statement = []
    wanted = set(sections)
    try:
        stream = open(path, encoding="latin-1")
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"the die is not a rectangle: {line.strip()}")
                    layout.die = tuple(numbers)
                elif words[0] in wanted:
                    section = words[0]
                    wanted.discard(section)
                elif words[0] in ("NETS", "SPECIALNETS") and not wanted:
                    break
                continue
            if words[:2] == ["END", section]:
                if statement:
                    fail(f"the {section} section of {path} ends inside a statement")
                section = None
                if not wanted:
                    break
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "PINS":
                pin = read_pin(statement)
                if pin:
                    layout.pins.append(pin)
            elif section == "COMPONENTS":
                layout.components.append(statement)
            elif section == "BLOCKAGES":
                layout.blockages.append(statement)
            statement = []
    if layout.dbu is None or layout.die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if wanted or section:
        fail(f"{path} lacks a whole {' and '.join(sorted(wanted | {section} - {None}))} section")
    return layout


def read_pin(words):
    """Name, layer, box and text position of a signal pin statement, None for a supply pin."""
    text = " ".join(words)
    if not re.search(r"\+ USE SIGNAL\b", text):
        if re.search(r"\+ USE (POWER|GROUND)\b", text):
            return None
        fail(f"pin {words[1]} has no USE SIGNAL, POWER or GROUND")
    match = re.fullmatch(r"- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                         r" \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", text)
    if not match or text.count("+ LAYER") != 1:
        fail(f"cannot read the pin statement {text[:100]}")
    name, layer = match.group(1), match.group(2)
    x0, y0, x1, y1, x, y = (int(value) for value in match.groups()[2:])
    return {"name": name, "layer": layer, "box": (x + x0, y + y0, x + x1, y + y1), "point": (x, y)}


def edge_of(pin, die):
    x0, y0, x1, y1 = pin["box"]
    touches = [edge for edge, hit in zip(EDGES, (x0 == die[0], y0 == die[1], x1 == die[2], y1 == die[3])) if hit]
    if len(touches) != 1 or x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
        fail(f"pin {pin['name']} does not lie on exactly one edge of the die")
    return touches[0]


def along(pin, edge):
    x0, y0, x1, y1 = pin["box"]
    return (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2


def pins_by_edge(layout):
    """Signal pins of each edge, west and east from south to north, south and north from west to east."""
    edges = defaultdict(list)
    for pin in layout.pins:
        edges[edge_of(pin, layout.die)].append(pin)
    for edge, pins in edges.items():
        pins.sort(key=lambda pin: (along(pin, edge), pin["name"]))
    return edges


def block_boxes(layout, blocks):
    """Boxes of the block instances, such as the SRAMs, in DEF units."""
    turns = {"N", "S", "FN", "FS"}
    boxes = []
    for words in layout.components:
        if len(words) < 3 or words[2] not in blocks:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not match:
            fail(f"block {words[1]} is not placed")
        x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
        width, height = (round(size * layout.dbu) for size in blocks[words[2]])
        if orientation not in turns:
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    if len(boxes) < 2:
        fail(f"found {len(boxes)} block instances, expected the SRAM columns")
    return boxes


def channel_centre(layout, boxes):
    """Centre of the lane channel between two banks that lies nearest the middle of the side edges."""
    edges = sorted({y for box in boxes for y in (box[1], box[3])})
    middle = (layout.die[1] + layout.die[3]) / 2
    centres = [(bottom + top) / 2 for bottom, top in zip(edges[1:-1:2], edges[2:-1:2])]
    if not centres:
        fail("no lane channel between the banks")
    return min(centres, key=lambda centre: abs(centre - middle))


def strip_edges(layout, boxes):
    """West and east edges of the centre strip between the two SRAM columns' inner passages."""
    # The strip is taken from the passages' placement blockages, which hold the macro step's own widths, rather
    # than from the gap between the columns, which would have to be split evenly between the two passages.
    west_column = max(box[2] for box in boxes if box[0] == min(other[0] for other in boxes))
    east_column = min(box[0] for box in boxes if box[2] == max(other[2] for other in boxes))
    passages = []
    for words in layout.blockages:
        match = re.fullmatch(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", " ".join(words))
        if match:
            passages.append(tuple(int(value) for value in match.groups()))
    west = [box[2] for box in passages if box[0] == west_column]
    east = [box[0] for box in passages if box[2] == east_column]
    if len(west) != 1 or len(east) != 1:
        fail(f"no single passage blockage on the inner side of each SRAM column (found {len(west)} and {len(east)})")
    return west[0], east[0]


def microns(value, dbu):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".") if value % dbu else f"{value // dbu}"


def generate(args):
    say(f"reading {args.def_path}")
    layout = read_def(args.def_path, ("COMPONENTS", "PINS", "BLOCKAGES"))
    dbu, die = layout.dbu, layout.die
    blocks = read_lef_blocks(args.lef)
    boxes = block_boxes(layout, blocks)
    edges = pins_by_edge(layout)
    say(f"{len(layout.pins)} signal pins, {len(boxes)} SRAMs, die {die[2] / dbu:.2f} x {die[3] / dbu:.2f} um, "
        + ", ".join(f"{len(edges[edge])} {edge}" for edge in EDGES if edges[edge]))

    # Find the anchors
    anchors = {"channel": channel_centre(layout, boxes), "corner": die[0]}
    anchors["strip"], strip_east = strip_edges(layout, boxes)
    say(f"anchors: channel y {anchors['channel'] / dbu:.3f}, corner x {die[0] / dbu:.2f}, "
        f"strip x {anchors['strip'] / dbu:.2f} to {strip_east / dbu:.2f}")

    # Write one line per pin, edge by edge
    lines = []
    for edge in EDGES:
        for pin in edges[edge]:
            name = pin["name"]
            if edge in ("west", "east"):
                anchor = "channel"
            elif edge == "south" and STRIP_PINS.match(name):
                anchor = "strip"
            elif edge == "south" and CORNER_PINS.match(name):
                anchor = "corner"
            else:
                fail(f"pin {name} on the {edge} edge has no anchor")
            x0, y0, x1, y1 = pin["box"]
            width, depth = (x1 - x0, y1 - y0) if edge in ("south", "north") else (y1 - y0, x1 - x0)
            # Keep half units, since a channel centre may fall between two database units
            offset = round(2 * (along(pin, edge) - anchors[anchor]))
            lines.append(f"{name} {edge} {pin['layer']} {anchor} {microns(offset, 2 * dbu)} "
                         f"{microns(width, dbu)} {microns(depth, dbu)}")
    header = [
        "# Generated by scripts/pin_order.py from release 2.1's routed DEF. Do not edit.",
        f"# SHA-256 of the DEF: {sha256(args.def_path)}",
        "# One signal pin a line, edge by edge, west and east pins from south to north and south pins from west",
        "# to east: name, edge, layer, anchor, offset from the anchor, width along the edge and depth, in um.",
        "# Anchors: channel, the centre of the lane channel nearest the middle of the side edges; corner, the",
        "# die's west edge; strip, the west edge of the centre strip, where the west SRAM column's inner passage ends.",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(header + lines) + "\n")
    say(f"wrote {len(lines)} pins to {args.out}")


def read_order(path):
    """Pins of the order file by edge, in the file's order."""
    edges = defaultdict(list)
    names = set()
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the order file: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match or match.group(4) not in ANCHORS.get(match.group(2), []):
                fail(f"{path} line {number} cannot be read: {text}")
            name, edge, layer = match.group(1, 2, 3)
            if name in names:
                fail(f"{path} line {number} repeats pin {name}")
            names.add(name)
            edges[edge].append({"name": name, "layer": layer})
    if not names:
        fail(f"{path} lists no pins")
    return edges


def check(args):
    say(f"reading {args.order}")
    order = read_order(args.order)
    say(f"reading {args.def_path}")
    layout = read_def(args.def_path)
    edges = pins_by_edge(layout)
    say(f"{sum(map(len, order.values()))} pins in the order file, {len(layout.pins)} signal pins in the DEF")

    # Compare each edge's sequence of names and layers
    difference = None
    for edge in EDGES:
        expected, found = order.get(edge, []), edges.get(edge, [])
        for index in range(max(len(expected), len(found))):
            want = expected[index] if index < len(expected) else None
            have = found[index] if index < len(found) else None
            if want and have and (want["name"], want["layer"]) == (have["name"], have["layer"]):
                continue
            describe = lambda pin: f"{pin['name']} on {pin['layer']}" if pin else "no pin"
            difference = f"{edge} edge, pin {index + 1}: the order file has {describe(want)}, the DEF {describe(have)}"
            break
        if difference:
            break
        if expected:
            say(f"{edge} edge: {len(expected)} pins in order, {expected[0]['name']} to {expected[-1]['name']}")
    if difference:
        print(f"pin order: FAIL, {difference}")
        sys.exit(1)
    print(f"pin order: PASS, {args.def_path} has the pin order and layers of {args.order}")


def swap(args):
    """Copy a DEF with two neighbouring pins of one edge at each other's places."""
    first, _, second = args.swap.partition(",")
    say(f"reading {args.def_path}")
    layout = read_def(args.def_path)
    pins = {pin["name"]: pin for pin in layout.pins}
    for name in (first, second):
        if name not in pins:
            fail(f"the DEF has no signal pin {name}")
    edges = pins_by_edge(layout)
    edge = edge_of(pins[first], layout.die)
    names = [pin["name"] for pin in edges[edge]]
    if edge != edge_of(pins[second], layout.die) or abs(names.index(first) - names.index(second)) != 1:
        fail(f"{first} and {second} are not neighbours on one edge")

    # Exchange the two placement points in the PINS section
    places = {first: pins[second]["point"], second: pins[first]["point"]}
    current = None
    section = False
    done = 0
    with open(args.def_path, encoding="latin-1") as source, open(args.out, "w", encoding="latin-1") as copy:
        for line in source:
            words = line.split()
            if words[:1] == ["PINS"]:
                section = True
            elif words[:2] == ["END", "PINS"]:
                section = False
            elif section and words[:1] == ["-"]:
                current = words[1]
            if section and current in places:
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    x, y = places.pop(current)
                    line = line[:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + line[match.end():]
                    done += 1
            copy.write(line)
    if done != 2:
        fail(f"moved {done} of the two pins in the copy")
    say(f"wrote {args.out} with {first} and {second} swapped on the {edge} edge")


def derive(args):
    """Write an order file from another one, without the pins that a later release drops."""
    drop = re.compile(args.drop)
    say(f"reading {args.derive}")
    try:
        source = open(args.derive).read().splitlines()
    except OSError as error:
        fail(f"cannot read the order file: {error}")
    read_order(args.derive)
    kept = []
    dropped = 0
    for line in source:
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line.strip())
        if drop.match(match.group(1)):
            dropped += 1
            continue
        kept.append(list(match.groups()))
    if dropped == 0:
        fail(f"no pin of {args.derive} matches {args.drop}")

    # Pack each anchor's pins that lost a neighbour at the anchor's smallest pitch, from its first pin
    groups = defaultdict(list)
    for pin in kept:
        groups[(pin[1], pin[3])].append(pin)
    for (edge, anchor), pins in groups.items():
        if anchor not in args.pack:
            continue
        offsets = [float(pin[4]) for pin in pins]
        pitch = min(later - earlier for earlier, later in zip(offsets, offsets[1:]))
        for index, pin in enumerate(pins):
            pin[4] = f"{offsets[0] + index * pitch:.6g}"
        say(f"{edge} edge, {anchor} pins: {len(pins)} packed at a pitch of {pitch:.2f} um from {offsets[0]:.2f} um")

    header = [
        f"# Generated by scripts/pin_order.py from {args.derive}, without the pins that match {args.drop}. Do not edit.",
        f"# SHA-256 of the source: {sha256(args.derive)}",
    ] + [line for line in source if line.startswith("#") and not re.match(r"# (Generated|SHA-256)", line)]
    with open(args.out, "w") as stream:
        stream.write("\n".join(header + [" ".join(pin) for pin in kept]) + "\n")
    say(f"wrote {args.out}: {len(kept)} pins, {dropped} dropped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="routed DEF")
    parser.add_argument("--derive", metavar="ORDER", help="order file to write another one from, with --drop")
    parser.add_argument("--drop", metavar="REGEX", help="names of the pins that --derive leaves out")
    parser.add_argument("--pack", action="append", default=[], help="anchor whose pins --derive packs")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the SRAM, to write the order file")
    parser.add_argument("--out", help="order file to write, or the DEF copy with --swap")
    parser.add_argument("--check", action="store_true", help="compare the DEF's pin order with --order")
    parser.add_argument("--order", help="order file to compare with")
    parser.add_argument("--swap", metavar="NAME1,NAME2", help="write a copy of the DEF with these two pins swapped")
    args = parser.parse_args()

    if args.derive:
        if not args.out or not args.drop:
            fail("--derive needs --drop and --out")
        derive(args)
        return
    if not args.def_path:
        fail("--def is needed")
    if args.check:
        if not args.order:
            fail("--check needs --order")
        check(args)
    elif args.swap:
        if not args.out or "," not in args.swap:
            fail("--swap needs two pin names and --out")
        swap(args)
    else:
        if not args.out or not args.lef:
            fail("writing the order file needs --out and --lef")
        generate(args)


if __name__ == "__main__":
    main()
