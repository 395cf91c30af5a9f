#!/usr/bin/env python3
"""Block targets outside sign-off, on the top's layout; we read "about four times as wide as tall" as an aspect ratio of 3.5 to 4.5."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, side_of  # noqa: E402

ASPECT_BAND = (3.5, 4.5)
MAX_CHANNEL = 10.0
MAX_SLVT = 0.32
TOP_MACROS = 8
BLOCK_MACROS = 30
GROUPS = 4
MAX_CHAIN = 400
ROW_ORDER = [f"g_group\\[{g}\\].u_group" for g in range(GROUPS)] + ["u_compare"]
ROW_LABELS = {name: label for name, label in zip(ROW_ORDER, [f"G{g}" for g in range(GROUPS)] + ["compare"])}
PARTITION_MASTERS = {"ede_group", "ede_compare"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
PIN_EDGES = [
    (re.compile(r"^rpl\d"), "W"),
    (re.compile(r"^(cap\d|clk_cap$|rst_cap_n$)"), "S"),
    (re.compile(r"^res_"), "E"),
    (re.compile(r"^(scan_|test_mode$|clk_core$|rst_core_n$)"), "N"),
]

results = []


def report(name, figure, passed):
    results.append(passed)
    print(f"{name:<38} {figure:<60} {'PASS' if passed else 'FAIL'}")


def slvt_count(components):
    cells = [c["master"] for c in components.values()
             if STANDARD_CELL.search(c["master"]) and not PHYSICAL_CELL.match(c["master"])]
    return sum(1 for master in cells if master.endswith("_SL")), len(cells)


def macro_count(components):
    return sum(1 for c in components.values() if c["master"].startswith("fake"))


def top_chains(components, nets):
    """Top chains from scan_in[k] to scan_out[k], through repeaters; chains that
    enter a partition belong to it and are left out."""
    loads_of, net_of = {}, {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of.setdefault(inst, {})[pin] = net
            loads_of.setdefault(net, []).append((inst, pin))

    def next_stops(net):
        stops, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads_of.get(net, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("port", pin))
                elif master in PARTITION_MASTERS and pin.startswith("scan_in"):
                    stops.append(("partition", inst))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", inst))
                elif REPEATER.match(master) and pin == "A" and "Y" in net_of.get(inst, {}):
                    pending.append(net_of[inst]["Y"])
        return stops

    lengths, faults = {}, []
    inputs = sorted(int(pin[8:-1]) for pin in net_of.get("PIN", {}) if pin.startswith("scan_in["))
    for chain in inputs:
        net, flops = net_of["PIN"][f"scan_in[{chain}]"], []
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {chain} has {len(stops)} scan loads after {len(flops)} flops")
                break
            kind, where = stops[0]
            if kind == "partition":
                break
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {where}")
                lengths[chain] = len(flops)
                break
            if where in flops or "QN" not in net_of.get(where, {}):
                faults.append(f"chain {chain} loops or stops at {where}")
                break
            flops.append(where)
            net = net_of[where]["QN"]
    return lengths, faults


def load(path, sections):
    parsed = dict(zip(("die", "components", "pins", "nets"), read_def(path)[:4]))
    empty = [name for name in sections if not parsed[name]]
    if empty:
        raise ValueError(f"{path} has no {' or '.join(empty)}")
    return [parsed[name] for name in ("die", "components", "pins", "nets")]


def check(args):
    plan = json.load(open(args.plan))["levels"]
    die, components, pins, nets = load(args.top, ("components", "pins", "nets"))
    levels = {level: load(path, ("components",))[:2]
              for level, path in (("ede_group", args.group), ("ede_compare", args.compare))}

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report("aspect ratio", f"{aspect:.2f} ({width:.1f} x {height:.1f} um, band {ASPECT_BAND[0]} to {ASPECT_BAND[1]})",
           ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1])

    # Partition row
    boxes = []
    for name in ROW_ORDER:
        if name not in components:
            raise ValueError(f"no partition instance {name} in {args.top}")
        part = components[name]
        part_die = levels[part["master"]][0]
        boxes.append((name, part["x"], part["y"], part["x"] + part_die[2] - part_die[0],
                      part["y"] + part_die[3] - part_die[1], part["orient"]))
    strays = sorted(n for n, c in components.items() if c["master"] in PARTITION_MASTERS and n not in ROW_ORDER)
    west_to_east = [box[0] for box in sorted(boxes, key=lambda box: box[1])]
    in_order = west_to_east == [box[0] for box in boxes] and not strays
    one_row = all(abs(box[2] - boxes[0][2]) < 0.001 and abs(box[4] - boxes[0][4]) < 0.001 for box in boxes)
    report("partition row", " ".join(ROW_LABELS[name] for name in west_to_east)
           + (f", {len(strays)} more" if strays else "") + ("" if one_row else ", not in one row"), in_order and one_row)
    rotated = [ROW_LABELS[box[0]] for box in boxes if box[5] != "R0"]
    report("partition orientation", "all R0" if not rotated else f"{len(rotated)} not R0, such as {rotated[0]}",
           not rotated)
    channels = [boxes[k + 1][1] - boxes[k][3] for k in range(len(boxes) - 1)]
    report("channels", " ".join(f"{gap:.3f}" for gap in channels) + f" um (0 to {MAX_CHANNEL:.0f})",
           all(0 <= gap <= MAX_CHANNEL for gap in channels))

    # Pins
    compare_west = boxes[-1][1]
    signal_pins = {name: p for name, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, p in signal_pins.items() if p["x"] is None)
    if unplaced:
        raise ValueError(f"{len(unplaced)} top pins are not placed, such as {unplaced[0]}")
    edge = {name: side_of(p, die) for name, p in signal_pins.items()}
    over = sorted((p["x"], name) for name, p in signal_pins.items() if edge[name] in "NS" and p["x"] >= compare_west)
    easternmost = max(p["x"] for name, p in signal_pins.items() if edge[name] in "NS")
    report("north and south pins west of compare",
           f"easternmost at x {easternmost:.3f}, compare from {compare_west:.3f} um"
           + (f", {len(over)} over it, such as {over[0][1]}" if over else ""), not over)
    misplaced = []
    for name in sorted(signal_pins):
        planned = next((side for pattern, side in PIN_EDGES if pattern.match(name)), None)
        if planned != edge[name]:
            misplaced.append(f"{name} on {edge[name]}" + (f", planned {planned}" if planned else ", not in the plan"))
    report("pin edges", f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} on their edge"
           + (f", such as {misplaced[0]}" if misplaced else ""), not misplaced)

    # Threshold voltage mix
    own = {name: c for name, c in components.items() if c["master"] not in PARTITION_MASTERS}
    counts = {"ede_top": slvt_count(own)}
    for level, (_, level_components) in levels.items():
        counts[level] = slvt_count(level_components)
    for level, (slvt, cells) in counts.items():
        report(f"SLVT share, {level}", f"{100 * slvt / cells:.1f}% ({slvt} of {cells} cells, limit 32%)",
               slvt <= MAX_SLVT * cells)
    multiple = {"ede_top": 1, "ede_group": GROUPS, "ede_compare": 1}
    slvt = sum(multiple[level] * counts[level][0] for level in counts)
    cells = sum(multiple[level] * counts[level][1] for level in counts)
    report("SLVT share, block", f"{100 * slvt / cells:.1f}% ({slvt} of {cells} cells, limit 32%)",
           slvt <= MAX_SLVT * cells)

    # Macros
    macros = {"ede_top": macro_count(own)}
    for level, (_, level_components) in levels.items():
        macros[level] = macro_count(level_components)
    planned = {"ede_top": TOP_MACROS, "ede_group": len(plan["ede_group"]["macros"]),
               "ede_compare": len(plan["ede_compare"]["macros"])}
    total = sum(multiple[level] * macros[level] for level in macros)
    report("SRAM macros", f"{total} ({macros['ede_top']} top, {GROUPS} x {macros['ede_group']} group, "
           f"{macros['ede_compare']} compare; {BLOCK_MACROS} required)",
           total == BLOCK_MACROS and macros == planned)

    # Scan chains of the top's own flops
    lengths, faults = top_chains(components, nets)
    # Spare flops stand outside the chains by design
    spares = sum(1 for name, c in own.items() if SCAN_FLOP.match(c["master"]) and name.startswith("spare_"))
    flops = sum(1 for c in own.values() if SCAN_FLOP.match(c["master"])) - spares
    if faults:
        report("top scan chains", f"{len(faults)} broken, such as {faults[0]}", False)
    elif not lengths:
        report("top scan chains", f"{flops} scan flops, not stitched", False)
    else:
        longest = max(lengths, key=lengths.get)
        report("top scan chains", f"{len(lengths)} chains, {sum(lengths.values())} of {flops} flops, "
               f"the longest {lengths[longest]} (chain {longest}, limit {MAX_CHAIN}), {spares} spare flops apart",
               max(lengths.values()) <= MAX_CHAIN and sum(lengths.values()) == flops)
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="placed or routed DEF of ede_top")
    parser.add_argument("--group", required=True, help="placed or final DEF of ede_group")
    parser.add_argument("--compare", required=True, help="placed or final DEF of ede_compare")
    parser.add_argument("--plan", required=True, help="partition plan (flow/partitions.json)")
    args = parser.parse_args()
    try:
        status = check(args)
    except (OSError, KeyError, ValueError, AttributeError, TypeError, ZeroDivisionError) as error:
        print(f"FAIL: the check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
    print(f"block targets: {'passed' if status == 0 else 'failed'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
