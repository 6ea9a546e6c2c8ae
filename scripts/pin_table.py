#!/usr/bin/env python3
"""Pin table of the macro"""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

EDGES = ["west", "south", "east", "north"]
BUS = re.compile(r"^(.*)\[(\d+)\]$")

# Rotation or mirror of a pin's shapes about its placement point, as OpenDB reads DEF orientations
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin table: FAIL, {message}")


def tokens_of(lines):
    for line in lines:
        for token in line.split():
            yield token


def read_number(tokens, what):
    token = next(tokens, None)
    try:
        return int(token)
    except (TypeError, ValueError):
        fail(f"{what}: expected a number, read {token!r}")


def read_point(tokens, what):
    if next(tokens, None) != "(":
        fail(f"{what}: expected '('")
    point = (read_number(tokens, what), read_number(tokens, what))
    if next(tokens, None) != ")":
        fail(f"{what}: expected ')'")
    return point


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def boxes(self):
        for shapes, place in self.ports:
            if place is None:
                fail(f"pin {self.name} is not placed")
            (x, y), orientation = place
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0), (x1, y1) in shapes:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = sorted(cx + x for cx, _ in corners)
                ys = sorted(cy + y for _, cy in corners)
                yield layer, (xs[0], ys[0], xs[1], ys[1])


