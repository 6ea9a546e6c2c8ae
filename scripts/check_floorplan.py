#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 54.0
TARGET_ASPECT = 1.6
SIGNAL_PIN_LAYERS = {"Metal2", "Metal3"}
TOP_SIGNAL_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LANES = 8
BANK_ORIENT = "N"
CHAIN_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
MANUFACTURING_GRID = 5

failures = []
passes = []


def check(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    (passes if ok else failures).append(message)


def read_settings(paths, settings=None):
    # Later files override earlier ones, and a file that sources another beside it reads that one first
    settings = {} if settings is None else settings
    for path in paths:
        for line in open(path):
            sourced = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
            if sourced:
                read_settings([os.path.join(os.path.dirname(path), sourced.group(1))], settings)
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}").split()
                settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF file that the check reads."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) for v in die.groups()]
        rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            rows.append(tuple(int(v) for v in match.groups()))
        for line in re.findall(r"^ROW .*", text, re.M):
            if not re.match(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY 1 STEP \d+ 0 ;", line):
                raise SystemExit(f"unparsed row: {line[:120]}")
        # Take the row height from the row pitch, since a DEF row has no height of its own
        heights = sorted({r[1] for r in rows})
        self.row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        self.site_width = min((r[3] for r in rows), default=0)
        self.rows = [(x, y, x + count * step, y + self.row_height) for x, y, count, step in rows]
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", body)
            if not match:
                raise SystemExit(f"unparsed component: {body[:120]}")
            name, cell, status, x, y, orient = match.groups()
            self.components[unescape(name)] = (cell, status, int(x or 0), int(y or 0), orient)
        self.pins = {}
        for body in self.section(text, "PINS"):
            name = body.split()[1]
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            if not layers or not place:
                raise SystemExit(f"unparsed pin: {body[:120]}")
            x, y = int(place.group(1)), int(place.group(2))
            boxes = [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1))
                     for layer, x0, y0, x1, y1 in layers]
            self.pins.setdefault(name, []).extend(boxes)
        self.blockages = []
        for body in self.section(text, "BLOCKAGES", required=False):
            if not body.startswith("- PLACEMENT"):
                continue
            rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            if not rects or "POLYGON" in body:
                raise SystemExit(f"unparsed placement blockage: {body[:120]}")
            hard = not re.search(r"\+ (SOFT|PARTIAL)", body)
            self.blockages.extend((hard, *(int(v) for v in rect)) for rect in rects)
        self.special_layers = set()
        for body in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body))
        self.net_pins = {}
        self.net_layers = set()
        for body in self.section(text, "NETS"):
            name = unescape(body.split()[1])
            self.net_pins[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body))

    @staticmethod
    def section(text, name, required=True):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match and not required:
            return []
        if not match:
            raise SystemExit(f"DEF has no {name} section")
        return [item.strip() for item in re.split(r"\n\s*(?=- )", "\n" + match.group(1)) if item.strip()]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_floorplan(design, derivation, settings, sizes, sram_cell, outline_from=None):
    dbu = design.dbu
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    core = [int(round(v * dbu)) for v in (margin_x, margin_y, margin_x + core_width, margin_y + core_height)]
    print("Outline")
    check(abs(float(settings["utilization_pct"]) - TARGET_UTILIZATION) < 0.01,
          f"flow targets {settings['utilization_pct']} % utilization (specification {TARGET_UTILIZATION} %)")
    check(abs(float(settings["aspect_ratio"]) - TARGET_ASPECT) < 0.01,
          f"flow targets an aspect of {settings['aspect_ratio']} (specification {TARGET_ASPECT})")
    die_ok = design.die == [0, 0, core[2] + core[0], core[3] + core[1]]
    rows_ok = all(core[0] <= r[0] and r[2] <= core[2] and core[1] <= r[1] and r[3] <= core[3] for r in design.rows)
    check(die_ok and rows_ok and design.rows,
          f"frozen core {core_width:.2f} x {core_height:.2f} um holds the rows, die {design.die[2] / dbu:.2f} x "
          f"{design.die[3] / dbu:.2f} um")
    check(abs(derivation["core_width_um"] - core_width) < 1e-6 and abs(derivation["core_height_um"] - core_height) < 1e-6,
          f"floorplan stage used the frozen core ({derivation['core_width_um']:.2f} x {derivation['core_height_um']:.2f} um)")
    aspect = core_width / core_height
    check(abs(aspect - TARGET_ASPECT) < 0.03, f"core aspect {aspect:.3f}")

    core_area = core_width * core_height
    planned = sum(derivation[key] for key in
                  ("cell_area_um2", "scan_growth_um2", "tree_repair_um2", "hold_pad_um2", "sram_area_um2"))
    if outline_from:
        # A release that keeps an earlier release's outline must fit in it, and may fill less of it
        check(100 * planned / core_area < TARGET_UTILIZATION + 1.0,
              f"utilization that the netlist gives at sign-off inside release {outline_from}'s core "
              f"{100 * planned / core_area:.1f} % (below {TARGET_UTILIZATION + 1.0} %, aspect {core_width / core_height:.3f})")
    else:
        check(abs(100 * planned / core_area - TARGET_UTILIZATION) < 1.0,
              f"utilization that the netlist gives at sign-off inside the frozen core {100 * planned / core_area:.1f} % "
              f"(target {TARGET_UTILIZATION} %, aspect {core_width / core_height:.3f})")
    cells = macros = 0.0
    for cell, *_ in design.components.values():
        if cell not in sizes:
            raise SystemExit(f"no LEF size for cell {cell}")
        width, height = sizes[cell]
        if cell == sram_cell:
            macros += width * height
        elif not re.match(r"sg13g2_(fill|decap)", cell):
            cells += width * height
    placed = 100 * (cells + macros) / core_area
    allowance = 100 * (derivation["tree_repair_um2"] + derivation["hold_pad_um2"]) / core_area
    check(TARGET_UTILIZATION - allowance - 3 <= placed <= TARGET_UTILIZATION + 1,
          f"placed utilization {placed:.1f} % ({cells:.0f} um2 of cells, {macros:.0f} um2 of SRAM), "
          f"with {allowance:.1f} % left for the tree, repair and hold padding")
    return core


