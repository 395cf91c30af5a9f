#!/usr/bin/env python3
"""Places a revision's abstract in the parent's slot, the base outline, and checks that it fits."""

import argparse
import re
import sys

# Pin layers by edge, and the tracks that pins stand on (offset, pitch in um),
# as the integration notes give them
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
SUPPLY_LAYERS = {"M7"}
PARENT_LAYERS = {"M8", "M9", "Pad"}
EPSILON = 0.0005


def read_lef(path, macro):
    text = open(path).read()
    found = re.search(rf"\nMACRO {re.escape(macro)}\b(.*?)\nEND {re.escape(macro)}\b", text, re.S)
    if not found:
        sys.exit(f"FAIL {path}: no macro {macro}")
    body = found.group(1)
    size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        sys.exit(f"FAIL {path}: no SIZE")
    origin = re.search(r"\n\s*ORIGIN (\S+) (\S+) ;", body)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        sys.exit(f"FAIL {path}: origin {origin.group(1)} {origin.group(2)}, expected 0 0")

    pins = {}
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\s)", body, re.S):
        use = re.search(r"USE (\w+) ;", pin)
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "shapes": shapes(pin, f"{path}: pin {name}")}
    obstructions = []
    for block in re.findall(r"\n  OBS\n(.*?)\n  END\b", body, re.S):
        obstructions += shapes(block, f"{path}: OBS")
    declared = len(re.findall(r"\n  PIN \S+", body))
    if declared != len(pins):
        sys.exit(f"FAIL {path}: read {len(pins)} of {declared} pins")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(text, where):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 6:
                sys.exit(f"FAIL {where}: unparsed {line.strip()}")
            found.append((layer, *(float(value) for value in words[1:5])))
        elif words[0] not in ("PORT", "END", "DIRECTION", "USE", "CLASS", "SHAPE", ";"):
            sys.exit(f"FAIL {where}: unparsed {line.strip()}")
    return found


def edge(size, rects):
    width, height = size
    layer, x0, y0, x1, y1 = rects[0]
    if x0 <= EPSILON:
        return "west"
    if x1 >= width - EPSILON:
        return "east"
    if y0 <= EPSILON:
        return "south"
    if y1 >= height - EPSILON:
        return "north"
    return "inside"


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 0.01


def inside(size, rect):
    layer, x0, y0, x1, y1 = rect
    return x0 >= -EPSILON and y0 >= -EPSILON and x1 <= size[0] + EPSILON and y1 <= size[1] + EPSILON


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", default="ede_top")
    parser.add_argument("slot", help="abstract LEF of the base revision, whose outline is the parent's slot")
    parser.add_argument("block", help="abstract LEF of the revision placed in it")
    args = parser.parse_args()

    slot_size, slot_pins, _ = read_lef(args.slot, args.macro)
    size, pins, obstructions = read_lef(args.block, args.macro)
    faults = []

    # Outline: same origin, west edge and height, and no wider than the slot
    if abs(size[1] - slot_size[1]) > EPSILON:
        faults.append(f"height {size[1]} um, the slot's {slot_size[1]} um")
    if size[0] > slot_size[0] + EPSILON:
        faults.append(f"width {size[0]} um exceeds the slot's {slot_size[0]} um")
    strip = round(slot_size[0] - size[0], 3)

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    slot_signals = {name: pin for name, pin in slot_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signals) != set(slot_signals):
        faults.append(f"pins only in the slot: {sorted(set(slot_signals) - set(signals))[:6]}, "
                      f"only in the block: {sorted(set(signals) - set(slot_signals))[:6]}")

    # Every signal pin on its edge's layer and on that layer's track
    counts = {side: 0 for side in EDGE_LAYERS}
    east = []
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            faults.append(f"{name}: no shape")
            continue
        side = edge(size, pin["shapes"])
        if side == "inside":
            faults.append(f"{name}: not on an edge of the outline")
            continue
        counts[side] += 1
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if layer != EDGE_LAYERS[side]:
            faults.append(f"{name} ({side}): on {layer}, expected {EDGE_LAYERS[side]}")
        elif not on_track((y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2, layer):
            faults.append(f"{name} ({side}): centre off the {layer} track grid")
        if any(not inside(size, rect) for rect in pin["shapes"]):
            faults.append(f"{name}: a shape outside the outline")

        # West, south and north pins stand exactly where they stand in the slot
        if name in slot_signals:
            slot_side = edge(slot_size, slot_signals[name]["shapes"])
            if slot_side != side:
                faults.append(f"{name}: {slot_side} edge in the slot, {side} in the block")
            elif side == "east":
                east.append(name)
            elif sorted(pin["shapes"]) != sorted(slot_signals[name]["shapes"]):
                faults.append(f"{name} ({side}) moved: {slot_signals[name]['shapes'][0]} "
                              f"against {pin['shapes'][0]}")

    # East pins move with the edge, at their heights and in their order
    def height(pin):
        rects = pin["shapes"]
        return round((rects[0][2] + rects[0][4]) / 2, 4)

    slot_order = sorted(east, key=lambda name: (height(slot_signals[name]), name))
    order = sorted(east, key=lambda name: (height(signals[name]), name))
    if slot_order != order:
        faults.append("east pin order differs from the slot's")
    for name in east:
        if height(signals[name]) != height(slot_signals[name]):
            faults.append(f"{name} (east): at y {height(signals[name])}, in the slot {height(slot_signals[name])}")

    # Supply pins on the block's top supply layer, within the outline
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {rect[0] for rect in pin["shapes"]}
            if not pin["shapes"] or layers - SUPPLY_LAYERS:
                faults.append(f"{name}: supply pin on {sorted(layers)}, expected {sorted(SUPPLY_LAYERS)}")
            if any(not inside(size, rect) for rect in pin["shapes"]):
                faults.append(f"{name}: a supply shape outside the outline")

    # Obstructions inside the outline, and none on the parent's layers
    outside = [rect for rect in obstructions if not inside(size, rect)]
    if outside:
        faults.append(f"{len(outside)} obstructions outside the outline, first {outside[0]}")
    parent = sorted({rect[0] for rect in obstructions} & PARENT_LAYERS)
    if parent:
        faults.append(f"obstructions on the parent's layers {parent}")

    print(f"{args.block}: {size[0]} x {size[1]} um in a slot of {slot_size[0]} x {slot_size[1]} um; "
          f"pins {counts['west']} west, {counts['south']} south, {counts['north']} north, {counts['east']} east; "
          f"{len(obstructions)} obstructions on {', '.join(sorted({rect[0] for rect in obstructions}))}")
    print(f"freed strip: x {size[0]} to {slot_size[0]} um, full height {size[1]} um, width {strip} um")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("FITS THE SLOT" if not faults else f"DOES NOT FIT ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
