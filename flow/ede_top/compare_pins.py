#!/usr/bin/env python3
"""Pins of two revisions of the top: west, south and north alike, east in the same order."""

import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def rotate(rect, orientation):
    x0, y0, x1, y1 = rect
    if orientation in ("N", "FN"):
        box = (x0, y0, x1, y1) if orientation == "N" else (-x1, y0, -x0, y1)
    elif orientation in ("S", "FS"):
        box = (-x1, -y1, -x0, -y0) if orientation == "S" else (x0, -y1, x1, -y0)
    elif orientation in ("W", "FW"):
        box = (-y1, x0, -y0, x1) if orientation == "W" else (y0, x0, y1, x1)
    else:
        box = (y0, -x1, y1, -x0) if orientation == "E" else (-y1, -x1, -y0, -x0)
    return box


def read_pins(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"{path}: no DIEAREA")
    die = tuple(int(v) for v in die.groups())
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = {}
    supplies = 0
    for statement in section.group(2).split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        # Supply pins are the grid's straps, which follow the outline
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            supplies += 1
            continue
        shapes = []
        layer, rects = None, []
        for words in re.findall(r"\+ (LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+)",
                                statement):
            items = words.replace("(", " ").replace(")", " ").split()
            if items[0] == "LAYER":
                layer = items[1]
                rects.append((layer, tuple(int(v) for v in items[2:6])))
            else:
                x, y, orientation = int(items[1]), int(items[2]), items[3]
                if orientation not in ORIENTATIONS:
                    sys.exit(f"{path}: pin {name.group(1)} has orientation {orientation}")
                for layer, rect in rects:
                    x0, y0, x1, y1 = rotate(rect, orientation)
                    shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
                rects = []
        if not shapes:
            sys.exit(f"{path}: pin {name.group(1)} is not placed")
        pins[name.group(1).replace("\\", "")] = sorted(shapes)
    if len(pins) + supplies != int(section.group(1)):
        sys.exit(f"{path}: read {len(pins)} pins of {section.group(1)}")
    return die, pins


def side(die, shapes):
    x0, y0, x1, y1 = die
    layer, a, b, c, d = shapes[0]
    if a <= x0:
        return "west"
    if c >= x1:
        return "east"
    if b <= y0:
        return "south"
    if d >= y1:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("revision", help="DEF of the revision to compare")
    args = parser.parse_args()

    base_die, base = read_pins(args.base)
    new_die, new = read_pins(args.revision)
    faults = []

    if set(base) != set(new):
        faults.append(f"pins only in the base: {sorted(set(base) - set(new))[:8]}, "
                      f"only in the revision: {sorted(set(new) - set(base))[:8]}")
    common = sorted(set(base) & set(new))
    if (base_die[0], base_die[1], base_die[3]) != (new_die[0], new_die[1], new_die[3]):
        faults.append(f"the outline changed beyond its east edge: {base_die} against {new_die}")

    edges = {"west": 0, "south": 0, "north": 0, "east": 0}
    east = []
    for name in common:
        base_side, new_side = side(base_die, base[name]), side(new_die, new[name])
        if base_side != new_side or base_side == "inside":
            faults.append(f"{name}: {base_side} edge in the base, {new_side} in the revision")
            continue
        edges[base_side] += 1
        if base_side == "east":
            east.append(name)
        elif base[name] != new[name]:
            faults.append(f"{name} ({base_side}) moved: {base[name][0]} against {new[name][0]}")

    # East pins move with the edge, keeping their order and their heights
    def height(shapes):
        return (shapes[0][2] + shapes[0][4]) / 2

    base_order = sorted(east, key=lambda name: (height(base[name]), name))
    new_order = sorted(east, key=lambda name: (height(new[name]), name))
    if base_order != new_order:
        first = next(i for i, (a, b) in enumerate(zip(base_order, new_order)) if a != b)
        faults.append(f"east pin order differs from position {first}: {base_order[first]} against {new_order[first]}")
    for name in east:
        if height(base[name]) != height(new[name]):
            faults.append(f"{name} (east) changed its height: {height(base[name])} against {height(new[name])}")
        if max(shape[3] for shape in new[name]) != new_die[2]:
            faults.append(f"{name} (east) is not on the revision's east edge")

    shift = (new_die[2] - base_die[2])
    print(f"pins: {edges['west']} west, {edges['south']} south, {edges['north']} north, {edges['east']} east; "
          f"east edge moved by {shift} database units")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("PINS MATCH" if not faults else f"PINS DIFFER ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