def parse_pin(statement):
    tokens = iter(statement)
    if next(tokens) != "-":
        fail(f"pin statement does not start with '-': {' '.join(statement[:6])}")
    pin = Pin(next(tokens, None))
    shapes = None
    for token in tokens:
        if token != "+":
            fail(f"pin {pin.name}: cannot read '{token}'")
        keyword = next(tokens, None)
        if keyword == "NET":
            next(tokens, None)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = next(tokens, None)
        elif keyword == "USE":
            pin.use = next(tokens, None)
        elif keyword == "PORT":
            shapes = []
            pin.ports.append([shapes, None])
        elif keyword == "LAYER":
            if shapes is None:
                shapes = []
                pin.ports.append([shapes, None])
            layer = next(tokens, None)
            word = next(tokens, None)
            while word in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                next(tokens, None)
                word = next(tokens, None)
            if word != "(":
                fail(f"pin {pin.name}: cannot read the shape on {layer}")
            first = (read_number(tokens, pin.name), read_number(tokens, pin.name))
            if next(tokens, None) != ")":
                fail(f"pin {pin.name}: cannot read the shape on {layer}")
            shapes.append((layer, first, read_point(tokens, pin.name)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not pin.ports:
                fail(f"pin {pin.name}: placed before any shape")
            point = read_point(tokens, pin.name)
            orientation = next(tokens, None)
            if orientation not in ORIENTATIONS:
                fail(f"pin {pin.name}: unknown orientation {orientation!r}")
            pin.ports[-1][1] = (point, orientation)
            shapes = None
        else:
            fail(f"pin {pin.name}: cannot read '+ {keyword}'")
    if pin.direction is None or not pin.ports:
        fail(f"pin {pin.name} has no direction or no shape")
    return pin


def read_def(path):
    dbu = die = design = None
    pins = []
    expected = None
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    with lines:
        # Read the header up to the PINS section
        for line in lines:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4 or words[-1] != ";":
                    fail(f"the die is not a rectangle: {line.strip()}")
                die = tuple(numbers)
            elif words[:1] == ["PINS"]:
                if len(words) < 2 or not words[1].isdigit():
                    fail(f"cannot read the PINS header: {line.strip()}")
                expected = int(words[1])
                break
        if dbu is None or die is None or expected is None:
            fail(f"{path} has no UNITS, DIEAREA or PINS section")

        # Parse one pin statement at each semicolon, up to END PINS
        statement = []
        ended = False
        for token in tokens_of(lines):
            if token == "END" and not statement:
                ended = True
                break
            if token == ";":
                pins.append(parse_pin(statement))
                statement = []
            else:
                statement.append(token)
    if not ended or statement:
        fail(f"the PINS section of {path} does not end")
    if len(pins) != expected:
        fail(f"the DEF announces {expected} pins and holds {len(pins)}")
    print(f"pin table: {design}, {len(pins)} pins, die {die[2] / dbu:.2f} x {die[3] / dbu:.2f} um, from {path}")
    return design, dbu, die, pins


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the LEF: {error}")
    match = re.search(rf"^\s*MACRO {re.escape(macro)}\s*\n(.*?)^\s*END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {macro}")
    body = match.group(1)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        rects = re.findall(r"RECT\s+(?:MASK \d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", pin_body)
        layers = re.findall(r"^\s*LAYER (\S+) ;", pin_body, re.M)
        if not direction or not rects:
            fail(f"cannot read LEF pin {name}")
        pins[name] = {
            "direction": direction.group(1),
            "rects": rects,
            "layers": layers,
            "gate": [float(v) for v in re.findall(r"ANTENNAGATEAREA ([\d.]+)", pin_body)],
            "diff": [float(v) for v in re.findall(r"ANTENNADIFFAREA ([\d.]+)", pin_body)],
        }
    if not pins:
        fail(f"{path} has no pins in macro {macro}")
    print(f"pin table: {len(pins)} pins in the LEF abstract {path}")
    return pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
        return None, "reaches outside the die"
    touches = [edge for edge, hit in zip(EDGES, (x0 == die[0], y0 == die[1], x1 == die[2], y1 == die[3])) if hit]
    if len(touches) != 1:
        return None, "touches no edge of the die" if not touches else "sits on a corner of the die"
    return touches[0], None


def compare_with_lef(pin, boxes, lef_pins, dbu):
    lef = lef_pins.get(pin.name)
    if lef is None:
        return "is missing from the LEF"
    if lef["direction"] != pin.direction:
        return f"is {pin.direction} in the DEF and {lef['direction']} in the LEF"
    def_rects = sorted(tuple(round(v / dbu, 3) for v in box) for _, box in boxes)
    lef_rects = sorted(tuple(round(float(v), 3) for v in rect) for rect in lef["rects"])
    if def_rects != lef_rects or sorted({layer for layer, _ in boxes}) != sorted(set(lef["layers"])):
        return "has other shapes in the LEF than in the DEF"
    return None


def microns(value):
    return f"{value:,.2f}"


def span(values):
    low, high = min(values), max(values)
    return microns(low) if low == high else f"{microns(low)} to {microns(high)}"


def group_signals(pins, die, dbu, lef_pins):
    groups = defaultdict(list)
    problems = []

    # Put every pin on one edge and compare it with the abstract
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        boxes = list(pin.boxes())
        edges = set()
        for layer, box in boxes:
            edge, problem = edge_of(box, die)
            if problem:
                problems.append(f"{pin.name} on {layer} {problem}")
            edges.add(edge)
        if len(edges) != 1 or None in edges:
            continue
        difference = compare_with_lef(pin, boxes, lef_pins, dbu)
        if difference:
            problems.append(f"{pin.name} {difference}")
        match = BUS.match(pin.name)
        base, index = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        groups[base].append((index, pin, edges.pop(), boxes))
    if problems:
        fail("not every pin lies on one edge and matches the LEF: " + "; ".join(problems[:10]))

    # Merge the bits of each bus on each edge into one row
    rows = []
    for base, members in groups.items():
        if None in [index for index, *_ in members] and len(members) > 1:
            fail(f"{base} is both a single pin and a bus")
        indices = sorted(index for index, *_ in members) if len(members) > 1 else [members[0][0]]
        if indices != [None] and indices != list(range(len(indices))):
            fail(f"bus {base} does not hold bits 0 to {len(indices) - 1}: {indices}")
        directions = {pin.direction for _, pin, _, _ in members}
        if len(directions) != 1:
            fail(f"bus {base} mixes directions {sorted(directions)}")
        direction = directions.pop().lower()
        by_edge = defaultdict(list)
        for member in members:
            by_edge[member[2]].append(member)
        for edge, part in by_edge.items():
            along = []
            layers = set()
            gate = []
            diff = []
            for _, pin, _, boxes in part:
                for layer, (x0, y0, x1, y1) in boxes:
                    layers.add(layer)
                    along.append((x0 + x1) / 2 / dbu if edge in ("south", "north") else (y0 + y1) / 2 / dbu)
                gate.append(max(lef_pins[pin.name]["gate"], default=None))
                diff.append(max(lef_pins[pin.name]["diff"], default=None))
            width = len(part)
            label = base if indices == [None] else f"{base}[{len(indices) - 1}:0]"
            if width != len(indices):
                bits = sorted(index for index, *_ in part)
                label = f"{base}[{bits[-1]}:{bits[0]}]" if bits == list(range(bits[0], bits[-1] + 1)) else \
                    f"{base} (bits {', '.join(map(str, bits))})"
            rows.append({
                "name": label,
                "direction": direction,
                "width": width,
                "edge": edge,
                "layers": ", ".join(sorted(layers)),
                "axis": "x" if edge in ("south", "north") else "y",
                "low": min(along),
                "position": span(along),
                "gate": gate,
                "diff": diff,
            })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["name"]))
    return rows


