#!/usr/bin/env python3
# Scan chain trace
"""Trace the scan chains of a flat gate-level netlist from its ports."""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]\w*[^\n]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

DEFAULT_BUFFERS = "sg13g2_buf_*,sg13g2_dlygate*,sg13g2_dlyb*"
DEFAULT_INVERTERS = "sg13g2_inv_*"
DEFAULT_FLOPS = "sg13g2_*df*"


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if not PLAIN_NAME.match(value):
                value = "\\" + value
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} "
                               f"near token {self.index}")
        self.index += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return (high, low)


def bits_of_range(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def parse_models(paths):
    """Return {cell: {pin: (direction, width)}} from the kit's Verilog models."""
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {}
            body = match.group(2)
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*"
                                           r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*[;)]", body):
                direction = declaration.group(1)
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for pin in declaration.group(5).split(","):
                    pin = pin.strip()
                    if PLAIN_NAME.match(pin):
                        pins[pin] = (direction, width)
            cells.setdefault(match.group(1), pins)
    return cells


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = []


def parse_connection(parser, netlist):
    """Return the bits of one connection, most significant first."""
    if parser.peek() == ")":
        return []
    if parser.peek() == "{":
        parser.take("{")
        bits = []
        while True:
            bits.extend(parse_connection(parser, netlist))
            if parser.take() == "}":
                return bits
    token = parser.take()
    if "'" in token:
        width_text, value = token.split("'", 1)
        base = value[0].lower()
        digits = value[1:].replace("_", "").strip().lower()
        width = int(width_text) if width_text else 32
        if base == "b" and len(digits) == width:
            return [f"1'b{digit}" for digit in digits]
        if digits.isdigit() or (base == "h" and all(c in "0123456789abcdef" for c in digits)):
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)]
        return [f"1'b{digits[-1]}"] * width
    if token[0].isdigit():
        number = int(token)
        return [f"1'b{(number >> i) & 1}" for i in range(31, -1, -1)]
    name = token
    if parser.peek() == "[":
        parser.take("[")
        high = parser.number()
        if parser.peek() == ":":
            parser.take(":")
            low = parser.number()
            parser.take("]")
            return bits_of_range(name, (high, low))
        parser.take("]")
        return [f"{name}[{high}]"]
    return bits_of_range(name, netlist.buses.get(name))