def snap_down(value, origin, step):
    return origin + int(math.floor((value - origin) / step + 1e-6)) * step


def snap_up(value, origin, step):
    return origin + int(math.ceil((value - origin) / step - 1e-6)) * step


def check_macros(design, core, settings, sizes, sram_cell):
    dbu = design.dbu
    width, height = (int(round(v * dbu)) for v in sizes[sram_cell])
    halo = float(settings["macro_halo"]) * dbu
    bands = int(settings["bands_per_column"])
    banks = {}
    for name, (cell, status, x, y, orient) in design.components.items():
        if cell == sram_cell:
            match = re.search(r"lane_bank\[(\d+)\]", name)
            if not match:
                check(False, f"SRAM {name} belongs to no lane")
                continue
            banks[int(match.group(1))] = (name, status, x, y, orient)
    print("SRAMs")
    if settings.get("bank_topology", "columns") == "rows":
        return check_rows(design, core, settings, sizes, sram_cell, width, height, banks)
    check(sorted(banks) == list(range(LANES)) and 2 * bands == LANES,
          f"SRAMs of lanes {sorted(banks)} in two columns of {bands} bands")
    if sorted(banks) != list(range(LANES)) or 2 * bands != LANES:
        return []
    if not design.site_width or not design.row_height:
        check(False, "bank placement unchecked, the DEF has no grid of rows")
        return []

    # Plan each bank at the top of its band, west column first
    outer = float(settings["outer_passage"]) * dbu
    column_x = [snap_down(core[0] + outer, core[0], design.site_width),
                snap_down(core[2] - outer - width, core[0], design.site_width)]
    gcell = int(round(float(settings["route_gcell"]) * dbu))
    edge_share = float(settings["bank_edge_gcell_share"])
    while (column_x[0] + width) % gcell > edge_share * gcell:
        column_x[0] -= design.site_width
    while -column_x[1] % gcell > edge_share * gcell:
        column_x[1] += design.site_width
    band = (core[3] - core[1]) / bands
    boxes = {}
    for lane, (name, status, x, y, orient) in sorted(banks.items()):
        column, index = divmod(lane, bands)
        planned_y = snap_down(core[3] - index * band - height, core[1], design.row_height)
        while planned_y % gcell < gcell - edge_share * gcell:
            planned_y -= design.row_height
        planned = (column_x[column], planned_y)
        box = (x, y, x + width, y + height)
        on_grid = x % MANUFACTURING_GRID == 0 and y % MANUFACTURING_GRID == 0
        inside = core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
        check(orient == BANK_ORIENT and status == "FIXED" and on_grid and inside and (x, y) == planned,
              f"bank {lane} in the {('west', 'east')[column]} column, band {index + 1}: {status} {orient} at "
              f"({x / dbu:.3f}, {y / dbu:.3f}), planned FIXED {BANK_ORIENT} at "
              f"({planned[0] / dbu:.3f}, {planned[1] / dbu:.3f})")
        boxes[lane] = box

    # Measure the passages, the centre strip and the channels
    columns = [[boxes[lane] for lane in range(column * bands, (column + 1) * bands)] for column in range(2)]
    west_x, east_x = columns[0][0][0], columns[1][0][0]
    aligned = all(box[0] == column[0][0] for column in columns for box in column)
    passages = [(west_x - core[0]) / dbu, (core[2] - east_x - width) / dbu]
    # A column stands outward of its planned passage by less than a gcell, to align its inner edge to the grid
    outer_um = float(settings["outer_passage"])
    check(aligned and all(outer_um - gcell / dbu < p < outer_um + design.site_width / dbu for p in passages),
          f"outer passages {passages[0]:.2f} um west and {passages[1]:.2f} um east, planned {outer_um} um, "
          f"less by under a gcell")
    centre = (east_x - west_x - width) / dbu - 2 * float(settings["inner_passage"])
    check(centre >= float(settings["centre_strip"]),
          f"centre strip {centre:.2f} um between the inner passages, at least {settings['centre_strip']} um")
    for side, column in zip(("west", "east"), columns):
        floors = [box[3] for box in column[1:]] + [core[1]]
        channels = [(box[1] - floor - 2 * halo) / dbu for box, floor in zip(column, floors)]
        ordered = all(a[1] > b[1] for a, b in zip(column, column[1:]))
        check(ordered and min(channels) >= float(settings["lane_channel"]),
              f"{side} column north to south, channels below the banks "
              f"{', '.join(f'{c:.2f}' for c in channels)} um inside the halos, at least {settings['lane_channel']} um")
        north = (core[3] - column[0][3]) / dbu
        # The bank may stand one row and its alignment to the routing grid below the edge
        reach = (design.row_height + 2 * gcell) / dbu
        check(0 <= north < reach, f"{side} column top bank {north:.2f} um from the north core edge, under {reach:.2f} um")

    inner = int(round(float(settings["inner_passage"]) * dbu))
    passage_boxes = {"west outer": (core[0], core[1], west_x, core[3]),
                     "west inner": (west_x + width, core[1], west_x + width + inner, core[3]),
                     "east inner": (east_x - inner, core[1], east_x, core[3]),
                     "east outer": (east_x + width, core[1], core[2], core[3])}
    check_keep_outs(design, boxes, passage_boxes, halo, sizes, sram_cell)
    return columns


