#!/usr/bin/env python3
# Spare-cell mapping of a metal-only patch
"""Map a metal-only ECO patch onto the layout's spare cells.

Every gate of the patch becomes a free spare of its function in the nearest cluster. A gate whose function no
cluster holds is first built from the clusters' functions by ABC, with a Liberty file cut down to those cells. The
new register takes a spare scan flip-flop: its clock pin joins the nearest ungated leaf net of the clock tree, its
reset pin the nearest leaf of the reset tree, and it is stitched into the scan chain between the nearest scan
flip-flop and that flip-flop's predecessor. The mapping is written as a readable file that the layout stage
applies."""

import argparse
import hashlib
import math
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, __file__.rsplit("/", 1)[0])

from check_netlist import read_netlist  # noqa: E402
from eco_patch import FUNCTIONS, clean, evaluate, read_liberty  # noqa: E402

SPARE_CELLS = {"nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1",
               "mux2": "sg13g2_mux2_1", "a21o": "sg13g2_a21o_1", "buf": "sg13g2_buf_2"}
FLOP_CELL = "sg13g2_sdfrbpq_1"
CLOCK_BUFFERS = ("sg13g2_buf_", "sg13g2_inv_")
CLOCK_GATES = ("sg13g2_lgcp", "sg13g2_slgcp")


def fail(message):
    sys.exit(f"spare_map: FAIL, {message}")


