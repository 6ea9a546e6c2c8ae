#!/usr/bin/env python3
# Supply grid faults
"""Copy a routed DEF with one supply grid fault at a time and check that the grid comparison catches each."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
COMPARE = os.path.join(HERE, "..", "scripts", "compare_grid.py")
STRIPE = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (\S+) )(\d+)( \+ SHAPE (\S+) )\( (\d+) (\d+) \) \( (\d+) (\d+) \)(\s*)$")
VIA = re.compile(r"^\s*NEW \S+ 0 \+ SHAPE \S+ \( \d+ \d+ \) (\S+)\s*$")


def fail(message):
    print(f"break grid: FAIL, {message}")
    sys.exit(1)


def survey(path):
    """Line numbers and text of the statements that the faults change."""
    found = {"stripes": [], "vias": [], "definitions": {}}
    section = None
    with open(path, encoding="latin-1") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif words[0] == "UNITS":
                found["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                found["die"] = (number, line)
            elif section == "VIAS" and words[0] == "-":
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                found["definitions"][words[1]] = (number, line, layers.groups() if layers else ())
            elif section == "SPECIALNETS" and STRIPE.match(line):
                found["stripes"].append((number, line))
            elif section == "SPECIALNETS" and VIA.match(line):
                found["vias"].append((number, line))
            elif words[0] == "NETS":
                break
    for key in ("units", "die"):
        if key not in found:
            fail(f"{path} has no {key.upper()}")
    return found


def first(lines, test, what):
    for number, line in lines:
        if test(line):
            return number, line
    fail(f"no {what} in the DEF")


def move_strap(line, step):
    match = STRIPE.match(line)
    head, width, middle = match.group(1), match.group(3), match.group(4)
    x1, y1, x2, y2 = (int(match.group(index)) for index in range(6, 10))
    if x1 == x2:
        x1, x2 = x1 + step, x2 + step
    else:
        y1, y2 = y1 + step, y2 + step
    return f"{head}{width}{middle}( {x1} {y1} ) ( {x2} {y2} ){match.group(10)}"


def set_width(line, width):
    match = STRIPE.match(line)
    return line[:match.start(3)] + str(width) + line[match.end(3):]


def shorthand(line):
    """The same stripe from its other end, with '*' for the coordinate that stays."""
    match = STRIPE.match(line)
    if not match:
        return line
    x1, y1, x2, y2 = (match.group(index) for index in range(6, 10))
    second = f"( * {y1} )" if x1 == x2 else f"( {x1} * )" if y1 == y2 else f"( {x1} {y1} )"
    return f"{match.group(1)}{match.group(3)}{match.group(4)}( {x2} {y2} ) {second}{match.group(10)}"


def faults(found):
    """Each case as (name, what it does, {line number: new text or None}, text that the check must print)."""
    units = found["units"]
    definitions = found["definitions"]
    stripes = found["stripes"]

    # Pick the statements to change
    strap = first(stripes, lambda line: STRIPE.match(line).group(2) == "TopMetal1", "TopMetal1 stripe")
    via = first(found["vias"], lambda line: "TopVia1" in definitions.get(VIA.match(line).group(1), (0, "", ()))[2],
                "TopVia1 via")
    via_name = VIA.match(via[1]).group(1)
    metal5 = [item for item in stripes if STRIPE.match(item[1]).group(2) == "Metal5"]
    widened = first(metal5, lambda line: True, "Metal5 stripe")
    deleted = first(metal5, lambda line: line.lstrip().startswith("NEW") and line != widened[1], "second Metal5 stripe")
    rail = first(stripes, lambda line: STRIPE.match(line).group(5) == "FOLLOWPIN", "follow-pin rail")
    die_number, die_line = found["die"]
    definition_number, definition_line, _ = definitions[via_name]
    width = int(STRIPE.match(widened[1]).group(3))

    # Describe every case
    die = re.match(r"^(\s*DIEAREA \( -?\d+ -?\d+ \) \( )(\d+)( .*)$", die_line, re.DOTALL)
    if not die:
        fail("DIEAREA is not a rectangle")
    enclosure = re.search(r"ENCLOSURE (\d+)", definition_line)
    if not enclosure:
        fail(f"via {via_name} has no ENCLOSURE")
    return [
        ("topmetal1_moved", f"TopMetal1 strap at line {strap[0]} moved by 1 um",
         {strap[0]: move_strap(strap[1], units)}, "1 shape missing and 1 extra"),
        ("via_removed", f"via {via_name} at line {via[0]} removed", {via[0]: None}, "1 shape missing and 0 extra"),
        ("width_changed", f"Metal5 strap at line {widened[0]} narrowed from {width} to {width - 200}",
         {widened[0]: set_width(widened[1], width - 200)},
         "1 shape missing and 1 extra"),
        ("metal5_deleted", f"Metal5 strap at line {deleted[0]} deleted", {deleted[0]: None},
         "1 shape missing and 0 extra"),
        ("via_definition", f"first enclosure of via {via_name} grown by 10 nm",
         {definition_number: definition_line[:enclosure.start(1)] + str(int(enclosure.group(1)) + 10)
          + definition_line[enclosure.end(1):]}, f"via {via_name} defined differently"),
        ("die_area", "die 1 um wider",
         {die_number: die.group(1) + str(int(die.group(2)) + units) + die.group(3)}, "die area differs"),
        ("unknown_shape", f"rail at line {rail[0]} with the shape type RAIL",
         {rail[0]: rail[1].replace("+ SHAPE FOLLOWPIN", "+ SHAPE RAIL")}, "unparsed statement"),
    ]


def write_copy(source, target, changes):
    with open(source, encoding="latin-1") as stream, open(target, "w", encoding="latin-1") as out:
        for number, line in enumerate(stream, 1):
            if number in changes:
                line = changes[number]
                if line is None:
                    continue
            out.write(line)


def run_compare(reference, design, folder):
    started = time.time()
    result = subprocess.run([sys.executable, COMPARE, "--reference", reference, "--design", design,
                             "--report", os.path.join(folder, "compare.rpt")], capture_output=True, text=True)
    with open(os.path.join(folder, "compare.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    return result.returncode, result.stdout, lines[-1] if lines else "(no output)", time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="original", default="/var/cache/edelweiss-build/release/1.2/build/route/route.def")
    parser.add_argument("--out", default="/var/cache/edelweiss-build/grid_faults")
    parser.add_argument("--keep", action="store_true", help="keep the faulty DEFs")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.original):
        fail(f"no DEF {arguments.original}")

    print(f"break grid: surveying {arguments.original}")
    found = survey(arguments.original)
    cases = faults(found)

    # Add a copy that writes the stripes another way and must still pass
    control = {number: shorthand(line) for number, line in found["stripes"]}
    cases.append(("stripes_rewritten", f"{len(control)} stripes written from their other end with '*'", control, None))

    missed = []
    for name, what, changes, expected in cases:
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        design = os.path.join(folder, "route.def")
        write_copy(arguments.original, design, changes)
        code, output, verdict, seconds = run_compare(arguments.original, design, folder)
        if not arguments.keep:
            os.remove(design)
        if expected is None:
            outcome = "passed" if code == 0 and verdict.startswith("compare grid: PASS") else "FALSE ALARM"
        elif code == 1 and verdict.startswith("compare grid: FAIL") and expected in output:
            outcome = "caught"
        else:
            outcome = "MISSED"
        if outcome not in ("caught", "passed"):
            missed.append(name)
        print(f"break grid: {name}: {what}: {outcome} ({seconds:.1f} s)")
        print(f"  {verdict}")

    if missed:
        print(f"break grid: FAIL, {len(missed)} of {len(cases)} cases wrong: {', '.join(missed)}")
        return 1
    print(f"break grid: PASS, {len(cases) - 1} faults caught and the rewritten copy passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