def check_keep_outs(design, boxes, passage_boxes, halo, sizes, sram_cell):
    dbu = design.dbu
    print("Keep-outs")
    crowded = []
    for lane, box in boxes.items():
        keep_out = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
        if any(overlap(row, keep_out) for row in design.rows):
            crowded.append(lane)
    check(not crowded, f"no row within {halo / dbu:.1f} um of a bank (too close: {crowded or 'none'})")
    for side, passage in passage_boxes.items():
        covered = any(hard and b[0] <= passage[0] and b[2] >= passage[2] and b[1] <= passage[1] and b[3] >= passage[3]
                      for hard, *b in design.blockages)
        check(covered, f"hard placement blockage over the {side} passage, {(passage[2] - passage[0]) / dbu:.2f} x "
                       f"{(passage[3] - passage[1]) / dbu:.2f} um")
    on_bank = []
    in_passage = []
    for name, (cell, status, x, y, orient) in design.components.items():
        if cell != sram_cell and cell in sizes:
            cell_box = (x, y, x + int(sizes[cell][0] * dbu), y + int(sizes[cell][1] * dbu))
            if any(overlap(cell_box, box) for box in boxes.values()):
                on_bank.append(name)
            if any(overlap(cell_box, passage) for passage in passage_boxes.values()):
                in_passage.append(name)
    check(not on_bank, f"no cell on an SRAM ({len(on_bank)} found{': ' + on_bank[0] if on_bank else ''})")
    check(not in_passage,
          f"no cell in a passage ({len(in_passage)} found{': ' + in_passage[0] if in_passage else ''})")


