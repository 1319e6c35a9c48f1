#!/usr/bin/env python3
"""Compare two GDS files of the top cell by cell, leaving out the named cells.

Each cell found in either file, except those given by --skip, must hold the same merged
geometry and the same texts on each layer and the same instances (child, transformation and
array), so a top whose only change is a hardened block's own layout passes. Geometry is
compared merged because the flow's stream of the top draws each cell's shapes twice where
the block's GDS brings its own copy of the cell. Exit 0 when equal, 1 with the cells
that differ, 2 when a file can't be read.
"""

import argparse
import sys

import klayout.db as db


def cell_content(layout, cell):
    """Merged geometry and distinct texts of each layer, and the instances"""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if cell.shapes(index).is_empty():
            continue
        region = db.Region(cell.shapes(index))
        region.merge()
        texts = sorted({str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts)})
        shapes[(info.layer, info.datatype)] = (region, texts)
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} "
                       f"{instance.na}x{instance.nb} {instance.da} {instance.db}"
                       for instance in cell.each_inst())
    return shapes, instances


def same_content(first, second):
    first_shapes, first_instances = first
    second_shapes, second_instances = second
    if first_instances != second_instances or set(first_shapes) != set(second_shapes):
        return False
    for layer, (region, texts) in first_shapes.items():
        other_region, other_texts = second_shapes[layer]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells whose content may differ")
    arguments = parser.parse_args()
    layouts = []
    for path in (arguments.reference, arguments.candidate):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"compare gds: FAIL: {path}: {error}")
            return 2
        layouts.append(layout)
    reference, candidate = layouts
    names = {cell.name for cell in reference.each_cell()} | {cell.name for cell in candidate.each_cell()}
    differ = []
    compared = 0
    for name in sorted(names - set(arguments.skip)):
        if not reference.has_cell(name) or not candidate.has_cell(name):
            differ.append(f"{name}: only in {'the candidate' if candidate.has_cell(name) else 'the reference'}")
            continue
        if not same_content(cell_content(reference, reference.cell(name)), cell_content(candidate, candidate.cell(name))):
            differ.append(f"{name}: shapes or instances differ")
        compared += 1
    if differ:
        for line in differ[:40]:
            print(f"compare gds: {line}")
        print(f"compare gds: FAIL: {len(differ)} of {len(names)} cells differ between {arguments.reference} "
              f"and {arguments.candidate}")
        return 1
    print(f"compare gds: PASS: {compared} cells equal, {len(arguments.skip)} left out "
          f"({' '.join(arguments.skip)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
