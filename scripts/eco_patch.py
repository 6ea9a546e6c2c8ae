#!/usr/bin/env python3
# Functional ECO patch
"""Derive a functional ECO patch from the synthesis of the changed RTL against the start layout's netlist.

The two RTL versions are compared signal by signal (Yosys's equiv_make and equiv_simple), which finds the registers
whose next value changed. A gate-level comparison would not do: synthesis uses register invariants, so unchanged
registers of the two netlists can differ as combinational functions. Registers keep their RTL names in every
netlist, so the data input of each changed register gets the fan-in cone of the new synthesis, copied up to
registers and ports, and the start layout's old cone is removed where nothing else reads it. The equivalence
checks of the patched netlist against the new synthesis and the RTL are what prove the patch."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, __file__.rsplit("/", 1)[0])

from check_netlist import read_netlist  # noqa: E402


def fail(message):
    sys.exit(f"eco_patch: FAIL, {message}")


def checksum(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# Liberty pin directions and sequential cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|ff_bank|latch|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or "memory" in body
            directions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", tail)
                if direction:
                    directions.setdefault(pin.group(2), direction.group(1))
            cells[name] = (sequential, directions)
    if not cells:
        fail(f"no cell in {' '.join(paths)}")
    return cells


# Connectivity of a flat netlist

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        _, ports, instances = read_netlist(path)
        self.instances = instances
        self.ports = {}
        for direction, name, span in ports:
            bits = [name]
            found = re.match(r"\[(\d+):(\d+)\]", span.replace(" ", ""))
            if found:
                high, low = int(found.group(1)), int(found.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                fail(f"{path}: cell {cell} of {name} is in no Liberty file")
            _, directions = cells[cell]
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{path}: pin {pin} of cell {cell} is not in its Liberty")
                for net in nets:
                    if not net or net.startswith("1'b") or net == "":
                        continue
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.cells = cells

    def sequential(self, instance):
        return self.cells[self.instances[instance][0]][0]


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def leaf_of(netlist, net):
    """The support leaf that a net is, or None when a combinational cell drives it."""
    if net.startswith("1'b"):
        return f"const:{net[-1]}"
    if net in netlist.ports and netlist.ports[net] == "input":
        return f"port:{clean(net)}"
    source = netlist.driver.get(net)
    if source is None:
        if net in netlist.ports:
            return f"port:{clean(net)}"
        fail(f"{netlist.path}: net {net} has no driver")
    instance, pin = source
    if netlist.sequential(instance):
        return f"reg:{clean(instance)}/{pin}"
    return None


def register_inputs(netlist):
    """Input pins of every sequential instance, by instance name, without the clock pins."""
    inputs = {}
    for name, (cell, pins) in netlist.instances.items():
        if not netlist.sequential(name):
            continue
        _, directions = netlist.cells[cell]
        for pin, nets in pins.items():
            if directions[pin] == "input" and pin not in ("CLK", "GATE", "A_CLK", "B_CLK"):
                for bit, net in enumerate(nets):
                    key = (clean(name), pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                    inputs[key] = net
    return inputs


# Copy of a fan-in cone

def cone(netlist, net, cells):
    """Combinational instances between a net and its support leaves."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if leaf_of(netlist, current) is not None:
            continue
        instance, _ = netlist.driver[current]
        if instance in cells:
            continue
        cells.add(instance)
        cell, pins = netlist.instances[instance]
        _, directions = netlist.cells[cell]
        for pin, nets in pins.items():
            if directions[pin] == "input":
                for each in nets:
                    if each not in seen:
                        seen.add(each)
                        stack.append(each)
    return cells


