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


# Liberty pin directions, output functions and sequential cells

FUNCTIONS = {}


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
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():]
                end = re.search(r"\bpin\s*\(", tail)
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail[:end.start() if end else len(tail)])
                if found and directions.get(pin.group(1)) == "output":
                    functions[pin.group(1)] = found.group(1)
            FUNCTIONS[name] = functions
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


# Metal-only patch: new registers, and start nets reused wherever they compute a cone's net

def evaluate(function, values, mask):
    """Truth table of a Liberty function, from the truth tables of its input pins."""
    expression = re.sub(r"[A-Za-z_][\w]*", lambda match: f"values[{match.group(0)!r}]", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"values": values}) & mask  # noqa: S307


def metal_patch(arguments, new, layout, layout_names, changed, cells):
    clock_pins = ("CLK", "GATE", "A_CLK", "B_CLK")
    new_inputs = register_inputs(new)

    # Cones of the changed inputs, and of every register that the start layout lacks
    targets = list(changed)
    new_registers = {}
    copied = set()
    index = 0
    while index < len(targets):
        name, pin = targets[index]
        index += 1
        cone(new, new_inputs[(name, pin)], copied)
        for instance in sorted(copied):
            for nets in new.instances[instance][1].values():
                for net in nets:
                    leaf = leaf_of(new, net)
                    if not leaf or not leaf.startswith("reg:"):
                        continue
                    register = leaf[4:].rsplit("/", 1)[0]
                    if register in layout_names or register in new_registers:
                        continue
                    new_registers[register] = f"{arguments.prefix}_q{len(new_registers) + 1:04d}"
                    for (other, other_pin) in sorted(new_inputs):
                        if other == register and other_pin not in ("RESET_B", "SET_B"):
                            targets.append((other, other_pin))
                    print(f"eco_patch: new register {register}")
        for (other, other_pin), net in sorted(new_inputs.items()):
            if other == name:
                leaf = leaf_of(new, net)
                if leaf and leaf.startswith("reg:") and leaf[4:].rsplit("/", 1)[0] not in layout_names \
                        and leaf[4:].rsplit("/", 1)[0] not in new_registers:
                    fail(f"{leaf} feeds {name} directly and is not in the start layout")

    # Truth tables of the new cone over its support leaves
    leaves = sorted({leaf_of(new, net) for instance in copied for pin, nets in new.instances[instance][1].items()
                     if cells[new.instances[instance][0]][1][pin] == "input" for net in nets
                     if leaf_of(new, net) is not None and not leaf_of(new, net).startswith("const:")})
    if len(leaves) > 22:
        fail(f"the cones read {len(leaves)} registers and ports, too many for truth tables")
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    variables = {}
    for position, leaf in enumerate(leaves):
        block = 1 << position
        pattern = ((1 << block) - 1) << block
        table = 0
        for start in range(0, size, 2 * block):
            table |= pattern << start
        variables[leaf] = table & mask
    print(f"eco_patch: {len(copied)} cone cells read {len(leaves)} leaves")

    new_tables = {}

    def new_table(net):
        if net in new_tables:
            return new_tables[net]
        leaf = leaf_of(new, net)
        if leaf is not None:
            table = (mask if leaf == "const:1" else 0) if leaf.startswith("const:") else variables[leaf]
        else:
            instance, pin = new.driver[net]
            cell, pins = new.instances[instance]
            values = {each: new_table(nets[0]) for each, nets in pins.items() if cells[cell][1][each] == "input"}
            table = evaluate(FUNCTIONS[cell][pin], values, mask)
        new_tables[net] = table
        return table

    # Truth tables of the start layout's nets that depend on those leaves alone
    layout_tables = {}
    for leaf, table in variables.items():
        if leaf.startswith("reg:"):
            register, pin = leaf[4:].rsplit("/", 1)
            if register in layout_names:
                layout_tables[layout.instances[layout_names[register]][1][pin][0]] = table
        elif leaf.startswith("port:"):
            layout_tables[layout_net(layout, layout_names, leaf)] = table
    for name, (cell, pins) in layout.instances.items():
        if cell.startswith("sg13g2_tie") and not clean(name).startswith("spare_"):
            for pin, nets in pins.items():
                if cells[cell][1][pin] == "output" and nets[0]:
                    layout_tables[nets[0]] = mask if FUNCTIONS[cell].get(pin) == "1" else 0
    queue = list(layout_tables)
    while queue:
        net = queue.pop()
        for instance, _ in layout.loads.get(net, []):
            cell, pins = layout.instances[instance]
            if cells[cell][0] or clean(instance).startswith("spare_") or not FUNCTIONS.get(cell):
                continue
            inputs = {pin: nets[0] for pin, nets in pins.items() if cells[cell][1][pin] == "input"}
            if not all(each in layout_tables for each in inputs.values()):
                continue
            values = {pin: layout_tables[each] for pin, each in inputs.items()}
            for pin, function in FUNCTIONS[cell].items():
                output = pins.get(pin, ("",))[0]
                if output and output not in layout_tables:
                    layout_tables[output] = evaluate(function, values, mask)
                    queue.append(output)
    by_table = {}
    for net, table in layout_tables.items():
        by_table.setdefault(table, []).append(net)
    print(f"eco_patch: {len(layout_tables)} start nets depend on those leaves alone")

    # Build each target from start nets where one computes it, else copy the gate and go on to its inputs
    extra_loads = {}
    additions = []
    net_names = {}
    gate_count = [0]

    def room(net):
        return len(layout.loads.get(net, [])) + extra_loads.get(net, 0) < arguments.max_fanout

    avoid = set()
    if arguments.avoid:
        avoid = {line.strip().replace("\\", "") for line in open(arguments.avoid)
                 if line.strip() and not line.startswith("#")}
        if not avoid:
            fail(f"no nets in {arguments.avoid}")
        print(f"eco_patch: {len(avoid)} start nets with little setup margin are not loaded")

    def start_net(table):
        candidates = [net for net in by_table.get(table, [])
                      if room(net) and clean(net).replace("\\", "") not in avoid]
        if not candidates:
            return None
        net = min(candidates, key=lambda each: (len(layout.loads.get(each, [])) + extra_loads.get(each, 0), each))
        extra_loads[net] = extra_loads.get(net, 0) + 1
        return f"net:{clean(net)}"

    def new_gate(cell, connections):
        gate_count[0] += 1
        name = f"{arguments.prefix}_g{gate_count[0]:04d}"
        additions.append(f"add {name} {cell} " + " ".join(f"{pin}={net}" for pin, net in sorted(connections.items())))
        return name

    def build(net):
        if net in net_names:
            return net_names[net]
        leaf = leaf_of(new, net)
        if leaf and leaf.startswith("reg:") and leaf[4:].rsplit("/", 1)[0] in new_registers:
            result = new_registers[leaf[4:].rsplit("/", 1)[0]]
        elif leaf and leaf.startswith("const:"):
            fail(f"a cone reads the constant {leaf}")
        else:
            table = new_table(net)
            result = start_net(table)
            if result is None:
                inverse = start_net(~table & mask)
                if inverse is not None:
                    result = f"{arguments.prefix}_n{len(net_names) + 1:04d}"
                    net_names[net] = result
                    new_gate("sg13g2_inv_1", {"A": inverse, "Y": result})
                    return result
            if result is None:
                if leaf is not None:
                    fail(f"no start net with room for one more load carries {leaf}")
                instance, out_pin = new.driver[net]
                cell, pins = new.instances[instance]
                connections = {pin: build(nets[0]) for pin, nets in pins.items() if cells[cell][1][pin] == "input"}
                result = f"{arguments.prefix}_n{len(net_names) + 1:04d}"
                net_names[net] = result
                connections[out_pin] = result
                new_gate(cell, connections)
                return result
        net_names[net] = result
        return result

    joins = []
    cuts = []
    registers = []
    for name, pin in targets:
        source = build(new_inputs[(name, pin)])
        if name in new_registers:
            continue
        old_net = layout.instances[layout_names[name]][1][pin][0]
        cuts.append(f"cut {name} {pin} {clean(old_net)}")
        joins.append(f"join {name} {pin} {source}")
    for register, output in new_registers.items():
        cell, pins = new.instances[next(each for each in new.instances if clean(each) == register)]
        connections = {}
        for pin, nets in pins.items():
            direction = cells[cell][1][pin]
            if direction == "output":
                connections[pin] = output
            elif pin in clock_pins:
                connections[pin] = "clock"
            elif (register, pin) in new_inputs and pin not in ("RESET_B", "SET_B"):
                connections[pin] = net_names[nets[0]]
            else:
                like = sorted(clean(each) for each, each_pins in new.instances.items()
                              if clean(each) in layout_names and each_pins[1].get(pin) == nets)
                if not like:
                    fail(f"no start register shares {register}'s {pin} net")
                connections[pin] = f"like:@{like[0]}/{pin}"
        registers.append(f"add {register} {cell} " + " ".join(f"{pin}={net}" for pin, net in sorted(connections.items())))

    # Start cells that only fed a cut pin stay where they are, with their outputs left open
    loads = {net: list(pins) for net, pins in layout.loads.items()}
    for name, pin in targets:
        if name in new_registers:
            continue
        instance = layout_names[name]
        old_net = layout.instances[instance][1][pin][0]
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (instance, pin)]
    unused = []
    queue = [layout.instances[layout_names[name]][1][pin][0] for name, pin in targets if name not in new_registers]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in layout.ports or net not in layout.driver:
            continue
        instance, _ = layout.driver[net]
        if layout.sequential(instance) or instance in {each for each, _ in unused}:
            continue
        cell, pins = layout.instances[instance]
        outputs = [each for pin, nets in pins.items() if cells[cell][1][pin] == "output" for each in nets]
        if any(loads.get(each) for each in outputs):
            continue
        unused.append((instance, cell))
        for pin, nets in pins.items():
            if cells[cell][1][pin] == "input":
                for each in nets:
                    loads[each] = [load for load in loads.get(each, []) if load != (instance, pin)]
                    queue.append(each)

    lines = [
        f"# Metal-only ECO patch: {arguments.title}",
        "# Generated by scripts/eco_patch.py --metal (make eco-patch); do not edit.",
        f"# new synthesis sha256 {checksum(arguments.new)}",
        f"# start layout netlist sha256 {checksum(arguments.start_layout)}",
        f"# nets avoided sha256 {checksum(arguments.avoid) if arguments.avoid else 'none'}",
        "#",
        "# cut NAME PIN NET: take the register pin off its net",
        "# add NAME CELL PIN=NET..: a new gate or register; net:NAME is a start net that computes the same",
        f"#   function of the cone's registers and ports, {arguments.prefix}_ new nets, clock the nearest leaf of the",
        "#   clock tree, like:@REGISTER/PIN a net of the tree that feeds that pin in the start layout",
        "# join NAME PIN NET: put the register pin on the net",
        "# unused NAME CELL: a start cell that only fed a cut pin; it stays in place with its output open",
        f"# {len(cuts)} register inputs changed, {len(registers)} registers and {len(additions)} gates added, "
        f"{len(unused)} start cells unused, {len(net_names)} nets reused or new",
    ]
    lines += cuts + registers + additions + joins + [f"unused {clean(instance)} {cell}" for instance, cell in unused]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_patch: wrote {arguments.out}, {len(registers)} registers and {len(additions)} gates added, "
          f"{len(unused)} start cells unused")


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
    parser.add_argument("--avoid", help="file of start nets on paths with little setup margin, not to be loaded")
    parser.add_argument("--prefix", default="eco", help="first word of the new gates' and nets' names")
    parser.add_argument("--metal", action="store_true",
                        help="a metal-only patch: new registers allowed, start nets reused, start cells kept")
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
    if arguments.metal:
        metal_patch(arguments, new, layout, layout_names, changed, cells)
        return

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
