#!/usr/bin/env python3
# Hand-off GDS of one level

import argparse
import re
import sys

import klayout.db as db

# ASAP7 stream layers, as in the platform's layer map
METALS = {f"M{index}": number for index, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
BOUNDARY = db.LayerInfo(100, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


# Read an SRAM's LEF into a layout of its own
def read_abstract(lef):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_lef_pins = True
    options.lefdef_config.produce_obstructions = True
    layout.read(lef, options)
    return layout


# Draw an abstract into the empty cell of the same name
# Pins go on the metal and its pin and label datatypes, and the outline on the boundary layer.
# The obstructions cover every pin on M4, so they stay in the LEF, where the router reads them.
def fill_cell(layout, target, abstract, source):
    counts = {"pins": 0, "labels": 0, "left out": 0}
    for index in abstract.layer_indexes():
        name = abstract.get_info(index).name
        shapes = source.shapes(index)
        if shapes.is_empty():
            continue
        if name == "OUTLINE":
            for shape in shapes.each():
                target.shapes(layout.layer(BOUNDARY)).insert(shape.dbox)
            continue
        metal, _, purpose = name.partition(".")
        if metal not in METALS or purpose not in ("PIN", "LABEL"):
            counts["left out"] += shapes.size()
            continue
        if purpose == "PIN":
            for datatype in (0, PIN_DATATYPE):
                layer = layout.layer(db.LayerInfo(METALS[metal], datatype))
                for shape in shapes.each():
                    if shape.is_box() or shape.is_polygon() or shape.is_path():
                        target.shapes(layer).insert(shape.dpolygon)
            counts["pins"] += shapes.size()
        else:
            layer = layout.layer(db.LayerInfo(METALS[metal], LABEL_DATATYPE))
            for shape in shapes.each():
                if shape.is_text():
                    target.shapes(layer).insert(shape.dtext)
                    counts["labels"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the level's GDS as the flow streams it")
    parser.add_argument("--partition-gds", nargs="*", default=[], help="hardened partitions to merge in")
    parser.add_argument("--sram-lef", nargs="*", default=[], help="LEF abstracts of the SRAMs")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty, such as fake.*")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the level
    layout = db.Layout()
    print(f"reading {arguments.gds}", flush=True)
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        sys.exit(f"handoff_gds: no cell {arguments.top} in {arguments.gds}")

    # Merge the partitions, replacing the copies that the flow streamed
    for gds in arguments.partition_gds:
        print(f"merging {gds}", flush=True)
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(gds, options)

    # Draw the SRAM abstracts
    for lef in arguments.sram_lef:
        abstract = read_abstract(lef)
        for source in abstract.each_cell():
            if not layout.has_cell(source.name):
                print(f"{source.name}: not used in {arguments.top}")
                continue
            target = layout.cell(source.name)
            if not target.bbox().empty():
                print(f"{source.name}: has a layout already, kept")
                continue
            counts = fill_cell(layout, target, abstract, source)
            print(f"{source.name}: {counts['pins']} pin shapes and {counts['labels']} labels from {lef}, "
                  f"{counts['left out']} obstruction shapes left in the LEF")

    # Check that no empty cell is left under the top
    top = layout.cell(arguments.top)
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).bbox().empty()
                    and not (arguments.allow_empty and re.fullmatch(arguments.allow_empty, layout.cell(index).name))})
    if empty:
        sys.exit(f"handoff_gds: empty cells under {arguments.top}: {' '.join(empty)}")

    # Write GDS whatever the file name, since make writes a temporary name first
    print(f"writing {arguments.out}", flush=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.out, options)
    box = top.dbbox()
    print(f"{arguments.top}: {box.width():.3f} x {box.height():.3f} um, "
          f"{len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
