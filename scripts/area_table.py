#!/usr/bin/env python3
"""Standard-cell area of a placed or routed layout by class, and its utilization of the core

With --utilization and --aspect it checks the routed design against those bands and exits 1 if either is missed.

Reads the layout's DEF and the cells' LEF sizes. Utilization is the standard-cell and SRAM area over the core
area, as the specification defines it; filler cells are not counted. Every instance falls in exactly one class,
by its cell and by the name that the stage which made it gives it:

  fill            sg13g2_fill_*, sg13g2_decap_* (not counted in the utilization)
  ties            sg13g2_tiehi, sg13g2_tielo
  spares          spare_*
  clock gates     sg13g2_slgcp_*, sg13g2_lgcp_*, their leaf copies included
  clock tree      buffers of the trunk, the tree builder, the balancing, the SRAM clock and the gates' leaves
  hold            hold* (hold repair), by the kind of pin that each chain of them pads
  repair          rebuffer*, load_slew*, fanout*, max_cap*, split*, wire*, remap* (timing and design repair), and
                  scan_enable_* (the scan enable tree built at placement)
  port buffers    input*, output* on a port's net, scan_in_buffer_*
  flip-flops      sg13g2_sdf*, by cell
  logic           every other cell, by unit
A cell of logic whose name gives no unit takes the unit of a register or named cell that it connects to, found
by walking the nets outward from the named cells; 'unresolved' counts what no walk reaches.
"""

import argparse
import collections
import re
import sys
from pathlib import Path


def fail(message):
    print(f"area table: FAIL, {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not sizes:
        fail(f"no cell size in {', '.join(map(str, paths))}")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))
    die = re.search(r"^DIESIZE|^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die or die.group(1) is None:
        fail(f"{path} has no rectangular DIEAREA")
    die = [int(v) / dbu for v in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"{path} has no ROW lines")
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    instances = {}
    for entry in components.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"cannot read the component entry '{entry.strip()[:80]}'")
        instances[words[1].replace("\\", "")] = words[2]
    if len(instances) != int(components.group(1)):
        fail(f"read {len(instances)} components, the DEF declares {components.group(1)}")
    nets = {}
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    for entry in section.group(2).split(";\n"):
        head = re.match(r"\s*- (\S+)(.*?)(?:\+ ROUTED|\+ USE|\Z)", entry, re.S)
        if not head:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
        nets[head.group(1).replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in pins]
    return dbu, die, rows, instances, nets


CLOCK_TREE = re.compile(r"^(clkbuf_|clock_band_|clock_balance_|clock_root|clock_trunk|sram_clock_buffer_|clkload)")
REPAIR = re.compile(r"^(rebuffer|load_slew|fanout|max_cap|split|wire|remap|gate_clone|clone)\d*")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_in_buffer_)")
SRAM_PIN_KINDS = (("address", re.compile(r"^[AB]_ADDR")), ("write data", re.compile(r"^[AB]_DIN")),
                  ("bit mask", re.compile(r"^[AB]_BM")), ("enables", re.compile(r"^[AB]_(MEN|WEN|REN)")),
                  ("BIST", re.compile(r"^[AB]_BIST")))


def classify(name, cell):
    if cell.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return "fill", None
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties", None
    if name.startswith("spare_"):
        return "spares", None
    if cell.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
        return "clock gates", None
    if CLOCK_TREE.match(name) or name.endswith("_drive"):
        return "clock tree", None
    if name.startswith("hold"):
        return "hold", None
    if REPAIR.match(name):
        return "repair", REPAIR.match(name).group(1)
    if name.startswith("scan_enable_"):
        return "repair", "scan enable tree"
    if PORT_BUFFER.match(name):
        return "port buffers", None
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
        return "flip-flops", cell
    return "logic", None


