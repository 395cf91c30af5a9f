#!/usr/bin/env python3
"""Checks that a cell has the same geometry in two GDS files, layer by layer, flattened."""

import argparse
import sys

import klayout.db as db


def load(path, name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"FAIL {path}: no cell {name}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("first", help="GDS of the first revision")
    parser.add_argument("second", help="GDS of the second revision")
    args = parser.parse_args()

    first, first_cell = load(args.first, args.cell)
    second, second_cell = load(args.second, args.cell)
    if first.dbu != second.dbu:
        sys.exit(f"FAIL database units differ: {first.dbu} against {second.dbu}")

    # Subcells may be renamed by a merge, so the cell is compared flat. Layers
    # are matched by number and datatype; one missing on a side counts as empty.
    layers = {}
    for layout, index in ((first, 0), (second, 1)):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            layers.setdefault((info.layer, info.datatype), [None, None])[index] = layer

    store = db.DeepShapeStore()
    faults = []
    compared = 0
    for (number, datatype), (first_layer, second_layer) in sorted(layers.items()):
        regions = []
        for layout, cell, layer in ((first, first_cell, first_layer), (second, second_cell, second_layer)):
            region = db.Region() if layer is None else db.Region(cell.begin_shapes_rec(layer), store)
            regions.append(region)
        if regions[0].is_empty() and regions[1].is_empty():
            continue
        compared += 1
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            box = difference.bbox()
            faults.append(f"layer {number}/{datatype}: {difference.count()} differing polygons "
                          f"within ({box.left * first.dbu:.3f} {box.bottom * first.dbu:.3f}) "
                          f"({box.right * first.dbu:.3f} {box.top * first.dbu:.3f}) um")

    # Pin labels of the cell itself; those of its subcells are the cells' own
    labels = []
    for layout, cell in ((first, first_cell), (second, second_cell)):
        texts = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each(db.Shapes.STexts):
                texts.add((info.layer, info.datatype, shape.text_string, shape.text_pos.x, shape.text_pos.y))
        labels.append(texts)
    if labels[0] != labels[1]:
        faults.append(f"labels differ: {len(labels[0] - labels[1])} only in the first, "
                      f"{len(labels[1] - labels[0])} only in the second")

    if first_cell.bbox() != second_cell.bbox():
        faults.append(f"extents differ: {first_cell.bbox()} against {second_cell.bbox()}")

    # Placements of the cell in the top cells
    places = []
    for layout, cell in ((first, first_cell), (second, second_cell)):
        found = set()
        for top in layout.top_cells():
            for instance in top.each_inst():
                if instance.cell_index == cell.cell_index():
                    found.add(str(instance.dcplx_trans))
        places.append(found)
    if places[0] != places[1]:
        faults.append(f"placed differently: {sorted(places[0])} against {sorted(places[1])}")

    print(f"{args.cell}: {compared} layers compared, {len(labels[0])} labels, placed {len(places[0])} times")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.cell}: " + ("GEOMETRY IDENTICAL" if not faults else f"GEOMETRY DIFFERS ({len(faults)} faults)"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