def rtl_changes(old_files, new_files, libs, top, log_path):
    """Signals whose next value differs between two RTL versions, by Yosys's equivalence passes."""
    script = [f"read_liberty -lib {lib}" for lib in libs]
    for files, name in ((old_files, "start"), (new_files, "new")):
        if name == "new":
            script += [f"read_liberty -lib {lib}" for lib in libs]
        script += [f"read_slang --ignore-assertions --top {top} {' '.join(files)}", "proc", "memory", "flatten",
                   "opt_clean", f"rename {top} {name}", f"design -stash {name}"]
    script += ["design -copy-from start -as start start", "design -copy-from new -as new new",
               "equiv_make start new equiv", "hierarchy -top equiv", "async2sync", "equiv_simple", "equiv_status"]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "compare.ys")
        with open(path, "w") as stream:
            stream.write("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", path], capture_output=True, text=True,
                                timeout=3600)
    if result.returncode != 0:
        fail(f"the RTL comparison stopped, log {log_path}: {(result.stdout + result.stderr)[-400:]}")
    log = open(log_path).read()
    total = re.search(r"Found a total of (\d+) unproven \$equiv cells", log)
    if not total and "Equivalence successfully proven" not in log:
        fail(f"no verdict of the RTL comparison in {log_path}")
    signals = set()
    for match in re.finditer(r"Unproven \$equiv \S+ \\(\S+)_gold \[(\d+)\] \\\S+_gate \[\d+\]", log):
        signals.add(f"{match.group(1)}[{match.group(2)}]")
    for match in re.finditer(r"Unproven \$equiv \S+ \\(\S+)_gold \\\S+_gate\s*$", log, re.MULTILINE):
        signals.add(match.group(1))
    count = int(total.group(1)) if total else 0
    if len(re.findall(r"Unproven \$equiv ", log)) != count:
        fail(f"unread lines in the RTL comparison, log {log_path}")
    return signals


