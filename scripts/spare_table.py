#!/usr/bin/env python3
"""Spare-cell table of the routed layout"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
BANK = re.compile(r"lane_bank\\?\[(\d+)\\?\]")
TIES = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
TURNED = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"spare table: FAIL, {message}")


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read the LEF: {error}")
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if not size or not kind:
                fail(f"macro {name} in {path} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+) ;", pin_body)
                use = re.search(r"USE (\w+) ;", pin_body)
                if not direction:
                    fail(f"pin {name}/{pin} in {path} has no direction")
                pins[pin] = (direction.group(1), use.group(1) if use else "SIGNAL")
            macros[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))),
                            "pins": pins}
    if not macros:
        fail("the LEF files hold no macros")
    print(f"spare table: {len(macros)} macros in {len(paths)} LEF files")
    return macros


def statements(lines, section):
    """Yield the token lists of a DEF section's statements, up to its END line"""
    statement = []
    for line in lines:
        words = line.split()
        if not statement and words[:2] == ["END", section]:
            return
        statement.extend(words)
        if statement and statement[-1] == ";":
            yield statement[:-1]
            statement = []
    fail(f"the {section} section does not end")


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        fail(f"cannot read the component {' '.join(tokens[:6])}")
    name, master = tokens[1], tokens[2]
    place = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
            try:
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            except ValueError:
                fail(f"cannot read the place of {name}")
    return name, master, place


def parse_net(tokens, wanted):
    """Return the name and (instance, pin) pairs of a net, or None when no pair names a wanted instance"""
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"cannot read the net {' '.join(tokens[:6])}")
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            fail(f"cannot read the connections of net {tokens[1]}")
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    if index < len(tokens) and tokens[index] != "+":
        fail(f"cannot read net {tokens[1]} after its connections: '{tokens[index]}'")
    if not any(instance in wanted for instance, _ in pairs):
        return None
    return tokens[1], pairs


def read_def(path):
    design = dbu = None
    components = {}
    nets = {}
    sections = set()
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                sections.add("COMPONENTS")
                for tokens in statements(stream, "COMPONENTS"):
                    name, master, place = parse_component(tokens)
                    components[name] = (master, place)
            elif words[:1] == ["NETS"]:
                sections.add("NETS")
                wanted = {name for name in components if SPARE.match(name)}
                net = []
                for line in stream:
                    # Skip the routing of a net once its connections are read
                    if net is None:
                        if line.rstrip().endswith(";"):
                            net = []
                        continue
                    words = line.split()
                    if not net and words[:2] == ["END", "NETS"]:
                        break
                    net.extend(words)
                    if "+" in net or net[-1:] == [";"]:
                        end = net.index("+") if "+" in net else len(net) - 1
                        found = parse_net(net[:end], wanted)
                        if found:
                            nets[found[0]] = found[1]
                        net = [] if net[-1] == ";" else None
                else:
                    fail("the NETS section does not end")
    missing = {"COMPONENTS", "NETS"} - sections
    if design is None or dbu is None or missing:
        fail(f"{path} has no DESIGN, UNITS or {' and '.join(sorted(missing)) or 'section'}")
    print(f"spare table: {design}, {len(components)} components, {len(nets)} nets at spare cells, from {path}")
    return design, dbu, components, nets


def unit_areas(components, macros, dbu):
    """Boxes of the banks, and the x span of the centre strip between the two columns"""
    banks = {}
    for name, (master, place) in components.items():
        match = BANK.search(name)
        if not match or macros.get(master, {}).get("class") != "BLOCK":
            continue
        if place is None:
            fail(f"bank {name} is not placed")
        x, y, orientation = place
        width, height = (round(value * dbu) for value in macros[master]["size"])
        if orientation in TURNED:
            width, height = height, width
        banks[int(match.group(1))] = (x, y, x + width, y + height)
    if len(banks) != 8:
        fail(f"expected 8 banks, found {len(banks)}")
    middle = sum(x0 + x1 for x0, _, x1, _ in banks.values()) / 2 / len(banks)
    west = max(x1 for x0, _, x1, _ in banks.values() if x1 < middle)
    east = min(x0 for x0, _, _, _ in banks.values() if x0 > middle)
    return banks, west, east


def unit_of(x, y, banks, west, east):
    if west <= x <= east:
        return "centre strip", (1, 0)
    above = [(y0, lane) for lane, (x0, y0, x1, _) in banks.items() if x0 <= x <= x1 and y0 >= y]
    if not above:
        return None, None
    lane = min(above)[1]
    return f"lane {lane} channel", (0, lane)