def most_common_step(values):
    steps = Counter(round(b - a, 3) for a, b in zip(values, values[1:]) if b - a > 1e-6)
    return steps.most_common(1)[0][0] if steps else None


def supply_rows(pins, dbu):
    rows = []
    for pin in pins:
        if pin.use not in ("POWER", "GROUND"):
            continue
        boxes = list(pin.boxes())
        vertical = all((y1 - y0) > (x1 - x0) for _, (x0, y0, x1, y1) in boxes)
        horizontal = all((x1 - x0) > (y1 - y0) for _, (x0, y0, x1, y1) in boxes)
        if not (vertical or horizontal):
            fail(f"supply pin {pin.name} mixes vertical and horizontal shapes")
        across = [(x0, x1) if vertical else (y0, y1) for _, (x0, y0, x1, y1) in boxes]
        along = [(y0, y1) if vertical else (x0, x1) for _, (x0, y0, x1, y1) in boxes]
        lengths = [b - a for a, b in along]

        # Count as a strap every shape of at least 90 % of the longest, and take the pitch from the straps alone
        straps = sorted((a + b) / 2 / dbu for (a, b), length in zip(across, lengths) if length >= 0.9 * max(lengths))
        extent = span([min(a for a, _ in along) / dbu, max(b for _, b in along) / dbu])
        rows.append({
            "name": pin.name,
            "use": pin.use.lower(),
            "layers": ", ".join(sorted({layer for layer, _ in boxes})),
            "direction": "vertical" if vertical else "horizontal",
            "shapes": len(boxes),
            "straps": len(straps),
            "width": ", ".join(f"{width:.2f}" for width in sorted({round((b - a) / dbu, 3) for a, b in across})),
            "pitch": most_common_step(straps),
            "axis": "x" if vertical else "y",
            "centres": span(straps),
            "extent": f"{'y' if vertical else 'x'} {extent}",
        })
    if not rows:
        fail("the DEF has no supply pins")
    return rows


