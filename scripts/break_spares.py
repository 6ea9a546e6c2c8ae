#!/usr/bin/env python3
# Spare cell faults
"""Write a copy of a routed netlist or SPEF with one fault near the spare cells, to see a check fail."""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "").strip()


def find_instance(names, selector):
    found = sorted({name for name in names if re.search(selector, unescape(name))})
    if len(found) != 1:
        sys.exit(f"break_spares: {selector!r} matches {len(found)} instances")
    return found[0]


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"(?=\s*\()", text, re.MULTILINE)
    if not match:
        sys.exit(f"break_spares: no instance {unescape(name)}")
    return match.end(), text.index(");", match.end()) + 2


def pin_connection(text, name, pin):
    """Return the span of a pin's connection, or an empty span after the opening parenthesis if it has none."""
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if match:
        return match.start(1), match.end(1)
    opening = text.index("(", start) + 1
    return opening, opening


def connect(text, name, pin, value):
    start, end = pin_connection(text, name, pin)
    old = unescape(text[start:end]) or "open"
    print(f"break_spares: {unescape(name)} {pin} {old} -> {unescape(value) or 'open'}")
    if start == end:
        return text[:start] + f".{pin}({value}), " + text[end:]
    return text[:start] + value + text[end:]


def net_on(text, name, pin):
    start, end = pin_connection(text, name, pin)
    if start == end or not text[start:end].strip():
        sys.exit(f"break_spares: {unescape(name)} {pin} is open")
    return text[start:end]


def break_netlist(arguments):
    text = open(arguments.input).read()
    names = re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE)
    spare = find_instance(names, arguments.spare)

    # Change one or two pin connections
    if arguments.tie_clock:
        flop = find_instance(names, arguments.tie_clock)
        return connect(text, flop, "CLK", net_on(text, spare, "CLK"))
    if arguments.spare_input:
        pin, selector = arguments.spare_input
        flop = find_instance(names, selector)
        return connect(text, spare, pin, net_on(text, flop, "Q"))
    if arguments.open_input:
        return connect(text, spare, arguments.open_input, "")
    if arguments.open_output:
        return connect(text, find_instance(names, arguments.open_output), "Q", "")
    if arguments.take_output:
        flop = find_instance(names, arguments.take_output)
        net = net_on(text, flop, "Q")
        return connect(connect(text, flop, "Q", ""), spare, "Q", net)
    sys.exit("break_spares: a netlist takes --tie-clock, --spare-input, --open-input, --open-output or --take-output")


def break_spef(arguments):
    if not arguments.drop_net:
        sys.exit("break_spares: a SPEF takes --drop-net")
    text = open(arguments.input).read()

    # Find the instance in the name map, then the net section whose driver is its Q
    header_end = text.index("*D_NET ")
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:header_end], re.MULTILINE))
    flop = find_instance(names.values(), arguments.drop_net)
    index = next(key for key, name in names.items() if name == flop)
    driver = re.compile(r"^\*I " + re.escape(index) + r":Q O ", re.MULTILINE)
    position = header_end
    while True:
        end = text.find("*END", position)
        if end < 0:
            sys.exit(f"break_spares: no net section with {unescape(flop)}/Q as its driver")
        end += len("*END\n")
        if driver.search(text, position, end):
            break
        position = end
    net = text[position:end].split()[1]
    print(f"break_spares: parasitics of the net on {unescape(flop)}/Q ({unescape(names.get(net, net))}) dropped")
    return text[:position] + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input", help="routed netlist (.v) or parasitics (.spef)")
    parser.add_argument("output")
    parser.add_argument("--spare", default=r"^spare_000_flop$", help="the spare flop, as a regular expression")
    parser.epilog = "FLOP is a regular expression that matches exactly one instance name."
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie-clock", metavar="FLOP", help="move the clock pin of FLOP to the spare's tie net")
    fault.add_argument("--spare-input", nargs=2, metavar=("PIN", "FLOP"),
                       help="move PIN of the spare to the net on the Q of FLOP")
    fault.add_argument("--open-input", metavar="PIN", help="leave PIN of the spare unconnected")
    fault.add_argument("--open-output", metavar="FLOP", help="leave the Q of FLOP unconnected")
    fault.add_argument("--take-output", metavar="FLOP",
                       help="move the net on the Q of FLOP to the Q of the spare, leaving FLOP's Q open")
    fault.add_argument("--drop-net", metavar="FLOP", help="drop the parasitics of the net on the Q of FLOP")
    arguments = parser.parse_args()

    if arguments.input.endswith(".spef"):
        text = break_spef(arguments)
    else:
        text = break_netlist(arguments)
    with open(arguments.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
