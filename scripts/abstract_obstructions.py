#!/usr/bin/env python3
# Abstract obstructions around the pins
"""Rewrite the obstructions of a block's LEF abstract: each listed layer is blocked over the whole die except
around the pin shapes on it, which keep the layer's widest spacing from the blockage."""

import argparse
import re
import sys

UNITS = 1000


def fail(message):
    sys.exit(f"abstract obstructions: FAIL, {message}")


def to_units(text):
    return round(float(text) * UNITS)


def from_units(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def layer_spacings(tech_lef):
    """Widest spacing that each routing layer of the technology LEF asks for, in database units."""
    spacings = {}
    text = open(tech_lef).read()
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.MULTILINE)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.DOTALL)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
                values.extend(float(value) for value in row.split()[1:])
        if values:
            spacings[name] = to_units(max(values))
    return spacings


def pin_shapes(macro):
    """Pin rectangles by layer, in database units."""
    shapes = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro, re.MULTILINE | re.DOTALL):
        for port in re.findall(r"^    PORT\n(.*?)^    END\n", body, re.MULTILINE | re.DOTALL):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer and len(words) == 6 and words[5] == ";":
                    shapes.setdefault(layer, []).append(tuple(to_units(word) for word in words[1:5]))
                else:
                    fail(f"cannot read pin {name}: {line.strip()}")
    return shapes


def free_intervals(start, end, taken):
    """Parts of [start, end) that no interval of taken covers."""
    free = []
    position = start
    for low, high in sorted(taken):
        if low > position:
            free.append((position, min(low, end)))
        position = max(position, high)
        if position >= end:
            break
    if position < end:
        free.append((position, end))
    return [(low, high) for low, high in free if high > low]


def blockage(width, height, holes):
    """Rectangles that cover the die outside the holes, as horizontal slabs merged upward."""
    holes = [(max(0, x0), max(0, y0), min(width, x1), min(height, y1)) for x0, y0, x1, y1 in holes]
    edges = sorted({0, height, *(y for hole in holes for y in (hole[1], hole[3]))})
    done = []
    open_rects = {}
    for bottom, top in zip(edges, edges[1:]):
        taken = [(x0, x1) for x0, y0, x1, y1 in holes if y0 < top and y1 > bottom]
        spans = free_intervals(0, width, taken)
        still_open = {}
        for span in spans:
            start = open_rects.pop(span, bottom)
            still_open[span] = start
        for (x0, x1), start in open_rects.items():
            done.append((x0, start, x1, bottom))
        open_rects = still_open
    for (x0, x1), start in open_rects.items():
        done.append((x0, start, x1, height))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("abstract", help="LEF abstract with one macro")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="comma-separated layers to block")
    arguments = parser.parse_args()

    text = open(arguments.abstract).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.MULTILINE | re.DOTALL)
    if len(macros) != 1:
        fail(f"{arguments.abstract} holds {len(macros)} macros, not one")
    name, macro = macros[0]
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", macro, re.MULTILINE)
    if not size:
        fail(f"{name} has no size")
    width, height = to_units(size.group(1)), to_units(size.group(2))
    spacings = layer_spacings(arguments.tech_lef)
    shapes = pin_shapes(macro)

    # Block each layer, and clear the pins by the layer's widest spacing
    lines = ["  OBS"]
    for layer in arguments.layers.split(","):
        if layer not in spacings:
            fail(f"no routing layer {layer} with a spacing in {arguments.tech_lef}")
        clearance = spacings[layer]
        holes = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
                 for x0, y0, x1, y1 in shapes.get(layer, [])]
        rects = blockage(width, height, holes)
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects) / (width * height)
        print(f"abstract obstructions: {layer}, {len(shapes.get(layer, []))} pin shapes cleared by "
              f"{from_units(clearance)} um, {len(rects)} rectangles, {100 * area:.3f}% of the die")
        lines.append(f"    LAYER {layer} ;")
        lines.extend("      RECT " + " ".join(from_units(value) for value in rect) + " ;" for rect in rects)
    lines.append("  END")

    # Replace the written obstructions
    obstructions = re.findall(r"^  OBS\n.*?^  END\n", macro, re.MULTILINE | re.DOTALL)
    if len(obstructions) > 1:
        fail(f"{name} has {len(obstructions)} obstruction sections")
    if obstructions:
        new_macro = macro.replace(obstructions[0], "\n".join(lines) + "\n")
    else:
        new_macro = macro + "\n".join(lines) + "\n"
    with open(arguments.output, "w") as out:
        out.write(text.replace(macro, new_macro, 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
