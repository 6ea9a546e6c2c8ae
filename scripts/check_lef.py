#!/usr/bin/env python3
# Abstract check
"""Check a block's LEF abstract: antenna data on every signal pin, obstructions on the block's layers and none on
the layers left to the chip. With the netlist and cell LEF, each pin's antenna areas must equal those of the cells
on its net."""

import argparse
import re
import sys

UNITS = 1000


def read_macro(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.MULTILINE | re.DOTALL)
    if len(macros) != 1:
        sys.exit(f"check_lef: FAIL, {path} holds {len(macros)} macros, not one")
    return macros[0]


def rect(words):
    return tuple(round(float(word) * UNITS) for word in words)


def read_pins(macro, problems):
    """Pins as name -> direction, use, antenna statements by kind, shapes by layer."""
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro, re.MULTILINE | re.DOTALL):
        pin = {"direction": None, "use": "SIGNAL", "antenna": {}, "shapes": {}}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0].startswith("ANTENNA"):
                if words[0] != "ANTENNAMODEL":
                    pin["antenna"].setdefault(words[0], []).append(float(words[1]))
            elif words[0] in ("PORT", "END"):
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 6:
                pin["shapes"].setdefault(layer, []).append(rect(words[1:5]))
            elif words[0] not in ("SHAPE", "CLASS"):
                problems.append(f"pin {name}: unread line '{line.strip()}'")
        pins[name] = pin
    return pins


def read_obstructions(macro, problems):
    sections = re.findall(r"^  OBS\n(.*?)^  END\n", macro, re.MULTILINE | re.DOTALL)
    shapes = {}
    layer = None
    for section in sections:
        for line in section.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                shapes.setdefault(layer, [])
            elif words[:1] == ["RECT"] and layer and len(words) == 6:
                shapes[layer].append(rect(words[1:5]))
            elif words:
                problems.append(f"obstructions: unread line '{line.strip()}'")
    return shapes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def cell_antenna(path):
    """Cell LEF antenna areas, as (cell, pin) -> {'gate': area, 'diff': area}."""
    areas = {}
    text = open(path).read()
    for cell, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.MULTILINE | re.DOTALL):
            gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body))
            diff = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body))
            areas[(cell, pin)] = {"gate": gate, "diff": diff}
    return areas


def port_connections(path):
    """Net name -> list of (cell, pin) of the instances on it, for a flat netlist."""
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.MULTILINE)
    if len(modules) != 1:
        sys.exit(f"check_lef: FAIL, {path} holds {len(modules)} modules, not one")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    connections = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match or match.group(1) in ("input", "output", "inout", "wire"):
            continue
        cell = match.group(1)
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            for net in nets.strip().strip("{}").split(","):
                connections.setdefault(net.strip(), []).append((cell, pin))
    return connections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--blocked", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1",
                        help="layers that the obstructions must cover")
    parser.add_argument("--free", default="TopMetal2", help="layers without any obstruction")
    parser.add_argument("--coverage", type=float, default=99.0,
                        help="least share of the die, in percent, blocked on each layer without supply pins")
    parser.add_argument("--netlist", help="flat netlist of the block, for the cells on each pin's net")
    parser.add_argument("--cell-lef", help="cell LEF with the antenna areas of the cells")
    arguments = parser.parse_args()
    if bool(arguments.netlist) != bool(arguments.cell_lef):
        sys.exit("check_lef: FAIL, --netlist and --cell-lef go together")

    problems = []
    name, macro = read_macro(arguments.lef)
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", macro, re.MULTILINE)
    if not size:
        sys.exit(f"check_lef: FAIL, {name} has no size")
    die = (0, 0, round(float(size.group(1)) * UNITS), round(float(size.group(2)) * UNITS))
    pins = read_pins(macro, problems)
    obstructions = read_obstructions(macro, problems)
    signals = {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    print(f"check_lef: {name}, {len(pins)} pins ({len(signals)} signal), obstructions on "
          f"{', '.join(obstructions) or 'no layer'}")
    if not signals:
        problems.append("no signal pins")

    # Shapes and antenna data of each signal pin
    connections = port_connections(arguments.netlist) if arguments.netlist else None
    cells = cell_antenna(arguments.cell_lef) if arguments.cell_lef else None
    unconnected = []
    for pin, data in sorted(signals.items()):
        if not data["shapes"]:
            problems.append(f"pin {pin} has no shape")
        if data["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            problems.append(f"pin {pin} has no direction")
        # A value given for each layer counts what that layer and those below it reach, so the largest is the total
        gate = max(data["antenna"].get("ANTENNAGATEAREA", [0.0]))
        diff = max(data["antenna"].get("ANTENNADIFFAREA", [0.0]))
        if connections is not None:
            on_net = connections.get(pin, [])
            missing = [cell for cell in on_net if cell not in cells]
            if missing:
                problems.append(f"pin {pin}: no cell LEF data for {missing}")
                continue
            if not on_net and data["direction"] == "INPUT" and not data["antenna"]:
                unconnected.append(pin)
                continue
            expect_gate = sum(cells[cell]["gate"] for cell in on_net)
            expect_diff = sum(cells[cell]["diff"] for cell in on_net)
            if abs(gate - expect_gate) > 1e-4 or abs(diff - expect_diff) > 1e-4:
                problems.append(f"pin {pin}: gate area {gate:g} and diffusion area {diff:g}, but the cells on its "
                                f"net have {expect_gate:g} and {expect_diff:g} ({', '.join(f'{c}/{p}' for c, p in on_net)})")
        if data["direction"] == "INPUT" and gate <= 0:
            problems.append(f"input {pin} has no ANTENNAGATEAREA")
        if data["direction"] == "OUTPUT" and diff <= 0:
            problems.append(f"output {pin} has no ANTENNADIFFAREA")
    if unconnected:
        print(f"check_lef: note: {len(unconnected)} inputs reach no cell and carry no antenna data: "
              f"{', '.join(unconnected)}")

    # Obstructions: every block layer covered outside the pins, nothing on the chip's layers
    for layer in arguments.free.split(","):
        if obstructions.get(layer):
            problems.append(f"{len(obstructions[layer])} obstructions on {layer}, which is left to the chip")
    supply_layers = {layer for data in pins.values() if data["use"] in ("POWER", "GROUND") for layer in data["shapes"]}
    die_area = die[2] * die[3]
    for layer in arguments.blocked.split(","):
        rects = obstructions.get(layer, [])
        if not rects:
            problems.append(f"no obstruction on {layer}")
            continue
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        share = 100.0 * area / die_area
        print(f"check_lef: {layer} blocked over {share:.3f}% of the die in {len(rects)} rectangles")
        if layer not in supply_layers and share < arguments.coverage:
            problems.append(f"{layer} blocked over only {share:.3f}% of the die")
        for pin, data in pins.items():
            for shape in data["shapes"].get(layer, []):
                if any(overlaps(shape, obstruction) for obstruction in rects):
                    problems.append(f"an obstruction on {layer} covers pin {pin}")
                    break

    for problem in problems:
        print(f"check_lef: FAIL {problem}")
    if problems:
        print(f"check_lef: FAIL, {len(problems)} problems in {arguments.lef}")
        return 1
    print(f"check_lef: PASS {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