def unit_of(name):
    if name.startswith("_") or "." not in name:
        return None
    unit = name.split(".")[0]
    return re.sub(r"\\?\[\d+\\?\]", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="placed or routed DEF")
    parser.add_argument("--lef", required=True, type=Path, nargs="+", help="cell and SRAM LEFs")
    parser.add_argument("--title", default="", help="run and commit that made the layout")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a planned core to state the utilization in as well")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("MIN", "MAX"),
                        help="check the utilization in percent against this band")
    parser.add_argument("--aspect", nargs=2, type=float, metavar=("MIN", "MAX"),
                        help="check the die's aspect, width over height, against this band")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    dbu, die, rows, instances, nets = read_def(args.def_path)
    missing = sorted({cell for cell in instances.values() if cell not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    # The core is the rows' bounding box
    x0 = min(int(r[0]) for r in rows) / dbu
    y0 = min(int(r[1]) for r in rows) / dbu
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / dbu
    y1 = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / dbu
    # Rows are cut under the SRAMs, so take the die less its margins from the lowest and leftmost row
    core_w = die[2] - 2 * x0
    core_h = die[3] - 2 * y0
    if x1 - x0 > core_w + 1e-6 or y1 - y0 > core_h + 1e-6:
        fail("rows reach past the core derived from the die and its margins")

    # Pin directions: an instance pin that drives its net is its cell's output
    loads_of = collections.defaultdict(list)
    on_net = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            on_net[inst].append(net)

    classes = collections.OrderedDict()
    detail = collections.defaultdict(lambda: collections.Counter())
    detail_area = collections.defaultdict(lambda: collections.Counter())
    sram_area = 0.0
    srams = 0
    cls_of = {}
    for name, cell in instances.items():
        area = sizes[cell]
        if cell.startswith("RM_"):
            sram_area += area
            srams += 1
            cls_of[name] = ("SRAM", None)
            continue
        cls, sub = classify(name, cell)
        cls_of[name] = (cls, sub)
        count, total = classes.get(cls, (0, 0.0))
        classes[cls] = (count + 1, total + area)
        if sub:
            detail[cls][sub] += 1
            detail_area[cls][sub] += area
    if srams != 8:
        fail(f"expected 8 SRAMs, found {srams}")

    # Hold chains: walk each hold cell's output forward through hold cells to the pins that it pads
    def pad_kind(name, seen=0):
        for net in on_net[name]:
            pins = nets[net]
            if (name, "X") not in pins:
                continue
            kinds = []
            for inst, pin in pins:
                if inst == name:
                    continue
                if inst == "PIN":
                    kinds.append("ports")
                elif instances.get(inst, "").startswith("RM_"):
                    kinds.append("SRAM " + next((k for k, p in SRAM_PIN_KINDS if p.match(pin)), "other pins"))
                elif inst.startswith("hold") and seen < 40:
                    kinds.append(pad_kind(inst, seen + 1))
                elif instances.get(inst, "").startswith("sg13g2_sdf"):
                    kinds.append("register " + {"D": "data", "SCD": "scan data", "SCE": "scan enable"}.get(pin, pin))
                else:
                    kinds.append("logic")
            return collections.Counter(kinds).most_common(1)[0][0] if kinds else "unloaded"
        return "unloaded"

    for name, cell in instances.items():
        if cls_of[name][0] == "hold":
            kind = pad_kind(name)
            detail["hold"][kind] += 1
            detail_area["hold"][kind] += sizes[cell]

    # Logic by unit: named cells give their unit, the rest take a neighbour's
    unit = {}
    for name in instances:
        if cls_of[name][0] in ("logic", "flip-flops", "repair"):
            found = unit_of(name)
            if found:
                unit[name] = found
    frontier = list(unit)
    while frontier:
        following = []
        for name in frontier:
            for net in on_net[name]:
                for inst, _ in nets[net]:
                    if inst in instances and inst not in unit and cls_of[inst][0] in ("logic", "repair"):
                        unit[inst] = unit[name]
                        following.append(inst)
        frontier = following
    for name, cell in instances.items():
        if cls_of[name][0] == "logic":
            key = unit.get(name, "unresolved")
            detail["logic"][key] += 1
            detail_area["logic"][key] += sizes[cell]

    cell_area = sum(total for cls, (count, total) in classes.items() if cls != "fill")
    core_area = core_w * core_h
    title = f" ({args.title})" if args.title else ""
    print(f"Standard-cell area by class{title}")
    print(f"  layout {args.def_path}")
    print(f"  {'class':<34} {'cells':>8} {'um2':>12} {'share':>7}")
    order = ["flip-flops", "clock gates", "clock tree", "hold", "repair", "port buffers", "spares", "ties",
             "logic", "fill"]
    for cls in order:
        if cls not in classes:
            continue
        count, total = classes[cls]
        share = "" if cls == "fill" else f"{100 * total / cell_area:6.2f}%"
        print(f"  {cls:<34} {count:>8} {total:>12.1f} {share:>7}")
        for sub, n in sorted(detail[cls].items(), key=lambda item: -detail_area[cls][item[0]]):
            print(f"    {sub:<32} {n:>8} {detail_area[cls][sub]:>12.1f}")
    print(f"  {'standard cells, fill aside':<34} {sum(c for k, (c, t) in classes.items() if k != 'fill'):>8} "
          f"{cell_area:>12.1f}")
    print(f"  {'SRAMs':<34} {srams:>8} {sram_area:>12.1f}")
    print(f"  core {core_w:.2f} x {core_h:.2f} um = {core_area:.0f} um2, die {die[2] - die[0]:.2f} x "
          f"{die[3] - die[1]:.2f} um = {(die[2] - die[0]) * (die[3] - die[1]):.0f} um2")
    print(f"  utilization {100 * (cell_area + sram_area) / core_area:.2f}%")
    if args.core:
        planned = args.core[0] * args.core[1]
        print(f"  in a core of {args.core[0]:.2f} x {args.core[1]:.2f} um: "
              f"{100 * (cell_area + sram_area) / planned:.2f}%")

    # Bands of the routed design
    failed = False
    if args.utilization:
        low, high = args.utilization
        utilization = 100 * (cell_area + sram_area) / core_area
        verdict = "PASS" if low <= utilization <= high else "FAIL"
        failed |= verdict == "FAIL"
        print(f"utilization: {verdict}, {utilization:.2f}% of the core, band {low:.1f} to {high:.1f}%")
    if args.aspect:
        low, high = args.aspect
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        verdict = "PASS" if low <= aspect <= high else "FAIL"
        failed |= verdict == "FAIL"
        print(f"aspect: {verdict}, die {aspect:.3f}:1, band {low:.2f} to {high:.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