def gather(components, nets, macros, dbu):
    # Group the spare cells by cluster and find the net at each of their pins
    clusters = defaultdict(dict)
    for name, (master, place) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        if master not in macros:
            fail(f"spare {name} is a {master}, which no LEF holds")
        if place is None:
            fail(f"spare {name} is not placed")
        clusters[int(match.group(1))][match.group(2)] = (name, master, place)
    if not clusters:
        fail("the DEF holds no spare cells")
    pin_nets = {}
    for net, pairs in nets.items():
        for instance, pin in pairs:
            pin_nets[(instance, pin)] = net

    # A cell is still spare while its inputs sit on its cluster's tie nets and its output is open
    content = {}
    rows = []
    for index, cells in sorted(clusters.items()):
        prefix = f"spare_{index:03d}_"
        tie_nets = {}
        for name, master, _ in cells.values():
            if master in TIES:
                pin, level = TIES[master]
                net = pin_nets.get((name, pin))
                if net is not None:
                    tie_nets[net] = level
        states = []
        boxes = []
        for function, (name, master, (x, y, orientation)) in sorted(cells.items()):
            width, height = (round(value * dbu) for value in macros[master]["size"])
            if orientation in TURNED:
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
            if master in TIES:
                net = pin_nets.get((name, TIES[master][0]))
                spare = net is not None and all(instance.startswith(prefix) for instance, _ in nets[net])
                states.append((function, master, spare, {}))
                if spare:
                    content.setdefault(function, (master, {}))
                continue
            levels = {}
            spare = True
            for pin, (direction, use) in macros[master]["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                net = pin_nets.get((name, pin))
                if direction == "INPUT" and net is None:
                    fail(f"input {name}/{pin} is left open")
                if direction == "INPUT":
                    levels[pin] = tie_nets.get(net)
                    spare &= levels[pin] is not None
                elif net is not None:
                    spare = False
            states.append((function, master, spare, levels))
            if spare:
                known = content.setdefault(function, (master, levels))
                if known != (master, levels):
                    fail(f"spare {name} differs from the same function in other clusters")
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        rows.append({"index": index, "x": x / dbu, "y": y / dbu, "x_dbu": x, "y_dbu": y, "cells": states})
    return rows, content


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


def render(def_path, design, rows, content, units):
    used = sum(1 for row in rows for _, _, spare, _ in row["cells"] if not spare)
    cells = sum(len(row["cells"]) for row in rows)
    out = [
        f".. Generated by scripts/spare_table.py (make spare-table) from {def_path}. Do not edit.",
        "",
        f"The routed DEF of ``{design}`` (SHA-256 {checksum(def_path)}...) holds {len(rows)} clusters of spare "
        f"cells, {cells} cells in all, in the free sites of the lane channels and the centre strip. Every input of "
        "a spare cell is tied to one of its own cluster's tie cells and every output is open, so that a fix on "
        "the metal layers can take a cell by rewiring its pins. Every cell but the flip-flop is marked dont_touch "
        "in the layout database, and you must clear the mark before you rewire the cell.",
        "",
        "The instances are named ``spare_`` with the cluster number and the function, for example "
        "``spare_012_nand2``, and the tie nets ``spare_012_lo_a`` to ``spare_012_lo_c`` and ``spare_012_hi``. Positions are the centres "
        "of the clusters in um, with the origin at the southwest corner of the die.",
        "",
    ]
    out += list_table(
        "Cells of a cluster", [12, 22, 24, 16, 26],
        ["Function", "Cell", "Inputs tied low", "Inputs tied high", "Output"],
        [[f"``{function}``", master,
          ", ".join(pin for pin, level in sorted(levels.items()) if level == "low") or "none",
          ", ".join(pin for pin, level in sorted(levels.items()) if level == "high") or "none",
          f"drives the inputs tied {TIES[master][1]}" if master in TIES else "open"]
         for function, (master, levels) in sorted(content.items())])
    out += list_table(
        "Clusters by unit area", [40, 30, 30],
        ["Unit area", "Clusters", "Cells"],
        [[unit, len(members), sum(len(row["cells"]) for row in members)] for unit, members in units])
    if used:
        out += [f"Cells that a fix has taken are marked as used ({used} of {cells}).", ""]
    out += list_table(
        "Spare clusters", [10, 12, 12, 20, 46],
        ["Cluster", "x (um)", "y (um)", "Unit area", "Cells"],
        [[f"{row['index']:03d}", f"{row['x']:,.1f}", f"{row['y']:,.1f}", row["unit"],
          ", ".join(function + ("" if spare else " (used)") for function, _, spare, _ in row["cells"])]
         for _, members in units for row in members])
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and the SRAM")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    # Read the layout and the cells
    macros = read_lefs(args.lef)
    design, dbu, components, nets = read_def(args.def_path)
    banks, west, east = unit_areas(components, macros, dbu)

    # Put every cluster in its unit area
    rows, content = gather(components, nets, macros, dbu)
    grouped = defaultdict(list)
    for row in rows:
        row["unit"], order = unit_of(row["x_dbu"], row["y_dbu"], banks, west, east)
        if row["unit"] is None:
            fail(f"cluster {row['index']:03d} at ({row['x']:.1f}, {row['y']:.1f}) um lies in no unit area")
        grouped[order].append(row)
    units = [(members[0]["unit"], members) for _, members in sorted(grouped.items())]
    used = sum(1 for row in rows for _, _, spare, _ in row["cells"] if not spare)
    print(f"spare table: {len(rows)} clusters, {sum(len(row['cells']) for row in rows)} cells, {used} used, "
          f"in {len(units)} unit areas")
    text = render(args.def_path, design, rows, content, units)

    # Compare with the committed table, or write it
    if args.check:
        try:
            current = open(args.out).read()
        except OSError as error:
            fail(f"cannot read {args.out}: {error}")
        if current != text:
            fail(f"{args.out} differs from the table of {args.def_path}; run make spare-table")
        print(f"spare table: {args.out} is current")
        return
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"spare table: wrote {args.out}")


if __name__ == "__main__":
    main()