def layout_net(layout, layout_names, leaf):
    """The start layout's net of a register pin or of the logic side of an input port's buffer."""
    if leaf.startswith("@"):
        name, pin = leaf[1:].rsplit("/", 1)
        return layout.instances[layout_names[name]][1][pin][0]
    port = leaf[len("port:"):]
    loads = layout.loads.get(port, []) or layout.loads.get(f"\\{port} ", [])
    if len(loads) != 1 or not layout.instances[loads[0][0]][0].startswith("sg13g2_buf_"):
        fail(f"port {port} does not drive one buffer in the start layout")
    buffer = layout.instances[loads[0][0]]
    return buffer[1]["X"][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start-rtl", required=True, nargs="+", help="RTL files of the start layout")
    parser.add_argument("--new-rtl", required=True, nargs="+", help="RTL files of the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--start-layout", required=True, help="routed netlist of the start layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--log", required=True, help="log of the RTL comparison")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--load-buffer", default="sg13g2_buf_2", help="buffer that takes a cone's loads")
    parser.add_argument("--title", required=True, help="the change, for the patch's first line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Registers whose RTL changed
    changes = rtl_changes(arguments.start_rtl, arguments.new_rtl, arguments.lib, arguments.top, arguments.log)
    print(f"eco_patch: {len(changes)} RTL signals changed: {' '.join(sorted(changes))}")
    if not changes:
        fail("the RTL did not change")

    cells = read_liberty(arguments.lib)
    new = Netlist(arguments.new, cells)
    layout = Netlist(arguments.start_layout, cells)
    print(f"eco_patch: {len(new.instances)} instances in the new synthesis, {len(layout.instances)} in the start "
          "layout")

    # The registers of the changed signals, by their RTL names
    new_inputs = register_inputs(new)
    registers = {}
    for name, pin in new_inputs:
        registers.setdefault(name.split("$")[0], name)
    changed = [(registers[signal], "D") for signal in sorted(changes) if signal in registers]
    aliases = sorted(signal for signal in changes if signal not in registers)
    for signal in aliases:
        print(f"eco_patch: {signal} names no register (a port or wire on a changed register's net)")
    if not changed:
        fail("no changed signal is a register")
    layout_names = {clean(name): name for name in layout.instances}
    for name, pin in changed:
        if name not in layout_names:
            fail(f"register {name} is not in the start layout: a new register is not patched")
        if (name, pin) not in new_inputs:
            fail(f"register {name} has no pin {pin}")
        print(f"eco_patch: changed {name} {pin}")

    # New cone of each changed input, named afresh
    copied = set()
    for name, pin in changed:
        cone(new, new_inputs[(name, pin)], copied)
    order = sorted(copied)
    cell_names = {instance: f"eco_g{index + 1:04d}" for index, instance in enumerate(order)}
    net_names = {}

    def net_of(net):
        leaf = leaf_of(new, net)
        if leaf is not None:
            if leaf.startswith("reg:"):
                return "@" + leaf[4:]
            return leaf
        if net not in net_names:
            net_names[net] = f"eco_n{len(net_names) + 1:04d}"
        return net_names[net]

    # Loads that the cone puts on each start net, which a buffer takes where the net would pass the fanout limit
    leaf_loads = {}
    for instance in order:
        for pin, nets in new.instances[instance][1].items():
            target = net_of(nets[0])
            if target.startswith("@") or target.startswith("port:"):
                leaf_loads[target] = leaf_loads.get(target, 0) + 1
    buffered = {}
    for leaf, count in sorted(leaf_loads.items()):
        start_loads = len(layout.loads.get(layout_net(layout, layout_names, leaf), []))
        if start_loads + count <= arguments.max_fanout:
            continue
        if start_loads + 1 > arguments.max_fanout:
            fail(f"{leaf} has {start_loads} loads in the start layout, with no room for one more")
        buffered[leaf] = (f"eco_b{len(buffered) + 1:04d}", f"eco_l{len(buffered) + 1:04d}")
        print(f"eco_patch: {leaf} has {start_loads} loads, so a buffer takes the cone's {count}")

    additions = []
    for leaf, (name, net) in sorted(buffered.items(), key=lambda item: item[1]):
        additions.append(f"add {name} {arguments.load_buffer} A={leaf} X={net}")
    for instance in order:
        cell, pins = new.instances[instance]
        targets = {pin: net_of(nets[0]) for pin, nets in pins.items()}
        connections = " ".join(f"{pin}={buffered[target][1] if target in buffered else target}"
                               for pin, target in sorted(targets.items()))
        additions.append(f"add {cell_names[instance]} {cell} {connections}")

    # Cut the changed inputs, then sweep the start layout's logic that nothing reads any more
    cuts = []
    joins = []
    loads = {net: list(pins) for net, pins in layout.loads.items()}
    for name, pin in changed:
        instance = layout_names[name]
        old_net = layout.instances[instance][1][pin][0]
        cuts.append(f"cut {name} {pin} {clean(old_net)}")
        joins.append(f"join {name} {pin} {net_of(new_inputs[(name, pin)])}")
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (instance, pin)]
    removed = []
    queue = [layout.instances[layout_names[name]][1][pin][0] for name, pin in changed]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in layout.ports or net not in layout.driver:
            continue
        instance, _ = layout.driver[net]
        if layout.sequential(instance) or instance in {each for each, _ in removed}:
            continue
        cell, pins = layout.instances[instance]
        _, directions = cells[cell]
        outputs = [each for pin, nets in pins.items() if directions[pin] == "output" for each in nets]
        if any(loads.get(each) for each in outputs):
            continue
        removed.append((instance, cell))
        for pin, nets in pins.items():
            if directions[pin] == "input":
                for each in nets:
                    loads[each] = [load for load in loads.get(each, []) if load != (instance, pin)]
                    queue.append(each)
    removals = [f"remove {clean(instance)} {cell}" for instance, cell in removed]

    # Write the patch
    lines = [
        f"# Functional ECO patch: {arguments.title}",
        "# Generated by scripts/eco_patch.py (make eco-patch); do not edit.",
        f"# new synthesis sha256 {checksum(arguments.new)}",
        f"# start layout netlist sha256 {checksum(arguments.start_layout)}",
        "#",
        "# cut NAME PIN NET: take the register pin off its net",
        "# add NAME CELL PIN=NET..: a new cell; @REGISTER/PIN is that pin's net in the start layout,",
        "#   port:NAME the net that the input port drives there, eco_n new nets; an eco_b buffer takes",
        "#   the new loads of a start net that would otherwise pass the fanout limit",
        "# join NAME PIN NET: put the register pin on the net",
        "# remove NAME CELL: a start cell that only fed a cut pin",
        f"# {len(changed)} register inputs changed, {len(additions)} cells added ({len(buffered)} load buffers), "
        f"{len(removals)} removed, {len(net_names) + len(buffered)} new nets",
    ]
    lines += cuts + additions + joins + removals
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_patch: wrote {arguments.out}, {len(additions)} cells added, {len(removals)} removed, "
          f"{len(net_names) + len(buffered)} new nets")


if __name__ == "__main__":
    main()
