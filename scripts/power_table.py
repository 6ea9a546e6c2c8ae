#!/usr/bin/env python3
"""Power at the workload by group, by unit and by register group"""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

CLOCK_RATE_KEY = "clk"


def fail(message):
    print(f"power table: FAIL, {message}")
    sys.exit(1)


# Read every instance's cell and pin connections from a flat netlist
def read_netlist(path):
    text = path.read_text()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = dict(
            (pin, net.strip().lstrip("\\").strip())
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)
        )
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


# Read each instance's power in watts
def read_power(path):
    power = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"unexpected header in {path}")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    return power


# Read the activity of each pin: transitions per second and duty
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().splitlines()
    # The file ends with the loop that applies the table
    while lines and not lines[-1].startswith("set "):
        lines.pop()
    for line in lines:
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line: {line[:80]}")
        key = match.group(1).replace("\\", "")
        activity[key] = float(match.group(2))
    if CLOCK_RATE_KEY not in activity:
        fail("no activity on the clock port")
    return activity


def is_register(cell):
    return "dfrbp" in cell


def is_clock_gate(cell):
    return "lgcp" in cell


def clock_output(cell, pins):
    if is_clock_gate(cell):
        return "GCLK", pins.get("CLK")
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return ("X" if "buf" in cell else "Y"), pins.get("A")
    return None, None


# Register group of a flip-flop: its name without the bit index
def register_group(name):
    base = name.split("$")[0]
    base = re.sub(r"\[\d+\]", "[*]", base)
    return re.sub(r"\[\*\]$", "", base)


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("lane_bank[") and len(parts) > 1:
        return f"lanes ({parts[1]})" if parts[1] in ("u_lane", "u_bank") else "lanes"
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    if parts[0].startswith("spare_"):
        return "spares"
    return "top, gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the level")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    parser.add_argument("--title", default="", help="run that made the figures")
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.signoff / "layout" / "final.v")
    power = read_power(arguments.signoff / "power" / "instances.tsv")
    activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
    clock_toggles = activity[CLOCK_RATE_KEY]

    # Trace the clock network from the clock port through buffers, inverters and clock gates
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    clock_cells = {}
    frontier = ["clk"]
    seen = set(frontier)
    sinks_of_net = collections.defaultdict(list)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell, pins = netlist[name]
            output, source = clock_output(cell, pins)
            if output and pins.get("CLK" if is_clock_gate(cell) else "A") == net:
                clock_cells[name] = net
                out_net = pins.get(output)
                drivers[out_net] = name
                if out_net and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
            elif pin == "CLK" or (cell.startswith("RM_") and pin.startswith(("A_CLK", "B_CLK"))):
                sinks_of_net[net].append(name)
    if not clock_cells:
        fail("no clock network traced from clk")

    # Share each clock cell's power among the sinks below it
    def sinks_below(cell_name, memo={}):
        if cell_name in memo:
            return memo[cell_name]
        cell, pins = netlist[cell_name]
        output, _ = clock_output(cell, pins)
        out_net = pins.get(output)
        found = list(sinks_of_net.get(out_net, []))
        for load, pin in loads.get(out_net, []):
            if load in clock_cells and clock_cells[load] == out_net:
                found.extend(sinks_below(load))
        memo[cell_name] = found
        return found

    clock_share = collections.defaultdict(float)
    unassigned = 0.0
    for name in clock_cells:
        below = sinks_below(name)
        if not below:
            unassigned += power.get(name, 0.0)
            continue
        share = power.get(name, 0.0) / len(below)
        for sink in below:
            clock_share[sink] += share

    # Sum by kind and unit
    kinds = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: collections.Counter())
    missing = 0
    for name, (cell, pins) in netlist.items():
        if name not in power:
            missing += 1
            continue
        value = power[name]
        if name in clock_cells:
            kind = "clock"
        elif is_register(cell):
            kind = "registers"
        elif cell.startswith("RM_"):
            kind = "srams"
        else:
            kind = "combinational"
        kinds[kind] += value
        unit = unit_of(name)
        if kind != "clock":
            units[unit][kind] += value
        if kind == "registers" or kind == "srams":
            units[unit]["clock"] += clock_share.get(name, 0.0)
        if kind == "registers":
            group = groups[register_group(name)]
            group["flops"] += 1
            group["register_w"] += value
            group["clock_w"] += clock_share.get(name, 0.0)
            group["clocked"] += activity.get(f"{name}.CLK", math.nan) / clock_toggles
            group["toggles"] += activity.get(f"{name}.Q", math.nan) / (clock_toggles / 2)
    if missing:
        fail(f"{missing} netlist instances have no power figure")

    total = sum(kinds.values())
    print(f"Power at the workload{(' (' + arguments.title + ')') if arguments.title else ''}: {total * 1e3:.1f} mW")
    print()
    print("By group (mW)")
    for kind in ("clock", "registers", "combinational", "srams"):
        print(f"  {kind:14s} {kinds[kind] * 1e3:7.2f}")
    print(f"  clock power above no sink: {unassigned * 1e3:.2f} mW")
    print()
    print("By unit (mW, clock network shared out to the sinks below it)")
    print(f"  {'unit':22s} {'clock':>7s} {'registers':>9s} {'comb':>7s} {'srams':>7s} {'total':>7s}")
    for unit, figures in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {unit:22s} {figures['clock'] * 1e3:7.2f} {figures['registers'] * 1e3:9.2f} "
              f"{figures['combinational'] * 1e3:7.2f} {figures['srams'] * 1e3:7.2f} "
              f"{sum(figures.values()) * 1e3:7.2f}")
    print()
    print("Register groups (mW; clocked: share of cycles with a clock edge; changes: Q changes a cycle)")
    print(f"  {'group':52s} {'flops':>5s} {'clock':>6s} {'regs':>6s} {'clocked':>7s} {'changes':>8s}")
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["clock_w"] + item[1]["register_w"]))
    for group, figures in ranked[:arguments.groups]:
        flops = figures["flops"]
        print(f"  {group:52s} {flops:5d} {figures['clock_w'] * 1e3:6.2f} {figures['register_w'] * 1e3:6.2f} "
              f"{figures['clocked'] / flops:7.3f} {figures['toggles'] / flops:8.4f}")
    rest = ranked[arguments.groups:]
    print(f"  {len(rest)} further groups: {sum(g['flops'] for _, g in rest)} flops, "
          f"{sum(g['clock_w'] + g['register_w'] for _, g in rest) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
