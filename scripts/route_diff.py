#!/usr/bin/env python3
# Routing difference of two DEFs
"""Report what a metal-only change altered between two routed DEFs: the nets whose wiring or pins changed, and
the metal and via layers on which shapes were added or taken away. Components and special nets are compared as
text, so that a change to a cell, a filler or the supply grid shows in the report. Sign-off's frozen check is what
judges the change."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"route_diff: FAIL, {message}")


def sections(path):
    """COMPONENTS and SPECIALNETS as lists of statements, NETS as name -> (pins, shapes)."""
    components = []
    special = []
    nets = {}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;", stripped):
                current = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                current = None
                continue
            if current is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if current == "COMPONENTS":
                components.append(text)
            elif current == "SPECIALNETS":
                special.append(text)
            else:
                name = text.split()[1]
                head = text.split(" + ", 1)[0]
                pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                shapes = set()
                for part in re.split(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s", text)[1:]:
                    part = part.split(" + ")[0].rstrip(" ;")
                    shapes.add(part)
                nets[name] = (pins, shapes)
    if not components or not nets:
        fail(f"no COMPONENTS or NETS section in {path}")
    return components, special, nets


def layers_of(shape):
    words = shape.split()
    found = {words[0]}
    for word in words[1:]:
        via = re.match(r"(TopVia\d|Via\d|Cont)", word)
        if via:
            found.add(via.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    start_components, start_special, start_nets = sections(arguments.start)
    final_components, final_special, final_nets = sections(arguments.final)
    print(f"route diff: {len(start_components)} components at the start, {len(final_components)} at the end")
    same_components = sorted(start_components) == sorted(final_components)
    print(f"route diff: components (cells, places, orientations, fillers) {'unchanged' if same_components else 'CHANGED'}")
    same_special = sorted(start_special) == sorted(final_special)
    print(f"route diff: special nets (supply grid and rails) {'unchanged' if same_special else 'CHANGED'}")

    added = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    rewired = []
    rerouted = []
    layers = {}
    for name in sorted(set(start_nets) | set(final_nets)):
        start_pins, start_shapes = start_nets.get(name, ([], set()))
        final_pins, final_shapes = final_nets.get(name, ([], set()))
        if start_pins != final_pins:
            rewired.append(name)
        if start_shapes != final_shapes:
            rerouted.append(name)
            for shape in start_shapes ^ final_shapes:
                for layer in layers_of(shape):
                    layers[layer] = layers.get(layer, 0) + 1
    print(f"route diff: {len(added)} nets added, {len(removed)} removed, {len(rewired)} with changed pins, "
          f"{len(rerouted)} with changed wiring")
    order = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
             "TopMetal1", "TopVia2", "TopMetal2"]
    listed = sorted(layers, key=lambda layer: (order.index(layer) if layer in order else len(order), layer))
    print("route diff: shapes changed on " + (", ".join(f"{layer} ({layers[layer]})" for layer in listed) or "no layer"))


if __name__ == "__main__":
    main()