def parse_netlist(path, top):
    text = open(path).read()
    parser = Parser(tokenize(text, path), path)
    netlists = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        name = parser.take()
        netlist = Netlist()
        netlists[name] = netlist
        if parser.peek() == "#":
            raise NetlistError(f"{path}: module {name} has parameters, which a flat netlist does not")
        parser.take("(")
        while parser.take() != ")":
            pass
        parser.take(";")
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                while parser.peek() in ("wire", "reg", "logic", "signed"):
                    parser.take()
                span = parser.range()
                while True:
                    net = parser.take()
                    if span is not None:
                        netlist.buses[net] = span
                    if keyword in ("input", "output", "inout"):
                        for bit in bits_of_range(net, span):
                            netlist.ports[bit] = keyword
                    if parser.take() == ";":
                        break
                continue
            if keyword == "assign":
                left = parse_connection(parser, netlist)
                parser.take("=")
                right = parse_connection(parser, netlist)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                netlist.aliases.extend(zip(left, right))
                continue
            if keyword in ("reg", "integer", "parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"{path}: module {name} is not a structural netlist ({keyword})")
            cell = keyword
            if parser.peek() == "#":
                raise NetlistError(f"{path}: instance of {cell} with parameters is not supported")
            instance = parser.take()
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = parse_connection(parser, netlist)
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            netlist.instances.append((cell, instance, pins))
    if top not in netlists:
        raise NetlistError(f"{path}: no module {top}")
    for cell, instance, _ in netlists[top].instances:
        if cell in netlists:
            raise NetlistError(f"{path}: {instance} instantiates module {cell} of the same file; "
                               f"the trace needs a flat netlist")
    return netlists[top]


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


class Connectivity:
    def __init__(self, netlist, models, arguments):
        self.errors = []
        self.representative = {}
        for left, right in netlist.aliases:
            self.join(left, right)

        buffers = arguments.buffers.split(",")
        inverters = arguments.inverters.split(",")
        flops = arguments.flops.split(",")
        self.driver = {}
        self.scan_flops = {}
        self.spare_flops = []
        unloaded = []
        self.clock_gates = {}
        self.passing = {}
        self.scan_in_pin = arguments.scan_in_pin
        self.scan_enable_pin = arguments.scan_enable_pin

        # Record the driver of every bit
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drive(self.net(bit), ("port", bit))
        for cell, instance, pins in netlist.instances:
            model = models.get(cell)
            if model is None:
                raise NetlistError(f"no model of cell {cell} (instance {instance})")
            for pin, bits in pins.items():
                if pin not in model:
                    raise NetlistError(f"cell {cell} has no pin {pin} (instance {instance})")
                direction, width = model[pin]
                if bits and len(bits) != width:
                    raise NetlistError(f"{instance}.{pin}: {len(bits)} bits on a pin of {width}")
                if direction != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit is not None and not bit.startswith("1'b"):
                        label = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                        self.drive(self.net(bit), (instance, label, cell))

            # Sort the cells that the trace passes or ends at
            inputs = [pin for pin, (direction, _) in model.items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in model.items() if direction == "output"]
            if arguments.scan_in_pin in model and arguments.scan_enable_pin in model:
                if "Q" not in model:
                    raise NetlistError(f"scan flop {instance} ({cell}) has no Q pin")
                if not pins.get("Q") or pins["Q"] == [None]:
                    unloaded.append((instance, cell, pins))
                    continue
                self.scan_flops[instance] = (cell, pins)
            elif arguments.scan_enable_pin in model:
                self.clock_gates[instance] = (cell, pins)
            elif matches(cell, flops):
                self.errors.append(f"flop {instance} ({cell}) is not a scan flop")
            elif matches(cell, buffers + inverters) and len(inputs) == 1 and len(outputs) == 1:
                inverting = matches(cell, inverters)
                bits = pins.get(inputs[0]) or [None]
                self.passing[instance] = (bits[0], inverting)

        # A scan flop with Q open is a spare only if every input pin of its cell is on a tie cell's net and every
        # output is open. A pin left out of the instance counts as open, so that a floating input is no spare.
        for instance, cell, pins in unloaded:
            faults = []
            for pin, (direction, _) in models[cell].items():
                bits = [bit for bit in pins.get(pin) or [] if bit is not None]
                if direction == "output" and bits:
                    faults.append(f"{pin} is connected")
                elif direction != "output" and not bits:
                    faults.append(f"{pin} is open")
                elif direction != "output" and not all(self.tie_driven(bit) for bit in bits):
                    faults.append(f"{pin} is not on a tie cell's net")
            if faults:
                raise NetlistError(f"scan flop {instance} ({cell}) has no Q connection and is not a tied spare: "
                                   f"{', '.join(faults)}")
            self.spare_flops.append(instance)

        self.outputs = [bit for bit, direction in netlist.ports.items() if direction == "output"]
        self.output_nets = {bit: self.net(bit) for bit in self.outputs}

    def find(self, bit):
        while self.representative.get(bit, bit) != bit:
            bit = self.representative[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.representative[left] = right

    def net(self, bit):
        return self.find(bit) if bit is not None else None

    def tie_driven(self, bit):
        source = self.driver.get(self.net(bit))
        return bool(source) and source[0] != "port" and matches(source[2], ["sg13g2_tie*"])

    def drive(self, net, source):
        if net in self.driver:
            self.errors.append(f"net {net} has two drivers: {self.describe(self.driver[net])} "
                               f"and {self.describe(source)}")
        else:
            self.driver[net] = source

    @staticmethod
    def describe(source):
        if source[0] == "port":
            return f"port {source[1]}"
        return f"{source[2]} {source[0]} pin {source[1]}"

    def trace_back(self, bit):
        """Follow a bit back through buffers and inverters to what drives it."""
        net = self.net(bit)
        inverted = False
        seen = set()
        while True:
            if net is None:
                return ("open", None), inverted
            if net.startswith("1'b"):
                return ("constant", net), inverted
            if net in seen:
                return ("loop", net), inverted
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), inverted
            if source[0] == "port":
                return ("port", source[1]), inverted
            instance = source[0]
            if instance in self.scan_flops and source[1] == "Q":
                return ("flop", instance), inverted
            if instance in self.passing:
                input_bit, inverting = self.passing[instance]
                inverted ^= inverting
                net = self.net(input_bit)
                continue
            return ("cell", self.describe(source)), inverted


def chain_index(port, name):
    match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
    return int(match.group(1)) if match else None


def trace(connectivity, arguments):
    errors = connectivity.errors
    successors = {}
    predecessor = {}

    def link(source, sink, inverted):
        successors.setdefault(source, []).append((sink, inverted))

    # Follow every scan data pin back to its source
    for instance, (cell, pins) in connectivity.scan_flops.items():
        bits = pins.get(connectivity.scan_in_pin, [])
        source, inverted = connectivity.trace_back(bits[0] if bits else None)
        if source[0] == "flop":
            link(source, ("flop", instance), inverted)
            predecessor[instance] = source[1]
        elif source[0] == "port" and chain_index(source[1], arguments.scan_in) is not None:
            link(source, ("flop", instance), inverted)
        else:
            errors.append(f"scan data pin of {instance} is not on a chain: "
                          f"{source[0]} {source[1] or ''}".rstrip())

        # The scan enable must come from the scan enable port without inversion
        bits = pins.get(connectivity.scan_enable_pin, [])
        enable, inverted = connectivity.trace_back(bits[0] if bits else None)
        if enable != ("port", arguments.scan_enable) or inverted:
            errors.append(f"scan enable pin of {instance} is driven by {enable[0]} {enable[1] or ''}"
                          f"{' inverted' if inverted else ''}, not by {arguments.scan_enable}")

    # Clock gates must be open in shift
    for instance, (cell, pins) in connectivity.clock_gates.items():
        bits = pins.get(connectivity.scan_enable_pin, [])
        enable, inverted = connectivity.trace_back(bits[0] if bits else None)
        if enable != ("port", arguments.scan_enable) or inverted:
            errors.append(f"scan enable pin of clock gate {instance} is driven by {enable[0]} "
                          f"{enable[1] or ''}{' inverted' if inverted else ''}, not by {arguments.scan_enable}")

    # Follow every scan output back to its source
    scan_outs = {}
    for bit in connectivity.outputs:
        index = chain_index(bit, arguments.scan_out)
        if index is None:
            continue
        scan_outs[index] = bit
        source, inverted = connectivity.trace_back(bit)
        if source[0] == "flop" or (source[0] == "port" and chain_index(source[1], arguments.scan_in) is not None):
            link(source, ("port", bit), inverted)
        else:
            errors.append(f"{bit} is driven by {source[0]} {source[1] or ''}, not by a chain")

    for source, sinks in successors.items():
        if len(sinks) > 1:
            names = ", ".join(f"{kind} {name}" for (kind, name), _ in sinks)
            errors.append(f"{source[0]} {source[1]} feeds {len(sinks)} scan inputs: {names}")

    # Walk each chain from its scan input
    scan_ins = sorted(chain_index(bit, arguments.scan_in)
                      for bit, direction in arguments.ports.items()
                      if direction == "input" and chain_index(bit, arguments.scan_in) is not None)
    if not scan_ins:
        errors.append(f"the netlist has no {arguments.scan_in} port")
    chains = []
    visited = set()
    for index in scan_ins:
        node = ("port", f"{arguments.scan_in}[{index}]")
        flops = []
        inverted = False
        while True:
            sinks = successors.get(node, [])
            if not sinks:
                where = f"flop {node[1]}" if node[0] == "flop" else node[1]
                errors.append(f"chain {index} stops at {where}, which drives no scan input or scan_out")
                break
            (kind, name), step_inverted = sinks[0]
            inverted ^= step_inverted
            if kind == "port":
                if name != f"{arguments.scan_out}[{index}]":
                    errors.append(f"chain {index} ends at {name}, not at {arguments.scan_out}[{index}]")
                break
            if name in visited:
                errors.append(f"chain {index} runs into a loop at flop {name}")
                break
            visited.add(name)
            flops.append(name)
            node = (kind, name)
        if not flops:
            errors.append(f"chain {index} holds no scan flop")
        chains.append((index, flops, inverted))

    for index in scan_outs:
        if index not in scan_ins:
            errors.append(f"{arguments.scan_out}[{index}] has no {arguments.scan_in}[{index}]")

    # Every scan flop must lie on a chain; report stray ones by the segment or loop that holds them
    segments = {}
    for name in connectivity.scan_flops:
        if name in visited:
            continue
        node = name
        seen = [node]
        while node in predecessor and predecessor[node] not in visited:
            node = predecessor[node]
            if node in seen:
                node = min(seen[seen.index(node):])
                break
            seen.append(node)
        segments.setdefault(node, []).append(name)
    for head, members in segments.items():
        looped = head in predecessor and predecessor[head] not in visited
        if looped:
            errors.append(f"{len(members)} scan flops lie in or behind a loop through {head}")
        else:
            errors.append(f"{len(members)} scan flops from {head} on are on no chain from a scan input")
    return chains


def write_include(path, netlist_path, chains):
    lengths = ", ".join(str(len(flops)) for _, flops, _ in chains)
    inversions = ", ".join(str(int(inverted)) for _, _, inverted in chains)
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/scan_chains.py from {netlist_path}\n")
        out.write(f"localparam int ScanChains = {len(chains)};\n")
        out.write(f"localparam int ScanLength [ScanChains] = '{{{lengths}}};\n")
        out.write(f"localparam bit ScanInverted [ScanChains] = '{{{inversions}}};\n")
        out.write(f"localparam int ScanLongest = {max(len(flops) for _, flops, _ in chains)};\n")


def write_order(path, netlist_path, chains):
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/scan_chains.py from {netlist_path}\n")
        out.write("# chain position flop\n")
        for index, flops, _ in chains:
            for position, name in enumerate(flops):
                out.write(f"{index} {position} {name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell and macro")
    parser.add_argument("--top", default="edelweiss_mfd")
    parser.add_argument("--include", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--order", help="text file with every chain's flops in shift order")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in-pin", default="SCD")
    parser.add_argument("--scan-enable-pin", default="SCE")
    parser.add_argument("--buffers", default=DEFAULT_BUFFERS)
    parser.add_argument("--inverters", default=DEFAULT_INVERTERS)
    parser.add_argument("--flops", default=DEFAULT_FLOPS)
    parser.add_argument("--max-errors", type=int, default=20)
    arguments = parser.parse_args()

    try:
        print(f"scan_chains: reading {arguments.netlist}", flush=True)
        models = parse_models(arguments.models)
        netlist = parse_netlist(arguments.netlist, arguments.top)
        arguments.ports = netlist.ports
        print(f"scan_chains: {len(netlist.instances)} instances, {len(models)} cell models", flush=True)
        connectivity = Connectivity(netlist, models, arguments)
        chains = trace(connectivity, arguments)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    # Report the chains
    for index, flops, inverted in chains:
        ends = f"{flops[0]} ... {flops[-1]}" if flops else "no flop"
        print(f"scan_chains: chain {index} length {len(flops)}{' inverted' if inverted else ''} ({ends})")
    total = sum(len(flops) for _, flops, _ in chains)
    print(f"scan_chains: {len(chains)} chains, {total} of {len(connectivity.scan_flops)} scan flops, "
          f"{len(connectivity.clock_gates)} clock gates")
    if connectivity.spare_flops:
        print(f"scan_chains: {len(connectivity.spare_flops)} spare scan flops with every input tied and Q open, "
              f"on no chain, first {connectivity.spare_flops[0]}")

    errors = connectivity.errors
    if errors:
        for error in errors[:arguments.max_errors]:
            print(f"scan_chains: error: {error}")
        if len(errors) > arguments.max_errors:
            print(f"scan_chains: {len(errors) - arguments.max_errors} more errors")
        print(f"scan_chains: FAIL ({len(errors)} errors)")
        return 1

    if arguments.include:
        write_include(arguments.include, arguments.netlist, chains)
    if arguments.order:
        write_order(arguments.order, arguments.netlist, chains)
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
