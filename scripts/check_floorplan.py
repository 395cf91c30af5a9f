#!/usr/bin/env python3
"""Holds a placed partition to its floorplan and scan targets."""

import argparse
import glob
import json
import os
import re
import sys

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
FILL = re.compile(r"^(FILLER|DECAP)")
PIN_TOLERANCE = 0.1
MAX_CHAIN = 400


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def read_config(paths):
    settings = {}
    for path in paths:
        for name, value in re.findall(r"^export\s+(\w+)\s*\??=\s*(.*)$", open(path).read(), re.M):
            settings[name] = value.strip()
    return settings


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for record in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": ORIENTS.get(place.group(4)) if place else None,
        }

    pins = {}
    for record in parts["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)", record)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", record)
        layers = re.findall(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
        pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
        }

    nets = {}
    routed_layers = set()
    for record in parts["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)", record)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", record))
    return die, components, pins, nets, routed_layers


def side_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"W": abs(pin["x"] - x0), "E": abs(x1 - pin["x"]), "S": abs(pin["y"] - y0), "N": abs(y1 - pin["y"])}
    return min(gaps, key=gaps.get)


def overlaps(a, b, slack=0.0005):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def scan_chains(components, nets):
    """Lengths of the chains that scan inputs form from flop outputs, through the
    buffers and inverters that hold repair puts in; none while unstitched."""
    pins_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pins_of.setdefault(inst, {})[pin] = net
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst in components and (pin == "QN" or pin == "Y" and REPEATER.match(components[inst]["master"])):
                driver[net] = inst

    def flop_before(net):
        while net in driver:
            inst = driver[net]
            if SCAN_FLOP.match(components[inst]["master"]):
                return inst
            net = pins_of[inst].get("A")
        return None

    previous = {}
    for inst, c in components.items():
        if SCAN_FLOP.match(c["master"]) and "SI" in pins_of.get(inst, {}):
            before = flop_before(pins_of[inst]["SI"])
            if before is not None and before != inst:
                previous[inst] = before
    if not previous:
        return []
    following = {before: after for after, before in previous.items()}
    lengths = []
    for start in set(previous.values()) - set(previous):
        length, flop = 1, start
        while flop in following:
            flop = following[flop]
            length += 1
        lengths.append(length)
    return lengths