def checksum(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# Placed cells of the routed DEF, in um

def read_places(path):
    places = {}
    scale = None
    with open(path) as stream:
        section = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    places[name] = (found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale)
    if not places or scale is None:
        fail(f"no placed components in {path}")
    return places


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# Gates of the clusters' functions, built by ABC for a function that no cluster holds

def liberty_subset(path, cells, out):
    text = open(path).read()
    first = re.search(r"\n\s*cell\s*\(", text)
    parts = [text[:first.start()]]
    for cell in cells:
        found = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
        if not found:
            fail(f"no cell {cell} in {path}")
        depth = 1
        position = found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        parts.append(text[found.start():position])
    with open(out, "w") as stream:
        stream.write("".join(parts) + "\n}\n")


def decompose(cell, pins, output, liberty, work):
    """Gates of the spare functions that compute CELL's output, as (cell, {pin: local net})."""
    function = FUNCTIONS[cell][output]
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"\\{match.group(0)} ", function)
    expression = expression.replace("*", "&").replace("+", "|")
    source = os.path.join(work, f"{cell}.v")
    with open(source, "w") as stream:
        stream.write(f"module gate({', '.join(f'input {pin}' for pin in pins)}, output {output});\n"
                     f"  assign {output} = {expression};\nendmodule\n")
    result = os.path.join(work, f"{cell}_mapped.v")
    script = (f"read_verilog {source}; synth -top gate -flatten; abc -liberty {liberty}; opt_clean -purge; "
              f"write_verilog -noattr {result}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not os.path.exists(result):
        fail(f"ABC could not build {cell} from the spare functions: {(run.stdout + run.stderr)[-300:]}")
    _, _, instances = read_netlist(result)
    gates = []
    for name, (mapped, connections) in sorted(instances.items()):
        gates.append((mapped, {pin: clean(nets[0]) for pin, nets in connections.items()}))
    if not gates:
        fail(f"ABC built {cell} with no gate")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start layout")
    parser.add_argument("--netlist", required=True, help="routed netlist of the start layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--work", required=True, help="folder for ABC's files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    places = read_places(arguments.def_file)
    _, _, instances = read_netlist(arguments.netlist)
    print(f"spare_map: {len(instances)} instances, {len(places)} placed components")
    names = {clean(name): (cell, {pin: [clean(net) for net in nets] for pin, nets in pins.items()})
             for name, (cell, pins) in instances.items()}
    driver = {}
    loads = {}
    for name, (cell, pins) in names.items():
        for pin, nets in pins.items():
            for net in nets:
                if not net or net.startswith("1'b"):
                    continue
                if cells[cell][1].get(pin) == "output":
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))

    def place(instance):
        if instance not in places:
            fail(f"{instance} is not placed in {arguments.def_file}")
        return places[instance][1:]

    # Free spares by function, and their clusters
    free = {}
    for name, (master, x, y) in places.items():
        found = re.fullmatch(r"spare_(\d+)_(nand2|nor2|inv_[ab]|mux2|a21o|buf|flop)", name)
        if not found:
            continue
        function = found.group(2).split("_")[0]
        pins = names[name][1]
        tied = all(driver.get(net, ("",))[0].startswith(f"spare_{found.group(1)}_tie")
                   for pin, nets in pins.items() if cells[master][1][pin] == "input" for net in nets)
        if tied:
            free.setdefault(function, []).append(name)
    print("spare_map: free spares " + ", ".join(f"{len(free[each])} {each}" for each in sorted(free)))

    # Read the patch
    patch_lines = [line.split() for line in open(arguments.patch) if line.strip() and not line.startswith("#")]
    registers = [words for words in patch_lines if words[0] == "add" and cells[words[2]][0]]
    gates = [words for words in patch_lines if words[0] == "add" and not cells[words[2]][0]]
    rewires = [words for words in patch_lines if words[0] in ("cut", "join", "unused")]
    if any(words[0] not in ("add", "cut", "join", "unused") for words in patch_lines):
        fail("the patch has a line that this mapping does not know")

    # Gates of the spare functions, with a function that no cluster holds built by ABC
    os.makedirs(arguments.work, exist_ok=True)
    liberty = os.path.join(arguments.work, "spare_cells.lib")
    stdcell_lib = next(path for path in arguments.lib if "stdcell" in path)
    liberty_subset(stdcell_lib, sorted(set(SPARE_CELLS.values())), liberty)
    functions = {cell: function for function, cell in SPARE_CELLS.items()}
    mapped = []
    for words in gates:
        name, cell = words[1], words[2]
        connections = dict(each.split("=", 1) for each in words[3:])
        outputs = [pin for pin in connections if cells[cell][1][pin] == "output"]
        if cell in functions or cell.startswith("sg13g2_inv_") or cell.startswith("sg13g2_buf_"):
            function = functions.get(cell) or ("inv" if cell.startswith("sg13g2_inv_") else "buf")
            mapped.append((name, name, function, connections))
            continue
        inputs = [pin for pin in connections if pin not in outputs]
        built = decompose(cell, inputs, outputs[0], liberty, arguments.work)
        print(f"spare_map: {name} ({cell}) built from {len(built)} gates: "
              + " ".join(functions[each] for each, _ in built))
        for index, (part_cell, part_pins) in enumerate(built):
            local = {}
            for pin, net in part_pins.items():
                if net in inputs:
                    local[pin] = connections[net]
                elif net == outputs[0]:
                    local[pin] = connections[outputs[0]]
                else:
                    local[pin] = f"{connections[outputs[0]]}_{net.strip('_').replace('$', '_')}"
            mapped.append((f"{name}_{chr(ord('a') + index)}", name, functions[part_cell], local))

    # Anchor points: the start cells that drive a gate's inputs and read its outputs
    def start_points(net, exclude_pin=None):
        points = []
        if net.startswith("net:"):
            source = driver.get(net[4:])
            if source:
                points.append(place(source[0]))
        for words in rewires:
            if words[0] == "join" and words[3] == net:
                points.append(place(words[1]))
        return points

    new_nets = {}
    for gate, _, function, connections in mapped:
        for pin, net in connections.items():
            new_nets.setdefault(net, []).append(gate)
    for words in registers:
        for each in words[3:]:
            pin, net = each.split("=", 1)
            new_nets.setdefault(net, []).append(words[1])

    # Place the gates one by one in the order of the patch, each at the spare nearest the centre of its
    # neighbours, so that later gates see where the earlier ones went
    positions = {}
    assignment = {}
    items = [(gate, function, connections) for gate, _, function, connections in mapped]
    register_items = []
    for words in registers:
        connections = dict(each.split("=", 1) for each in words[3:])
        register_items.append((words[1], "flop", connections))

    def ideal(item_name, connections):
        points = []
        for net in connections.values():
            points += start_points(net)
            for other in new_nets.get(net, []):
                if other != item_name and other in positions:
                    points.append(positions[other])
        return points

    order = items + register_items
    for _ in range(2):
        for item_name, function, connections in order:
            points = ideal(item_name, connections)
            if points:
                positions[item_name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    used = set()
    for item_name, function, connections in order:
        points = ideal(item_name, connections)
        if not points:
            fail(f"{item_name} connects to no placed cell")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = [spare for spare in free.get(function, []) if spare not in used]
        if not candidates:
            fail(f"no free spare {function} is left for {item_name}")
        spare = min(candidates, key=lambda each: (distance(place(each), centre), each))
        used.add(spare)
        assignment[item_name] = spare
        positions[item_name] = place(spare)

    # Clock, reset and scan nets of the new register
    def tree_root(net):
        seen = 0
        gated = False
        while net in driver and seen < 64:
            instance, _ = driver[net]
            cell, pins = names[instance]
            if cell.startswith(CLOCK_GATES):
                gated = True
            if not cell.startswith(CLOCK_BUFFERS + CLOCK_GATES):
                break
            net = pins.get("A", pins.get("CLK", [""]))[0]
            seen += 1
        return net, gated

    def room(net, extra=1):
        return len(loads.get(net, [])) + extra <= arguments.max_fanout

    scan_lines = []
    register_lines = []
    for item_name, function, connections in register_items:
        spare = assignment[item_name]
        here = place(spare)
        scan_flops = [name for name, (cell, pins) in names.items() if cell == FLOP_CELL
                      and not name.startswith("spare_") and pins.get("SCD", [""])[0] in driver]
        clock_root = None
        best = None
        for name in sorted(scan_flops, key=lambda each: (distance(place(each), here), each)):
            pins = names[name][1]
            clock, scan_data, scan_enable = pins["CLK"][0], pins["SCD"][0], pins["SCE"][0]
            root, gated = tree_root(clock)
            if gated or not room(clock) or not room(scan_data) or not room(scan_enable):
                continue
            best = name
            clock_root = root
            break
        if best is None:
            fail(f"no scan flip-flop near {spare} has an ungated clock leaf and room on its scan nets")
        pins = names[best][1]
        reset_like = connections["RESET_B"]
        if not reset_like.startswith("like:@"):
            fail(f"the reset of {item_name} is not given as a start register's pin")
        like_name, like_pin = reset_like[6:].rsplit("/", 1)
        like_root, _ = tree_root(names[like_name][1][like_pin][0])
        resets = sorted({pins_each[like_pin][0] for name_each, (cell, pins_each) in names.items()
                         if like_pin in pins_each and not name_each.startswith("spare_")
                         and tree_root(pins_each[like_pin][0])[0] == like_root and room(pins_each[like_pin][0])
                         and pins_each[like_pin][0] in driver},
                        key=lambda net: (distance(place(driver[net][0]), here), net))
        if not resets:
            fail(f"no leaf of the reset tree of {like_name} has room near {spare}")
        final = dict(connections)
        final["CLK"] = f"net:{pins['CLK'][0]}"
        final["RESET_B"] = f"net:{resets[0]}"
        final["SCD"] = f"net:{pins['SCD'][0]}"
        final["SCE"] = f"net:{pins['SCE'][0]}"
        predecessor = driver[pins["SCD"][0]][0]
        register_lines.append((spare, "flop", item_name, final))
        scan_lines.append(f"scan {best} SCD {connections['Q']} net:{pins['SCD'][0]}")
        print(f"spare_map: {item_name} on {spare}, clock leaf {pins['CLK'][0]} (root {clock_root}), reset leaf "
              f"{resets[0]}, stitched between {predecessor} and {best}")

    # Write the mapping
    def load_distance(spare, connections, function):
        outputs = [net for pin, net in connections.items()
                   if (function == "flop" and pin == "Q") or (function != "flop" and cells[SPARE_CELLS.get(function, FLOP_CELL)][1].get(pin) == "output")]
        points = []
        for net in outputs:
            for words in rewires:
                if words[0] == "join" and words[3] == net:
                    points.append(place(words[1]))
            for other in new_nets.get(net, []):
                if other in assignment and assignment[other] != spare:
                    points.append(place(assignment[other]))
        return max((distance(place(spare), point) for point in points), default=0.0)

    lines = [
        f"# Spare-cell mapping of {os.path.basename(arguments.patch)}",
        "# Generated by scripts/spare_map.py (make spare-map); do not edit.",
        f"# patch sha256 {checksum(arguments.patch)}",
        f"# start layout DEF sha256 {checksum(arguments.def_file)}",
        "#",
        "# spare INSTANCE FUNCTION FOR DISTANCE PIN=NET..: the spare takes the patch's gate or register; its tie",
        "#   connections are cut, net:NAME is a start net, any other name a new net; DISTANCE is the farthest load in um",
        "# scan NAME PIN NET OLD: the scan input of NAME leaves net OLD for NET, the new flip-flop's output",
        "# cut, join, unused: as in the patch",
    ]
    counts = {}
    for gate, origin, function, connections in mapped:
        spare = assignment[gate]
        counts[function] = counts.get(function, 0) + 1
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
        lines.append(f"spare {spare} {function} {origin} {load_distance(spare, connections, function):.1f} {pins}")
    for spare, function, origin, connections in register_lines:
        counts[function] = counts.get(function, 0) + 1
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
        lines.append(f"spare {spare} {function} {origin} {load_distance(spare, connections, function):.1f} {pins}")
    lines += scan_lines
    lines += [" ".join(words) for words in rewires]
    lines.insert(5, "# spares used: " + ", ".join(f"{counts[each]} {each}" for each in sorted(counts)))
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"spare_map: wrote {arguments.out}, " + ", ".join(f"{counts[each]} {each}" for each in sorted(counts)))


if __name__ == "__main__":
    main()