def check_rows(design, core, settings, sizes, sram_cell, width, height, banks):
    """Banks in a north row with pins down and a mirrored south row with pins up, lanes 0 to 3 and 4 to 7."""
    dbu = design.dbu
    check(sorted(banks) == list(range(LANES)), f"SRAMs of lanes {sorted(banks)} in two rows of four")
    if sorted(banks) != list(range(LANES)):
        return []
    if not design.site_width or not design.row_height:
        check(False, "bank placement unchecked, the DEF has no grid of rows")
        return []

    # Plan the rows as the macro placement does
    halo = float(settings["macro_halo"]) * dbu
    outer = float(settings["outer_passage"]) * dbu
    gap = float(settings["centre_gap"]) * dbu
    gcell = int(round(float(settings["route_gcell"]) * dbu))
    edge_share = float(settings["bank_edge_gcell_share"])
    middle = (core[0] + core[2]) / 2
    row_x = [snap_up(core[0] + outer, core[0], design.site_width),
             snap_down(middle - gap / 2 - width, core[0], design.site_width),
             snap_up(middle + gap / 2, core[0], design.site_width),
             snap_down(core[2] - outer - width, core[0], design.site_width)]
    north_y = snap_down(core[3] - height, core[1], design.row_height)
    while north_y % gcell < gcell - edge_share * gcell:
        north_y -= design.row_height
    south_y = snap_up(core[1] + float(settings["south_passage"]) * dbu, core[1], design.row_height)
    while (south_y + height) % gcell > edge_share * gcell:
        south_y += design.row_height
    boxes = {}
    for lane, (name, status, x, y, orient) in sorted(banks.items()):
        row, index = divmod(lane, 4)
        planned = (row_x[index], (north_y, south_y)[row])
        planned_orient = ("N", "FS")[row]
        box = (x, y, x + width, y + height)
        on_grid = x % MANUFACTURING_GRID == 0 and y % MANUFACTURING_GRID == 0
        inside = core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
        check(orient == planned_orient and status == "FIXED" and on_grid and inside and (x, y) == planned,
              f"bank {lane} in the {('north', 'south')[row]} row, slot {index + 1}: {status} {orient} at "
              f"({x / dbu:.3f}, {y / dbu:.3f}), planned FIXED {planned_orient} at "
              f"({planned[0] / dbu:.3f}, {planned[1] / dbu:.3f})")
        boxes[lane] = box

    # Measure the gaps, the passages and the band between the rows
    rows = [[boxes[lane] for lane in range(row * 4, row * 4 + 4)] for row in range(2)]
    gaps = [(east[0] - west[2]) / dbu for west, east in zip(rows[1], rows[1][1:])]
    check(gaps[1] >= float(settings["centre_gap"]) and min(gaps) >= 2 * halo / dbu,
          f"gaps of {', '.join(f'{g:.2f}' for g in gaps)} um between the banks of a row, the middle one at least "
          f"{settings['centre_gap']} um")
    passage = (south_y - core[1]) / dbu
    check(passage >= float(settings["south_passage"]),
          f"south passage {passage:.2f} um, at least {settings['south_passage']} um")
    band = (north_y - south_y - height - 2 * halo) / dbu
    channel = float(settings["lane_channel"])
    check(band >= 2 * channel, f"{band:.2f} um between the rows' halos, at least two lane channels of {channel} um")
    north = (core[3] - north_y - height) / dbu
    reach = (design.row_height + 2 * gcell) / dbu
    check(0 <= north < reach, f"north row {north:.2f} um from the north core edge, under {reach:.2f} um")

    passage_boxes = {"south": (core[0], core[1], core[2], south_y)}
    for row_name, row, y0, y1 in (("north", rows[0], north_y - halo, core[3]),
                                  ("south", rows[1], core[1], south_y + height + halo)):
        edges = [core[0]] + [edge for box in row for edge in (box[0], box[2])] + [core[2]]
        names = ["west outer", "west", "middle", "east", "east outer"]
        for name, x0, x1 in zip(names, edges[0::2], edges[1::2]):
            passage_boxes[f"{row_name} row {name}"] = (x0, y0, x1, y1)
    check_keep_outs(design, boxes, passage_boxes, halo, sizes, sram_cell)
    return rows


