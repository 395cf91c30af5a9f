#!/usr/bin/env python3
"""Checks that a merged GDS of the top holds every partition with its own geometry."""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not found:
        sys.exit(f"{path}: no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=COUNT:LEF",
                        help="a partition, how often the top places it, and its abstract for the outline")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    units = 1 / layout.dbu
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds}: no cell {args.top}")

    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()

    for entry in args.partition:
        match = re.fullmatch(r"(\w+)=(\d+):(\S+)", entry)
        if not match:
            sys.exit(f"unparsed --partition {entry}")
        name, count, lef = match.group(1), int(match.group(2)), match.group(3)
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"{name}: not in the GDS")
            continue
        if placed.get(name, 0) != count:
            faults.append(f"{name}: placed {placed.get(name, 0)} times, expected {count}")

        # Geometry of its own, in every layer that holds some, with its subcells flat
        layers = {}
        for layer in layout.layer_indexes():
            shapes = cell.begin_shapes_rec(layer)
            number = 0
            while not shapes.at_end() and number < 1000:
                number += 1
                shapes.next()
            if number:
                info = layout.get_info(layer)
                layers[f"{info.layer}/{info.datatype}"] = number
        if not layers:
            faults.append(f"{name}: the cell is empty")

        width, height = lef_size(lef, name)
        box = cell.bbox()
        if box.empty():
            faults.append(f"{name}: no extent")
            continue
        outline = (round(box.width() / units, 3), round(box.height() / units, 3))
        if box.left != 0 or box.bottom != 0 or outline != (width, height):
            faults.append(f"{name}: geometry spans {box.left / units:.3f} {box.bottom / units:.3f} "
                          f"{outline[0]} x {outline[1]} um, the abstract {width} x {height} um")
        print(f"{name}: placed {placed.get(name, 0)} times, {outline[0]} x {outline[1]} um, "
              f"{len(layers)} layers with shapes, {len(list(cell.each_child_cell()))} subcells")

    # Macros with no layout of their own stay empty cells
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.child_cells() == 0)
    if empty:
        print(f"empty cells (no layout in the kit): {', '.join(empty)}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.gds}: " + ("GDS CHECKED" if not faults else f"GDS FAULTY ({len(faults)} faults)"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