def area(values):
    known = [value for value in values if value is not None]
    if not known:
        return "none"
    low, high = min(known), max(known)
    text = f"{high:.4f}" if low == high else f"{low:.4f} to {high:.4f}"
    missing = len(values) - len(known)
    return text + (f", none on {missing} bits" if missing else "")


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def render(def_path, lef_path, design, dbu, die, signals, supplies):
    out = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {def_path} and {lef_path}. Do not edit.",
        "",
        f"The tables are taken from the routed DEF of ``{design}`` (SHA-256 {checksum(def_path)}...) and its LEF "
        f"abstract (SHA-256 {checksum(lef_path)}...). The die is {microns(die[2] / dbu)} x {microns(die[3] / dbu)} um "
        "with its origin at the southwest corner. Positions are pin centres in um, x along the south and north "
        "edges and y along the west and east edges.",
        "",
    ]
    out += list_table(
        "Signal pins", [26, 10, 8, 8, 10, 38],
        ["Pin", "Direction", "Width", "Edge", "Layer", "Position (um)"],
        [[f"``{row['name']}``", row["direction"], row["width"], row["edge"], row["layers"],
          f"{row['axis']} {row['position']}"] for row in signals])
    out += list_table(
        "Antenna data of the signal pins in the LEF abstract", [30, 14, 28, 28],
        ["Pin", "Direction", "ANTENNAGATEAREA (um2)", "ANTENNADIFFAREA (um2)"],
        [[f"``{row['name']}``", row["direction"], area(row["gate"]), area(row["diff"])] for row in signals])
    out += list_table(
        "Supply pins", [8, 8, 12, 10, 18, 8, 8, 28],
        ["Net", "Use", "Layer", "Direction", "Shapes", "Width (um)", "Pitch (um)", "Strap centres (um)"],
        [[row["name"], row["use"], row["layers"], row["direction"],
          f"{row['shapes']}, of which {row['straps']} straps over {row['extent']}", row["width"],
          f"{row['pitch']:.2f}" if row["pitch"] else "none", f"{row['axis']} {row['centres']}"]
         for row in supplies])
    return "\n".join(out).rstrip("\n") + "\n"


def without_sources(text):
    """The pins, positions, layers, supply pins and die, without the source lines and the antenna data, which
    follow the netlist behind each pin."""
    lines = [line for line in text.splitlines() if not line.startswith((".. Generated by", "The tables are taken from"))]
    if len(lines) != len(text.splitlines()) - 2:
        fail("the table lacks its source lines")
    starts = [index for index, line in enumerate(lines) if line.startswith(".. list-table::")]
    antenna = [index for index in starts if "Antenna data" in lines[index]]
    if len(antenna) != 1 or antenna[0] == starts[-1]:
        fail("the table lacks its antenna table or the table after it")
    end = starts[starts.index(antenna[0]) + 1]
    return "\n".join(lines[:antenna[0]] + lines[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="LEF abstract of the macro")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    parser.add_argument("--check-tables", action="store_true",
                        help="compare the tables and die with --out, leaving out the lines that name the source files")
    args = parser.parse_args()

    # Read the layout and its abstract
    design, dbu, die, pins = read_def(args.def_path)
    lef_pins = read_lef(args.lef, design)
    signal_names = {pin.name for pin in pins if pin.use not in ("POWER", "GROUND")}
    extra = sorted(set(lef_pins) - {pin.name for pin in pins})
    if extra:
        fail(f"the LEF has pins that the DEF lacks: {', '.join(extra[:10])}")

    # Group the signal pins by bus and edge, and summarise the supply straps
    signals = group_signals(pins, die, dbu, lef_pins)
    supplies = supply_rows(pins, dbu)
    print(f"pin table: {len(signal_names)} signal pins in {len(signals)} rows, "
          f"{sum(row['width'] for row in signals)} bits; supply pins {', '.join(row['name'] for row in supplies)}")
    text = render(args.def_path, args.lef, design, dbu, die, signals, supplies)

    # Compare with the committed table, or write it. Another layout with the same pins, such as a speed grade,
    # is compared without the lines that name the files and their hashes.
    if args.check or args.check_tables:
        try:
            current = open(args.out).read()
        except OSError as error:
            fail(f"cannot read {args.out}: {error}")
        if args.check_tables:
            current, text = without_sources(current), without_sources(text)
        if current != text:
            fail(f"{args.out} differs from the table of {args.def_path}; run make pin-table")
        print(f"pin table: {args.out} is current" if args.check else
              f"pin table: {args.def_path} has the pins, positions, layers, supply pins and die of {args.out}; "
              f"antenna data not compared")
        return
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"pin table: wrote {args.out}")


if __name__ == "__main__":
    main()
