#!/usr/bin/env python3
# Netlist faults for the gate-level checks
"""Write a copy of a gate-level netlist with one fault, to see a gate-level check fail."""

import argparse
import re
import sys


def find_instances(text, selector, order):
    match = re.fullmatch(r"(\d+):(\d+)", selector)
    if match:
        if not order:
            sys.exit(f"break_netlist: {selector} needs --order")
        for line in open(order):
            fields = line.split()
            if len(fields) == 3 and fields[0] == match.group(1) and fields[1] == match.group(2):
                return fields[2]
        sys.exit(f"break_netlist: no chain position {selector} in {order}")
    names = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE))
    found = sorted(name for name in names if re.search(selector, name))
    if len(found) != 1:
        sys.exit(f"break_netlist: {selector!r} matches {len(found)} instances")
    return found[0]


def instance_span(text, name):
    pattern = r"^(\s*\w+\s+)" + re.escape(name) + r"(?=\s*\()"
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        sys.exit(f"break_netlist: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_connection(text, span, pin):
    start, end = span
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"break_netlist: instance has no pin {pin}")
    return match.start(1), match.end(1)


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--order", help="chain order written by scripts/scan_chains.py")
    parser.epilog = ("FLOP is CHAIN:POSITION in the chain order, or a regular expression that matches "
                     "exactly one instance name.")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-scan", metavar="FLOP", help="tie the scan data pin of FLOP to 0")
    fault.add_argument("--swap-scan", nargs=2, metavar="FLOP", help="exchange the scan data pins of two flops")
    fault.add_argument("--tie-reset", metavar="FLOP", help="tie the reset pin of FLOP inactive")
    parser.add_argument("--scan-in-pin", default="SCD")
    parser.add_argument("--reset-pin", default="RESET_B")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # Apply the fault
    if arguments.cut_scan:
        name = find_instances(text, arguments.cut_scan, arguments.order)
        start, end = pin_connection(text, instance_span(text, name), arguments.scan_in_pin)
        print(f"break_netlist: {name} {arguments.scan_in_pin} {text[start:end].strip()} -> 1'b0")
        text = replace(text, [(start, end, "1'b0")])
    elif arguments.swap_scan:
        first, second = (find_instances(text, selector, arguments.order) for selector in arguments.swap_scan)
        if first == second:
            sys.exit("break_netlist: the two flops are one")
        first_pin = pin_connection(text, instance_span(text, first), arguments.scan_in_pin)
        second_pin = pin_connection(text, instance_span(text, second), arguments.scan_in_pin)
        first_net = text[first_pin[0]:first_pin[1]]
        second_net = text[second_pin[0]:second_pin[1]]
        print(f"break_netlist: {first} {arguments.scan_in_pin} {first_net.strip()} <-> "
              f"{second} {arguments.scan_in_pin} {second_net.strip()}")
        text = replace(text, [(*first_pin, second_net), (*second_pin, first_net)])
    else:
        name = find_instances(text, arguments.tie_reset, arguments.order)
        start, end = pin_connection(text, instance_span(text, name), arguments.reset_pin)
        print(f"break_netlist: {name} {arguments.reset_pin} {text[start:end].strip()} -> 1'b1")
        text = replace(text, [(start, end, "1'b1")])

    with open(arguments.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