def edge_of(box, die, dbu):
    _, x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= dbu else "inside"


def check_pins(design, settings):
    dbu = design.dbu
    corner_x = {"clk": float(settings["clock_pin_x"]) * dbu, "rst_n": float(settings["reset_pin_x"]) * dbu}
    print("Pins")
    rules = [
        (r"s_axis_", "west"), (r"m_axis_", "east"), (r"tile_done$", "east"),
        (r"(clk|rst_n)$", "south"), (r"(scan_|test_mode$)", "south"), (r"bist_", "south"),
    ]
    counts = defaultdict(int)
    for name, boxes in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            check({box[0] for box in boxes} == {"TopMetal1"}, f"supply pin {name} on TopMetal1 only")
            continue
        wanted = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        edges = {edge_of(box, design.die, dbu) for box in boxes}
        layers = {box[0] for box in boxes}
        ok = wanted is not None and edges == {wanted} and layers <= SIGNAL_PIN_LAYERS
        if name in corner_x:
            ok = ok and abs((boxes[0][1] + boxes[0][3]) / 2 - corner_x[name]) < design.site_width
        if not ok:
            centre = ((boxes[0][1] + boxes[0][3]) / 2 / dbu, (boxes[0][2] + boxes[0][4]) / 2 / dbu)
            check(False, f"pin {name} on {sorted(edges)} {sorted(layers)} at ({centre[0]:.2f}, {centre[1]:.2f}), "
                         f"planned {wanted}")
        counts[wanted] += 1
    check(not any(f.startswith("pin ") for f in failures),
          "pins on their edges: " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))


def check_stream_pins(design, columns, settings):
    dbu = design.dbu
    if not columns:
        check(False, "stream pins unchecked, the banks are not in place")
        return
    middle = (design.die[1] + design.die[3]) / 2
    for side, pattern, column in (("west", r"s_axis_", columns[0]), ("east", r"(m_axis_|tile_done$)", columns[1])):
        boxes = [box for name, pins in design.pins.items() if re.match(pattern, name) for box in pins]
        if not boxes:
            check(False, f"no {side} stream pins")
            continue
        low, high = min(box[2] for box in boxes), max(box[4] for box in boxes)
        centres = [(box[2] + box[4]) / 2 for box in boxes]
        if settings.get("bank_topology", "columns") == "rows":
            # The side edges meet no bank between the rows, so the pins stand in the band between them
            channels = [(columns[1][0][3], columns[0][0][1])]
        else:
            channels = [(below[3], above[1]) for above, below in zip(column, column[1:])]
        nearest = min(channels, key=lambda channel: abs((channel[0] + channel[1]) / 2 - middle))
        span = float(settings[f"{side}_pin_span"])
        check(nearest[0] <= low and high <= nearest[1] and (max(centres) - min(centres)) / dbu <= span,
              f"{side} stream pins from y {low / dbu:.2f} to {high / dbu:.2f} um, inside the channel from "
              f"{nearest[0] / dbu:.2f} to {nearest[1] / dbu:.2f} um nearest the die middle, within {span:.0f} um")


def tied_spare(design, flop):
    """A flop off the chains is a spare only if every input is on a tie cell's net and Q is open."""
    nets = {pin: net for net, pins in design.net_pins.items() for inst, pin in pins if inst == flop}
    if "Q" in nets:
        return False
    for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
        if pin not in nets or not any(design.components.get(inst, ("",))[0].startswith("sg13g2_tie")
                                      for inst, _ in design.net_pins[nets[pin]]):
            return False
    return True


