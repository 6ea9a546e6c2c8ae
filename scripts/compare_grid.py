#!/usr/bin/env python3
# Supply grid comparison of two DEFs
"""Check that a routed DEF keeps the supply grid of a reference DEF: the special wiring of every power and ground
net, the definitions of the vias and styles it uses, and the die area."""

import argparse
import collections
import os
import re
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPE_TYPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
               "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
STATUSES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SUPPLY_USES = {"POWER", "GROUND"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS",
                     "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
NET_OPTIONS = {"USE": 1, "VOLTAGE": 1, "SOURCE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1,
               "FREQUENCY": 1, "FIXEDBUMP": 0, "WIDTH": 2}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
VIA_NAME = re.compile(r"^(?![-+]?[0-9.]+$)[^()*;\"]+$")
EXAMPLES = 20


class GridError(Exception):
    pass


class Tokens:
    """Whitespace tokens of the DEF lines that follow, read on demand."""

    def __init__(self, lines, path, first=""):
        self.lines = lines
        self.path = path
        self.number = 0
        self.buffer = collections.deque(self.split(first))

    @staticmethod
    def split(line):
        words = TOKEN.findall(line)
        for index, word in enumerate(words):
            if word.startswith("#"):
                return words[:index]
        return words

    def fill(self, count):
        while len(self.buffer) < count:
            try:
                self.number, line = next(self.lines)
            except StopIteration:
                raise GridError(f"{self.path} ends inside a statement") from None
            self.buffer.extend(self.split(line))

    def peek(self, offset=0):
        self.fill(offset + 1)
        return self.buffer[offset]

    def take(self):
        self.fill(1)
        return self.buffer.popleft()

    def expect(self, word):
        token = self.take()
        if token != word:
            self.unparsed(f"'{word}' expected, '{token}' found")

    def integer(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.unparsed(f"integer expected, '{token}' found")

    def unparsed(self, message):
        raise GridError(f"unparsed statement at {self.path} line {self.number}: {message}")

    def point(self, previous=None):
        """One ( x y [extension] ) with '*' taken from the previous point."""
        self.expect("(")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) not in (2, 3):
            self.unparsed(f"point with {len(values)} values")
        coordinates = []
        for index, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    self.unparsed("'*' without a previous point")
                coordinates.append(previous[index])
                continue
            try:
                coordinates.append(int(value))
            except ValueError:
                self.unparsed(f"coordinate '{value}'")
        extension = None
        if len(values) == 3:
            try:
                extension = int(values[2])
            except ValueError:
                self.unparsed(f"extension '{values[2]}'")
        return coordinates[0], coordinates[1], extension

    def points(self):
        found = []
        while self.peek() == "(":
            found.append(self.point(found[-1] if found else None))
        return found


class Layout:
    """What one DEF says about its supply grid."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.vias = {}
        self.styles = {}
        self.special_count = None
        self.special_nets = 0
        self.nets = {}


class Net:
    def __init__(self, name):
        self.name = name
        self.use = None
        self.connections = []
        self.shapes = []


# Read a DEF section by section
def read_layout(path):
    layout = Layout(path)
    with open(path, encoding="latin-1") as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = Tokens.split(line)
            if not words:
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            if keyword in SKIPPED_SECTIONS:
                skip_section(lines, keyword, path)
            elif keyword == "BEGINEXT":
                skip_section(lines, "ENDEXT", path)
            elif keyword in ("UNITS", "DIEAREA", "VIAS", "STYLES", "SPECIALNETS"):
                tokens = Tokens(lines, path, line)
                tokens.number = number
                tokens.take()
                if keyword == "UNITS":
                    tokens.expect("DISTANCE")
                    tokens.expect("MICRONS")
                    layout.units = tokens.integer()
                    tokens.expect(";")
                elif keyword == "DIEAREA":
                    layout.die = read_die(tokens)
                elif keyword == "VIAS":
                    layout.vias = read_definitions(tokens, "VIAS")
                elif keyword == "STYLES":
                    layout.styles = read_definitions(tokens, "STYLES")
                else:
                    if layout.special_count is not None:
                        tokens.unparsed("a second SPECIALNETS section")
                    read_special(tokens, layout)
                if tokens.buffer:
                    tokens.unparsed(f"'{' '.join(tokens.buffer)}' after {keyword}")
            elif keyword in SIMPLE_STATEMENTS:
                while ";" not in words:
                    try:
                        number, line = next(lines)
                    except StopIteration:
                        raise GridError(f"{path} ends inside {keyword}") from None
                    words = Tokens.split(line)
            else:
                raise GridError(f"unknown statement '{keyword}' at {path} line {number}")
    return layout


def skip_section(lines, name, path):
    end = ["ENDEXT"] if name == "ENDEXT" else ["END", name]
    for _, line in lines:
        if line.lstrip().startswith("END") and line.split()[:len(end)] == end:
            return
    raise GridError(f"{path} has no end of section {name}")


def read_die(tokens):
    corners = []
    while tokens.peek() != ";":
        if tokens.peek() != "(":
            tokens.unparsed(f"DIEAREA has '{tokens.peek()}'")
        corners.append(tokens.point(corners[-1] if corners else None)[:2])
    tokens.take()
    return tuple(corners)


def read_definitions(tokens, section):
    """VIAS or STYLES as name -> (groups of the definition, layers, via stack or None)."""
    count = tokens.integer()
    tokens.expect(";")
    found = {}
    while True:
        token = tokens.take()
        if token == "END":
            tokens.expect(section)
            break
        if token != "-":
            tokens.unparsed(f"'{token}' in {section}")
        name = tokens.take()
        if section == "STYLES":
            if name != "STYLE":
                tokens.unparsed(f"'{name}' where STYLE should be")
            name = tokens.integer()
        groups = [[]]
        while tokens.peek() != ";":
            word = tokens.take()
            if word == "+":
                groups.append([])
            else:
                groups[-1].append(word)
        tokens.take()

        # Keep a mask with the shape it colours
        merged = []
        for group in groups:
            if group and group[0] == "MASK" and merged:
                merged[-1] = merged[-1] + ["+"] + group
            elif group:
                merged.append(group)
        layers = set()
        stack = None
        for group in merged:
            if group[0] in ("RECT", "POLYGON") and len(group) > 1:
                layers.add(group[1])
            elif group[0] == "LAYERS" and len(group) == 4:
                stack = tuple(group[1:])
                layers.update(stack)
        found[name] = (tuple(sorted(" ".join(group) for group in merged)), frozenset(layers), stack)
    if len(found) != count:
        tokens.unparsed(f"{section} declares {count} entries and has {len(found)}")
    return found


def read_special(tokens, layout):
    layout.special_count = tokens.integer()
    tokens.expect(";")
    while True:
        token = tokens.take()
        if token == "END":
            tokens.expect("SPECIALNETS")
            break
        if token != "-":
            tokens.unparsed(f"'{token}' where a special net should start")
        net = read_net(tokens, layout)
        layout.special_nets += 1
        if net.use in SUPPLY_USES:
            if net.name in layout.nets:
                tokens.unparsed(f"special net {net.name} given twice")
            layout.nets[net.name] = net
    if layout.special_nets != layout.special_count:
        tokens.unparsed(f"SPECIALNETS declares {layout.special_count} nets and has {layout.special_nets}")


def read_net(tokens, layout):
    net = Net(tokens.take())

    # Read the connections
    while tokens.peek() == "(":
        tokens.take()
        component = tokens.take()
        pin = tokens.take()
        if tokens.peek() == "+":
            tokens.take()
            tokens.expect("SYNTHESIZED")
        tokens.expect(")")
        net.connections.append((component, pin))
    net.connections.sort()

    # Read the options and the wiring
    shape_type = None
    mask = None
    while True:
        token = tokens.take()
        if token == ";":
            return net
        if token != "+":
            tokens.unparsed(f"'{token}' in special net {net.name}")
        option = tokens.take()
        if option in STATUSES:
            if option == "SHIELD":
                tokens.take()
            shape_type = None
            mask = None
            if tokens.peek() != "+":
                read_wiring(tokens, layout, net)
        elif option == "SHAPE":
            shape_type = tokens.take()
            if shape_type not in SHAPE_TYPES:
                tokens.unparsed(f"shape type '{shape_type}'")
        elif option == "MASK":
            mask = tokens.integer()
        elif option == "RECT":
            layer, own_mask = layer_and_mask(tokens)
            (x1, y1, _), (x2, y2, _) = tokens.point(), tokens.point()
            net.shapes.append(("rect", layer, shape_type, own_mask or mask,
                               min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif option == "POLYGON":
            layer, own_mask = layer_and_mask(tokens)
            corners = [point[:2] for point in tokens.points()]
            if len(corners) < 3:
                tokens.unparsed(f"polygon with {len(corners)} points")
            net.shapes.append(("polygon", layer, shape_type, own_mask or mask, polygon_key(corners)))
        elif option == "VIA":
            name = tokens.take()
            own_mask = None
            if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                tokens.take()
                tokens.take()
                own_mask = tokens.integer()
            orient = tokens.take() if tokens.peek() in ORIENTS else "N"
            places = tokens.points()
            if not places:
                tokens.unparsed(f"via {name} without a location")
            for x, y, _ in places:
                net.shapes.append(("via", name, x, y, orient, own_mask or mask))
        elif option == "USE":
            net.use = tokens.take()
        elif option == "SPACING":
            tokens.take()
            tokens.take()
            if tokens.peek() == "RANGE":
                for _ in range(3):
                    tokens.take()
        elif option == "STYLE":
            tokens.integer()
        elif option == "PROPERTY":
            while tokens.peek() not in ("+", ";"):
                tokens.take()
        elif option in NET_OPTIONS:
            for _ in range(NET_OPTIONS[option]):
                tokens.take()
        else:
            tokens.unparsed(f"option '+ {option}' in special net {net.name}")


def layer_and_mask(tokens):
    layer = tokens.take()
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.take()
        tokens.take()
        return layer, tokens.integer()
    return layer, None


def polygon_key(corners):
    """Corners from the smallest one on, in the direction whose second corner is smaller."""
    start = corners.index(min(corners))
    forward = corners[start:] + corners[:start]
    backward = [forward[0]] + forward[1:][::-1]
    return tuple(min(forward, backward))


def read_wiring(tokens, layout, net):
    """One wire path after + ROUTED, FIXED, COVER or SHIELD and every NEW path that follows."""
    while True:
        layer = tokens.take()
        width = tokens.integer()
        shape_type = None
        style = None
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE"):
            tokens.take()
            if tokens.take() == "SHAPE":
                shape_type = tokens.take()
                if shape_type not in SHAPE_TYPES:
                    tokens.unparsed(f"shape type '{shape_type}'")
            else:
                style = tokens.integer()
        read_points(tokens, layout, net, layer, width, shape_type, style)
        if tokens.peek() != "NEW":
            return
        tokens.take()


def read_points(tokens, layout, net, layer, width, shape_type, style):
    last = None
    last_used = False
    via_before = None
    mask = None
    while True:
        token = tokens.peek()
        if token == "+" and tokens.peek(1) == "MASK":
            tokens.take()
            tokens.take()
            mask = tokens.integer()
        elif token == "(":
            point = tokens.point(last)

            # Take the layer beyond a via in the middle of a path
            if via_before:
                layer = other_layer(tokens, layout, via_before, layer)
                via_before = None
            # Split the path into segments, so that chained and separate wires compare equal
            if last is not None:
                ends = sorted([last, point], key=lambda end: (end[0], end[1], end[2] or 0))
                net.shapes.append(("path", layer, width, shape_type, style, mask, *ends[0], *ends[1]))
            last_used = last is not None
            last = point
            mask = None
        elif token in ("NEW", ";", "+"):
            break
        else:
            name = tokens.take()
            if last is None:
                tokens.unparsed(f"via {name} before any point")
            if not VIA_NAME.match(name):
                tokens.unparsed(f"'{name}' where a point or a via should be")
            # Expand a via array. A via is placed by its own layers, not by the layer of the path that carries it,
            # and a writer may name either of them, so that layer is left out.
            orient = tokens.take() if tokens.peek() in ORIENTS else "N"
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if tokens.peek() == "DO":
                tokens.take()
                columns = tokens.integer()
                tokens.expect("BY")
                rows = tokens.integer()
                tokens.expect("STEP")
                step_x = tokens.integer()
                step_y = tokens.integer()
            for column in range(columns):
                for row in range(rows):
                    net.shapes.append(("via", name, last[0] + column * step_x, last[1] + row * step_y, orient, mask))
            via_before = name
            last_used = True
            mask = None
    if last is None:
        tokens.unparsed(f"wire on {layer} in special net {net.name} without points")
    if not last_used:
        net.shapes.append(("point", layer, width, shape_type, style, mask, *last))


def other_layer(tokens, layout, name, layer):
    definition = layout.vias.get(name)
    if definition and definition[2]:
        bottom, _, top = definition[2]
        if layer in (bottom, top):
            return top if layer == bottom else bottom
    if definition:
        rest = definition[1] - {layer}
        if len(rest) == 1:
            return next(iter(rest))
    tokens.unparsed(f"cannot tell the layer of the wire beyond via {name} from {layer}")


# Compare two layouts
def layers_of(shape, layout):
    if shape[0] != "via":
        return {shape[1]}
    definition = layout.vias.get(shape[1])
    return set(definition[1]) if definition else None


def layer_order(layouts):
    stacks = {definition[2] for layout in layouts for definition in layout.vias.values() if definition[2]}
    rank = {layer: 0 for stack in stacks for layer in stack}
    for _ in range(len(stacks) * 3 + 1):
        for bottom, cut, top in stacks:
            rank[cut] = max(rank[cut], rank[bottom] + 1)
            rank[top] = max(rank[top], rank[cut] + 1)
    return lambda layer: (0, rank[layer], layer) if layer in rank else (1, 0, layer)


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def micrometres(value, units):
    return f"{value / units:g}"


def describe(net, shape, units):
    kind = shape[0]
    if kind == "path":
        _, layer, width, shape_type, style, mask, x1, y1, e1, x2, y2, e2 = shape
        text = f"{net} {layer} wire {micrometres(width, units)} wide {shape_type or ''} " \
               f"({micrometres(x1, units)} {micrometres(y1, units)}) ({micrometres(x2, units)} {micrometres(y2, units)})"
        extras = [f"style {style}" if style is not None else "", f"mask {mask}" if mask else "",
                  f"extensions {e1} {e2}" if e1 is not None or e2 is not None else ""]
    elif kind == "point":
        _, layer, width, shape_type, style, mask, x, y, extension = shape
        text = f"{net} {layer} point {micrometres(width, units)} wide {shape_type or ''} " \
               f"({micrometres(x, units)} {micrometres(y, units)})"
        extras = [f"style {style}" if style is not None else "", f"mask {mask}" if mask else "",
                  f"extension {extension}" if extension is not None else ""]
    elif kind == "via":
        _, name, x, y, orient, mask = shape
        text = f"{net} via {name} at ({micrometres(x, units)} {micrometres(y, units)})"
        extras = [orient if orient != "N" else "", f"mask {mask}" if mask else ""]
    elif kind == "rect":
        _, layer, shape_type, mask, x1, y1, x2, y2 = shape
        text = f"{net} {layer} rectangle {shape_type or ''} ({micrometres(x1, units)} {micrometres(y1, units)}) " \
               f"({micrometres(x2, units)} {micrometres(y2, units)})"
        extras = [f"mask {mask}" if mask else ""]
    else:
        _, layer, shape_type, mask, corners = shape
        text = f"{net} {layer} polygon {shape_type or ''} " + " ".join(
            f"({micrometres(x, units)} {micrometres(y, units)})" for x, y in corners)
        extras = [f"mask {mask}" if mask else ""]
    return " ".join((text + " " + " ".join(extras)).split())


def compare(reference, design, selected):
    """Counts by net and layer, their totals, the number of differences other than shapes, and every difference."""
    if reference.units != design.units:
        raise GridError(f"database units differ: {reference.units} in the reference, {design.units} in the design")
    if reference.die != design.die:
        corners = [" ".join(f"( {x} {y} )" for x, y in layout.die) for layout in (reference, design)]
        raise GridError(f"die area differs: {corners[0]} in the reference, {corners[1]} in the design")

    # Collect the supply shapes on the chosen layers
    counts = {}
    used_vias = set()
    used_styles = set()
    seen_layers = set()
    for label, layout in (("reference", reference), ("design", design)):
        counter = collections.Counter()
        for net in layout.nets.values():
            for shape in net.shapes:
                layers = layers_of(shape, layout)
                if layers is None:
                    if selected:
                        raise GridError(f"via {shape[1]} of {net.name} in the {label} has no definition in VIAS, "
                                        "so its layers are unknown")
                    layers = {"(via without definition)"}
                if selected and not layers & selected:
                    continue
                seen_layers |= layers
                if shape[0] == "via":
                    used_vias.add(shape[1])
                elif shape[0] in ("path", "point") and shape[4] is not None:
                    used_styles.add(shape[4])
                counter[net.name, shape] += 1
        counts[label] = counter
    if selected:
        empty = sorted(selected - seen_layers)
        if empty:
            raise GridError(f"no supply shape on {', '.join(empty)} in either DEF")

    differences = []

    # Compare the nets themselves
    for name in sorted(set(reference.nets) | set(design.nets)):
        old, new = reference.nets.get(name), design.nets.get(name)
        if old is None or new is None:
            where = "design" if new is None else "reference"
            differences.append(f"supply net {name} missing in the {where}")
            continue
        if old.use != new.use:
            differences.append(f"supply net {name} is {old.use} in the reference and {new.use} in the design")
        if old.connections != new.connections:
            gone = collections.Counter(old.connections) - collections.Counter(new.connections)
            added = collections.Counter(new.connections) - collections.Counter(old.connections)
            listed = [f"({' '.join(pin)}) only in the reference" for pin in sorted(gone.elements())]
            listed += [f"({' '.join(pin)}) only in the design" for pin in sorted(added.elements())]
            differences.append(f"supply net {name} connections differ: {', '.join(listed)}")

    # Compare the definitions of the vias and styles in use
    for kind, names, old, new in (("via", used_vias, reference.vias, design.vias),
                                  ("style", used_styles, reference.styles, design.styles)):
        for name in sorted(names, key=str):
            before, after = old.get(name), new.get(name)
            if (before and before[0]) != (after and after[0]):
                differences.append(f"{kind} {name} defined differently: "
                                   f"{' + '.join(before[0]) if before else 'not in the reference'} / "
                                   f"{' + '.join(after[0]) if after else 'not in the design'}")

    # Count the shapes by net and layer
    missing = counts["reference"] - counts["design"]
    extra = counts["design"] - counts["reference"]
    rows = collections.defaultdict(lambda: [0, 0, 0, 0])
    for column, counter, layout in ((0, counts["reference"], reference), (1, counts["design"], design),
                                    (2, missing, reference), (3, extra, design)):
        for (net, shape), number in counter.items():
            for layer in layers_of(shape, layout) or {"(via without definition)"}:
                if not selected or layer in selected:
                    rows[net, layer][column] += number
    others = len(differences)
    for label, counter in (("missing", missing), ("extra", extra)):
        for (net, shape), number in sorted(counter.items(), key=lambda item: str(item[0])):
            times = f" ({number} times)" if number > 1 else ""
            differences.append(f"{label}: {describe(net, shape, reference.units)}{times}")
    totals = [sum(counts["reference"].values()), sum(counts["design"].values()),
              sum(missing.values()), sum(extra.values())]
    return rows, totals, others, differences


def table(rows, totals, order):
    lines = [f"{'net':<12} {'layer':<14} {'reference':>10} {'design':>10} {'missing':>8} {'extra':>8}"]
    for net, layer in sorted(rows, key=lambda key: (key[0], order(key[1]))):
        reference, design, missing, extra = rows[net, layer]
        lines.append(f"{net:<12} {layer:<14} {reference:>10} {design:>10} {missing:>8} {extra:>8}")
    lines.append(f"{'all shapes':<27} {totals[0]:>10} {totals[1]:>10} {totals[2]:>8} {totals[3]:>8}")
    return lines


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"compare grid: FAIL, {message}")
        sys.exit(1)


def main():
    parser = Parser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="routed DEF whose supply grid must be kept")
    parser.add_argument("--design", required=True, help="routed DEF to check")
    parser.add_argument("--layers", help="comma-separated layers to compare (vias count on each of their layers)")
    parser.add_argument("--report", help="file for the table and examples of differences")
    arguments = parser.parse_args()

    selected = None
    if arguments.layers is not None:
        selected = {layer.strip() for layer in arguments.layers.split(",") if layer.strip()}
        if not selected:
            parser.error("--layers names no layer")
    output = []

    def say(line):
        print(line, flush=True)
        output.append(line)

    def write_report(verdict, extra_lines=()):
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write(f"reference: {arguments.reference}\ndesign: {arguments.design}\n"
                             f"layers: {', '.join(sorted(selected)) if selected else 'all'}\n\n")
                for line in extra_lines:
                    report.write(line + "\n")
                report.write(verdict + "\n")

    started = time.time()
    try:
        inputs = (("reference", arguments.reference), ("design", arguments.design))
        for label, path in inputs:
            if not os.path.isfile(path):
                raise GridError(f"no {label} DEF {path}")

        # Read both DEFs
        layouts = []
        for label, path in inputs:
            say(f"compare grid: reading the {label} {path} ({os.path.getsize(path) / 1e6:.1f} MB)")
            begin = time.time()
            layout = read_layout(path)
            if layout.special_count is None:
                raise GridError(f"no SPECIALNETS section in {path}")
            if not layout.nets:
                raise GridError(f"no supply net (USE POWER or GROUND) in {path}")
            if layout.units is None or layout.die is None:
                raise GridError(f"no UNITS or DIEAREA in {path}")
            nets = ", ".join(f"{net.name} ({net.use.lower()}, {plural(len(net.shapes), 'shape')})"
                             for net in layout.nets.values())
            say(f"compare grid: {label} has {layout.special_nets} special nets, supply nets {nets}, "
                f"{len(layout.vias)} vias defined, read in {time.time() - begin:.1f} s")
            layouts.append(layout)
        reference, design = layouts

        # Compare and report
        rows, totals, others, differences = compare(reference, design, selected)
        lines = table(rows, totals, layer_order(layouts))
        for line in lines:
            say(line)
        examples = [f"  {difference}" for difference in differences[:EXAMPLES]]
        if differences:
            say(f"compare grid: {plural(len(differences), 'difference')}, the first {len(examples)}:")
            for line in examples:
                say(line)
        scope = f"on {', '.join(sorted(selected, key=layer_order(layouts)))}" if selected else "on all layers"
        if differences:
            verdict = (f"compare grid: FAIL, {plural(totals[2], 'shape')} missing and {totals[3]} extra {scope}, "
                       f"{plural(others, 'other difference')}")
        else:
            verdict = (f"compare grid: PASS, {len(reference.nets)} supply nets, {totals[0]} shapes equal {scope}, "
                       f"die area equal, in {time.time() - started:.1f} s")
        print(verdict)
        write_report(verdict, lines + [""] + (["Differences:"] + examples + [""] if differences else []))
        return 1 if differences else 0
    except GridError as error:
        verdict = f"compare grid: FAIL, {error}"
        print(verdict)
        write_report(verdict, output + [""])
        return 1


if __name__ == "__main__":
    sys.exit(main())