def check(args):
    plan = json.load(open(args.plan))["levels"][args.level]
    config = read_config(args.config)
    sizes = read_sizes(args.lef_dir)
    die, components, pins, nets, routed_layers = read_def(args.def_file)
    faults = []

    # Outline
    if any(abs(a - b) > 0.001 for a, b in zip(die, plan["die"])):
        faults.append(f"die {die} is not the planned {plan['die']}")

    # Utilization: cells, taps and macros over the core
    cx0, cy0, cx1, cy1 = plan["core"]
    core_area = (cx1 - cx0) * (cy1 - cy0)
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if missing:
        faults.append(f"no LEF size for {', '.join(missing)}")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if c["master"] in sizes and not FILL.match(c["master"]))
    utilization = 100 * used / core_area
    target = 100 * plan["utilization_target"]
    print(f"utilization {utilization:.1f}% (target {target:.0f}%), {len(components)} instances")
    if abs(utilization - target) > 1.0:
        faults.append(f"utilization {utilization:.1f}% is more than 1 point from the target {target:.0f}%")

    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    # Macros: master, place, orientation and keep-out
    halo_x = float(config.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", 0))
    macro_boxes = []
    for entry in plan["macros"]:
        copies = sorted((n for n, c in components.items() if c["master"] == entry["master"]), key=natural)
        if entry["index"] >= len(copies):
            faults.append(f"{entry['role']}: no instance of {entry['master']} number {entry['index']}")
            continue
        name = copies[entry["index"]]
        macro = components[name]
        if macro["orient"] != entry["orient"]:
            faults.append(f"{entry['role']} {name} is {macro['orient']}, planned {entry['orient']}")
        if abs(macro["x"] - entry["origin"][0]) > 0.001 or abs(macro["y"] - entry["origin"][1]) > 0.001:
            faults.append(f"{entry['role']} {name} is at {macro['x']} {macro['y']}, planned {entry['origin']}")
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{entry['role']} {name} is {macro['status']}, not fixed")
        width, height = sizes[entry["master"]]
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        if box[0] < cx0 - 0.001 or box[1] < cy0 - 0.001 or box[2] > cx1 + 0.001 or box[3] > cy1 + 0.001:
            faults.append(f"{entry['role']} {name} lies outside the core")
        for other_name, other in macro_boxes:
            if overlaps(box, other):
                faults.append(f"{entry['role']} {name} overlaps {other_name}")
        macro_boxes.append((name, box))
    planned_macros = len(plan["macros"])
    placed_macros = sum(1 for c in components.values() if c["master"].startswith("fake"))
    if placed_macros != planned_macros:
        faults.append(f"{placed_macros} macros in the layout, {planned_macros} planned")

    intruders = []
    for name, c in components.items():
        if c["master"].startswith("fake") or c["x"] is None or c["master"] not in sizes:
            continue
        width, height = sizes[c["master"]]
        cell = (c["x"], c["y"], c["x"] + width, c["y"] + height)
        for macro_name, (x0, y0, x1, y1) in macro_boxes:
            if overlaps(cell, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)):
                intruders.append(f"{name} in the keep-out of {macro_name}")
    if intruders:
        faults.append(f"{len(intruders)} cells in a macro keep-out ({halo_x} x {halo_y} um), such as {intruders[0]}")

    # Pins on their planned edges and places
    planned_pins = {p["name"]: p for p in plan["pins"]}
    signal_pins = {name: p for name, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name, p in planned_pins.items():
        placed = signal_pins.get(name)
        if placed is None:
            faults.append(f"pin {name} is planned but not in the layout")
        elif placed["x"] is None:
            faults.append(f"pin {name} is not placed")
        else:
            side = side_of(placed, die)
            if side != p["side"]:
                faults.append(f"pin {name} is on the {side} edge, planned {p['side']}")
            elif max(abs(placed["x"] - p["x"]), abs(placed["y"] - p["y"])) > PIN_TOLERANCE:
                faults.append(f"pin {name} is at {placed['x']} {placed['y']}, planned {p['x']} {p['y']}")
    extra = sorted(set(signal_pins) - set(planned_pins))
    if extra:
        faults.append(f"{len(extra)} pins are not in the plan, such as {extra[0]}")

    # Routing layers
    limit = config.get("MAX_ROUTING_LAYER", "")
    planned_limit = json.load(open(args.plan))["routing_top_layer"]
    if limit != planned_limit:
        faults.append(f"MAX_ROUTING_LAYER is '{limit}', the partitions route up to {planned_limit}")
    top = LAYERS.index(planned_limit)
    high = sorted(layer for layer in routed_layers if layer in LAYERS and LAYERS.index(layer) > top)
    high += sorted({layer for p in signal_pins.values() for layer in p["layers"]
                    if layer in LAYERS and LAYERS.index(layer) > top})
    if high:
        faults.append(f"signal wires or pins on {', '.join(sorted(set(high)))}, above {planned_limit}")

    # Scan: every flop has its scan twin, and chains are short enough once stitched
    plain = sorted(n for n, c in components.items() if PLAIN_FLOP.match(c["master"]))
    scan = sum(1 for c in components.values() if SCAN_FLOP.match(c["master"]))
    if plain:
        faults.append(f"{len(plain)} flops or latches have no scan twin, such as {plain[0]}")
    chains = scan_chains(components, nets)
    if chains:
        print(f"{scan} scan flops in {len(chains)} chains, the longest {max(chains)}")
        if max(chains) > MAX_CHAIN:
            faults.append(f"a scan chain of {max(chains)} flops, over {MAX_CHAIN}")
    else:
        print(f"{scan} scan flops, not stitched yet")

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{args.level}: floorplan check {'failed' if faults else 'passed'}")
    return 1 if faults else 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--plan", required=True, help="partition plan (flow/partitions.json)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", action="append", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    args = parser.parse_args()
    try:
        sys.exit(check(args))
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL: the check could not run: {type(error).__name__}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
