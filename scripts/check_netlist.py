#!/usr/bin/env python3
# Hand-off netlist check
"""Check a flat hand-off netlist: one module, so that macros stay black boxes, no instance of the cells left out,
and, against another netlist of the same layout, the same ports, instances and connections."""

import argparse
import fnmatch
import re
import sys


def read_netlist(path):
    """Modules, ports as (direction, name, range), and instances as name -> (cell, {pin: (nets)})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.MULTILINE)
    if not modules:
        sys.exit(f"check_netlist: FAIL, no module in {path}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire"):
            if words[0] != "wire":
                ports.add((words[0], words[-1], " ".join(words[1:-1])))
            continue
        if words[0] in ("endmodule", "module"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            sys.exit(f"check_netlist: FAIL, cannot read '{statement[:100]}' in {path}")
        cell, name, connections = match.groups()
        name = name.strip()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pins[pin] = tuple(net.strip() for net in nets.strip().strip("{}").split(","))
        if name in instances:
            sys.exit(f"check_netlist: FAIL, instance {name} twice in {path}")
        instances[name] = (cell, pins)
    return modules, ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--left-out", default="sg13g2_fill_*,sg13g2_decap_*",
                        help="comma-separated cell patterns that must not be instantiated")
    parser.add_argument("--same-as", help="another netlist of the same layout")
    arguments = parser.parse_args()

    problems = []
    modules, ports, instances = read_netlist(arguments.netlist)
    cells = sorted({cell for cell, _ in instances.values()})
    print(f"check_netlist: {arguments.netlist}, {len(ports)} port declarations, {len(instances)} instances of "
          f"{len(cells)} cells")
    if modules != [arguments.top]:
        problems.append(f"modules {', '.join(modules)}, where only {arguments.top} may stand")
    for pattern in arguments.left_out.split(","):
        found = [cell for cell in cells if fnmatch.fnmatch(cell, pattern)]
        if found:
            count = sum(1 for cell, _ in instances.values() if cell in found)
            problems.append(f"{count} instances of {', '.join(found)}")

    # Compare ports, instances and every pin's nets
    if arguments.same_as:
        _, other_ports, other_instances = read_netlist(arguments.same_as)
        if ports != other_ports:
            problems.append(f"ports differ: {sorted(ports ^ other_ports)[:5]}")
        only_here = sorted(set(instances) - set(other_instances))
        only_there = sorted(set(other_instances) - set(instances))
        if only_here or only_there:
            problems.append(f"{len(only_here)} instances only in {arguments.netlist} {only_here[:3]}, "
                            f"{len(only_there)} only in {arguments.same_as} {only_there[:3]}")
        changed = [name for name in instances if name in other_instances and instances[name] != other_instances[name]]
        for name in changed[:5]:
            problems.append(f"{name} differs: {instances[name]} against {other_instances[name]}")
        if len(changed) > 5:
            problems.append(f"{len(changed) - 5} more instances differ")
        connections = sum(len(pins) for _, pins in instances.values())
        print(f"check_netlist: {len(instances) - len(changed) - len(only_here)} instances with {connections} pin "
              f"connections compared with {arguments.same_as}")

    for problem in problems:
        print(f"check_netlist: FAIL {problem}")
    if problems:
        print(f"check_netlist: FAIL, {len(problems)} problems in {arguments.netlist}")
        return 1
    print(f"check_netlist: PASS {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
