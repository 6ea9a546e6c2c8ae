#!/usr/bin/env python3
# GDS of the routed block

import argparse
import os
import sys

import klayout.db as db

# The layer map is the kit's own stream table for KLayout's LEF/DEF reader
# (libs.tech/klayout/tech/sg13g2.map of the IHP SG13G2 PDK). It sends routing, special routing, vias and pin
# shapes to datatype 0, pin shapes also to datatype 2 and pin names to datatype 25 of each metal, which are the
# pin and text layers of the kit's LVS deck (libs.tech/klayout/tech/lvs/rule_decks/layers_definitions.lvs).
PIN_DATATYPE = 2
TEXT_DATATYPE = 25
VIA_PREFIX = "VIA_"
DEF_KEYWORDS = {"(", ")", ";", "+", "NEW", "RECT", "DO", "MASK", "VIRTUAL", "POLYGON"}


def fail(message):
    print(f"gds: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    """Design name, components by master, pin names and the vias of the wiring, read in one pass."""
    design = None
    masters = {}
    pins = []
    vias = set()
    section = None
    statement = []
    previous = None
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DESIGN" and len(tokens) > 1:
                    design = tokens[1]
                elif tokens[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = tokens[0]
                    statement = []
                    previous = None
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue

            # Name a via wherever a name follows the closing bracket of a point
            if section in ("NETS", "SPECIALNETS"):
                for token in tokens:
                    if previous == ")" and token not in DEF_KEYWORDS and not token.startswith("("):
                        vias.add(token)
                    previous = token
                continue

            for token in tokens:
                if token != ";":
                    statement.append(token)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    fail(f"unreadable {section} statement {' '.join(statement[:4])}")
                if section == "COMPONENTS":
                    masters[statement[2]] = masters.get(statement[2], 0) + 1
                else:
                    pins.append(statement[1])
                statement = []
    return design, masters, pins, vias


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Insist on every input, because the reader drops a missing LEF's vias with a warning alone
    for path in [args.def_file, args.map] + args.lef + args.gds:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty input {path}")

    # Read the kit's cell layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append((path, library))
        print(f"gds: {library.cells()} cells in {path}")

    # Read the DEF with the abstracts, taking every cell's layout from the GDS files and none from LEF
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layouts = [library for _, library in libraries]
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.create_other_layers = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    design, masters, pins, vias = read_def(args.def_file)
    if design is None or not layout.has_cell(design):
        fail(f"the DEF's design {design} is not a cell of the layout")
    top = layout.cell(design)

    # Count the placed instances of each master
    if not masters:
        fail("the DEF has no components")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    print(f"gds: {sum(masters.values())} components of {len(masters)} masters in {args.def_file}")

    # Check that every master has a layout from the kit's GDS, with all its cells, in each of its places
    missing = []
    for name, count in sorted(masters.items()):
        sources = [(path, library) for path, library in libraries if library.has_cell(name)]
        if not sources:
            missing.append(f"{name} ({count} instances) has no GDS")
            continue
        cell = layout.cell(name) if layout.has_cell(name) else None
        source = sources[0][1].cell(name)
        if cell is None or cell.is_ghost_cell() or cell.is_empty():
            missing.append(f"{name} is empty in the merged layout")
        elif cell.dbbox() != source.dbbox() or len(cell.called_cells()) != len(source.called_cells()):
            missing.append(f"{name} differs from its layout in {sources[0][0]}")
        elif placed.get(name, 0) != count:
            missing.append(f"{name} is placed {placed.get(name, 0)} times, the DEF has {count}")
    if missing:
        for line in missing:
            print(f"gds: {line}")
        fail(f"{len(missing)} of {len(masters)} masters without a correct layout")
    print(f"gds: every master has its layout ({len(libraries)} GDS files)")

    # Check that every via of the wiring was built, since a via that the LEF defines is lost without it
    lost = sorted(name for name in vias
                  if not layout.has_cell(VIA_PREFIX + name) or layout.cell(VIA_PREFIX + name).is_empty())
    if lost:
        fail(f"{len(lost)} of {len(vias)} vias have no layout: {' '.join(lost[:10])}")
    print(f"gds: all {len(vias)} vias of the wiring are drawn")

    # Check that every port's name lies on its pin shape, drawn and on the pin layer
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != TEXT_DATATYPE:
            continue
        pin_layer = layout.find_layer(info.layer, PIN_DATATYPE)
        metal_layer = layout.find_layer(info.layer, 0)
        pin_shapes = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()
        metal_shapes = db.Region(top.shapes(metal_layer)) if metal_layer is not None else db.Region()
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            spot = db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
            on_pin = not spot.interacting(pin_shapes).is_empty()
            on_metal = not spot.interacting(metal_shapes).is_empty()
            labels.setdefault(text.string, []).append((info.layer, on_pin and on_metal))
    unlabelled = [pin for pin in pins if not any(good for _, good in labels.get(pin, []))]
    if unlabelled:
        fail(f"{len(unlabelled)} of {len(pins)} ports have no label on a pin shape: {' '.join(unlabelled[:10])}")
    print(f"gds: all {len(pins)} ports are labelled on their pin shapes")

    # Write the top cell and all below it
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}, {os.path.getsize(args.out) / 1e6:.1f} MB, "
          f"{len(top.called_cells())} cells under {design}")


if __name__ == "__main__":
    main()