def check_chains(design, chain_count):
    print("Scan chains")
    loads = defaultdict(list)
    output_of = {}
    for net, pins in design.net_pins.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            output_of[(inst, pin)] = net
    port_net = {}
    for net, pins in design.net_pins.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
    flops = {name for name, comp in design.components.items() if comp[0].startswith("sg13g2_sdf")}
    seen = set()
    lengths = []
    for chain in range(chain_count):
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        reached_out = False
        while net is not None and not reached_out:
            frontier = [(net, 0)]
            found = []
            visited = set()
            while frontier:
                current, inversions = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads[current]:
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        found.append(("out", inversions))
                    elif inst in flops and pin == "SCD":
                        found.append((inst, inversions))
                    elif inst in design.components and CHAIN_CELLS.match(design.components[inst][0]) and pin == "A":
                        following = output_of.get((inst, "Y")) or output_of.get((inst, "X"))
                        if following:
                            inverting = design.components[inst][0].startswith("sg13g2_inv")
                            frontier.append((following, inversions + inverting))
            if len(found) != 1 or found[0][1] % 2:
                check(False, f"chain {chain} splits, inverts or stops after {len(members)} flops")
                break
            if found[0][0] == "out":
                reached_out = True
                break
            flop = found[0][0]
            if flop in seen or flop in members:
                check(False, f"chain {chain} passes {flop} twice")
                break
            members.append(flop)
            net = output_of.get((flop, "Q"))
        if reached_out:
            lengths.append(len(members))
            seen.update(members)
            last = members[-1] if members else ""
            check(not last.startswith("u_reset_sync."),
                  f"chain {chain}: scan_in[{chain}] through {len(members)} flops to scan_out[{chain}], ending on {last}")
    if len(lengths) == chain_count:
        check(max(lengths) - min(lengths) <= 1, f"chains balanced, {min(lengths)} to {max(lengths)} flops")
        spares = {flop for flop in flops - seen if tied_spare(design, flop)}
        check(seen == flops - spares, f"{len(seen)} of {len(flops) - len(spares)} scan flops in the chains, "
              f"{len(spares)} spare flops with every input tied and Q open on none")


def check_layers(design, settings):
    print("Layers")
    top = settings["signal_layers"].split("-")[-1]
    check(top == TOP_SIGNAL_LAYER, f"signal routing up to {top}")
    used = design.net_layers | {box[0] for name, boxes in design.pins.items() if name not in ("VDD", "VSS") for box in boxes}
    above = [layer for layer in used if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    check(not above, f"no signal wire or pin above {TOP_SIGNAL_LAYER} ({', '.join(sorted(used)) or 'no wires yet'})")
    every = used | design.special_layers | {box[0] for boxes in design.pins.values() for box in boxes}
    check("TopMetal2" not in every, f"nothing on TopMetal2 (supply grid on {', '.join(sorted(design.special_layers))})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--derivation", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="flow/settings.tcl, then the speed grade's settings that override it")
    parser.add_argument("--chains", help="scan_chains.txt of the placement stage, for a count check")
    parser.add_argument("--outline-from", help="release whose outline this one keeps, which its netlist must fit")
    parser.add_argument("--sram-cell", required=True, help="the SRAM macro of the banks")
    parser.add_argument("--sram-lef", required=True, help="the SRAM macro's LEF")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes = read_lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), args.sram_lef])
    settings = read_settings(args.settings)
    derivation = json.load(open(args.derivation))
    print(f"checking {args.def_path}")
    design = Def(args.def_path)

    core = check_floorplan(design, derivation, settings, sizes, args.sram_cell, args.outline_from)
    columns = check_macros(design, core, settings, sizes, args.sram_cell)
    check_pins(design, settings)
    check_stream_pins(design, columns, settings)
    chain_count = int(settings["scan_chains"])
    check(chain_count == 8, f"{chain_count} scan chains set")
    check_chains(design, chain_count)
    if args.chains:
        listed = defaultdict(int)
        for line in open(args.chains):
            listed[line.split()[0]] += 1
        check(len(listed) == chain_count, f"chain list holds {len(listed)} chains")
    check_layers(design, settings)

    print(f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
