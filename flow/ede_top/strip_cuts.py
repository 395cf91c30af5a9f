#!/usr/bin/env python3
"""Routing demand against free tracks at the top's strip cuts, and a congestion map, after global route."""

import argparse
import collections
import json
import math
import os
import re

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

# Centre-line clearance of a track from a blocking shape: half a wire plus spacing
CLEARANCE = {"M2": 0.027, "M4": 0.036, "M6": 0.048}

# The flow's global-route layer adjustment takes this share of every layer's tracks
ADJUSTMENT = 0.25


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name, layer, section = None, None, None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, macros[words[1]] = words[1], {"size": (0.0, 0.0), "shapes": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] in ("OBS", "PORT"):
                section = words[0]
            elif name and words[0] == "END" and len(words) == 1:
                section = None
            elif section and words[0] == "LAYER":
                layer = words[1]
            elif section and words[0] == "RECT" and layer in PITCH:
                x0, y0, x1, y1 = map(float, words[1:5])
                macros[name]["shapes"].append((layer, x0, y0, x1, y1))
    return macros


def orient(rect, size, orientation):
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation in ("MY", "FN"):
        return width - x1, y0, width - x0, y1
    if orientation in ("MX", "FS"):
        return x0, height - y1, x1, height - y0
    if orientation in ("R180", "S"):
        return width - x1, height - y1, width - x0, height - y0
    return rect


def read_def(path, macros, with_vertical=False):
    """Tracks of the horizontal layers, and blocking shapes: supply wires and macro obstructions."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = collections.defaultdict(list)
    for start, count, step, layer in re.findall(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        if layer in HORIZONTAL:
            tracks[layer] += [(int(start) + i * int(step)) / scale for i in range(int(count))]
    shapes = []

    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master not in macros:
            continue
        size = macros[master]["size"]
        if orientation in ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"):
            continue
        for layer, *rect in macros[master]["shapes"]:
            if layer not in HORIZONTAL and not with_vertical:
                continue
            x0, y0, x1, y1 = orient(rect, size, orientation)
            shapes.append((layer, x0 + int(x) / scale, y0 + int(y) / scale, x1 + int(x) / scale, y1 + int(y) / scale))

    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    for statement in (special.group(1).split(";") if special else []):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)[^(]*((?:\( [-\d*]+ [-\d*]+ (?:[-\d]+ )?\) ?)+)", statement):
            if layer not in HORIZONTAL and not (with_vertical and layer in PITCH):
                continue
            half = int(width) / scale / 2
            coords, last = [], (0, 0)
            for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                last = (last[0] if px == "*" else int(px), last[1] if py == "*" else int(py))
                coords.append(last)
            for (ax, ay), (bx, by) in zip(coords, coords[1:]):
                x0, x1 = sorted((ax / scale, bx / scale))
                y0, y1 = sorted((ay / scale, by / scale))
                shapes.append((layer, x0 - (half if ax == bx else 0), y0 - (half if ay == by else 0),
                               x1 + (half if ax == bx else 0), y1 + (half if ay == by else 0)))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if layer in HORIZONTAL or (with_vertical and layer in PITCH):
                shapes.append((layer, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    return scale, tracks, shapes


def read_guides(path, scale):
    guides = collections.defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(w) / scale for w in words[:4])
            guides[words[4]].append((net, x0, y0, x1, y1))
    return guides


def read_overflow(path):
    """Gcells that the router's congestion report marks, as (overflow, x0, y0, x1, y1)."""
    marks = []
    for block in open(path).read().split("violation type:")[1:]:
        found = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if found and box:
            overflow = max(1, int(found.group(2)) - int(found.group(1)))
            marks.append((overflow, *map(float, box.groups())))
    return marks


def measure(cut, tracks, shapes, guides, marks):
    x = cut["x"]
    low, high = cut["y"]
    rows = {}
    for layer in HORIZONTAL:
        blockers = [s for s in shapes if s[0] == layer and s[1] <= x <= s[3]]
        inside = [y for y in tracks[layer] if low <= y <= high]
        free = [y for y in inside
                if not any(s[2] - CLEARANCE[layer] < y < s[4] + CLEARANCE[layer] for s in blockers)]
        nets = {g[0] for g in guides.get(layer, []) if g[1] < x < g[3] and g[2] < high and g[4] > low}
        usable = int(len(free) * (1 - ADJUSTMENT))
        rows[layer] = {"tracks": len(inside), "free": len(free), "usable": usable, "demand": len(nets),
                       "use_pct": round(100.0 * len(nets) / len(free), 1) if free else None,
                       "overflow": max(0, len(nets) - usable)}
    crossing = set()
    for layer, items in guides.items():
        crossing |= {g[0] for g in items if g[1] < x < g[3] and g[2] < high and g[4] > low}
    marked = [m for m in marks if m[1] <= x <= m[3] and m[2] < high and m[4] > low]
    return {"x": x, "y": [low, high], "nets": len(crossing), "layers": rows,
            "router_overflow": sum(m[0] for m in marked), "router_gcells": len(marked)}


def congestion_map(path, die, shapes, guides, cell=0.57):
    """Wires of the guides over free tracks in each gcell, the worse of the two directions, as a PNG."""
    import numpy
    import struct
    import zlib

    columns, rows = int(math.ceil(die[0] / cell)), int(math.ceil(die[1] / cell))
    ratio = {}
    for direction, layers in (("H", HORIZONTAL), ("V", VERTICAL)):
        capacity = numpy.zeros((rows, columns))
        demand = numpy.zeros((rows, columns))
        for layer in layers:
            # Share of each gcell's tracks that a shape covers, across the layer's direction
            blocked = numpy.zeros((rows, columns))
            for shape in shapes:
                if shape[0] != layer:
                    continue
                x0, y0, x1, y1 = shape[1:]
                if direction == "H":
                    across, along = (y0 - PITCH[layer] / 2, y1 + PITCH[layer] / 2), (x0, x1)
                else:
                    across, along = (x0 - PITCH[layer] / 2, x1 + PITCH[layer] / 2), (y0, y1)
                first, last = int(max(across[0], 0) / cell), int(across[1] / cell)
                start, end = int(max(along[0], 0) / cell), int(along[1] / cell) + 1
                for index in range(first, last + 1):
                    share = (min(across[1], (index + 1) * cell) - max(across[0], index * cell)) / cell
                    if direction == "H" and index < rows:
                        blocked[index, start:end] += share
                    elif direction == "V" and index < columns:
                        blocked[start:end, index] += share
            capacity += numpy.clip(1.0 - blocked, 0, 1) * cell / PITCH[layer]
            # Wires only: a guide of one gcell along the layer is a via landing
            for _, x0, y0, x1, y1 in guides.get(layer, []):
                if (x1 - x0 if direction == "H" else y1 - y0) > 1.5 * cell:
                    demand[round(y0 / cell):round(y1 / cell), round(x0 / cell):round(x1 / cell)] += 1
        ratio[direction] = numpy.where(capacity > 0, demand / numpy.maximum(capacity, 1e-9), 0.0)
    worst = numpy.maximum(ratio["H"], ratio["V"])[::-1]

    # Black below 20 % of the free tracks, then blue, green, yellow and red at full use
    stops = [(0.2, (0, 0, 0)), (0.4, (0, 0, 200)), (0.6, (0, 180, 0)), (0.8, (230, 230, 0)), (1.0, (230, 0, 0))]
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        share = numpy.clip((worst - low) / (high - low), 0, 1)[..., None]
        band = (worst > low)[..., None]
        mixed = numpy.array(low_colour) + share * (numpy.array(high_colour) - numpy.array(low_colour))
        image = numpy.where(band, mixed.astype(numpy.uint8), image)
    image[worst >= 1.0] = (255, 0, 255)

    # Outlines of the macros in grey
    for layer, x0, y0, x1, y1 in shapes:
        if layer == "M3" and x1 - x0 > 5 and y1 - y0 > 5:
            left, right = int(x0 / cell), min(int(x1 / cell), columns - 1)
            bottom, top = rows - 1 - int(y0 / cell), max(rows - 1 - min(int(y1 / cell), rows - 1), 0)
            image[top:bottom + 1, [left, right]] = (128, 128, 128)
            image[[top, bottom], left:right + 1] = (128, 128, 128)
    raw = b"".join(b"\x00" + row.tobytes() for row in image)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    return float((worst >= 1.0).mean() * 100)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/top_floorplan.py")
    parser.add_argument("--def", dest="def_file", required=True, help="globally routed DEF")
    parser.add_argument("--guides", required=True, help="route guides of the global route")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro that blocks tracks")
    parser.add_argument("--congestion", action="append", default=[],
                        help="congestion report of the global route (the last one counts)")
    parser.add_argument("--json", help="also write the figures here")
    parser.add_argument("--map", help="also draw the congestion map into this PNG")
    args = parser.parse_args()

    floorplan = json.load(open(args.floorplan))
    cuts = floorplan["cuts"]
    macros = read_lef_macros(args.lef)
    scale, tracks, shapes = read_def(args.def_file, macros, with_vertical=bool(args.map))
    guides = read_guides(args.guides, scale)

    # A report older than the guides belongs to an earlier run
    since = os.path.getmtime(args.guides) - 600
    reports = [path for path in args.congestion if os.path.exists(path) and os.path.getmtime(path) >= since]
    marks = read_overflow(reports[-1]) if reports else []
    print(f"router overflow from {reports[-1] if reports else 'no congestion report: none left'}")
    result = {name: measure(cut, tracks, shapes, guides, marks) for name, cut in cuts.items()}

    for name, cut in result.items():
        print(f"{name}: x = {cut['x']} um, y = {cut['y'][0]} to {cut['y'][1]} um, {cut['nets']} nets cross")
        print(f"  {'layer':6}{'tracks':>8}{'free':>8}{'usable':>8}{'demand':>8}{'use %':>8}{'overflow':>10}")
        for layer, row in cut["layers"].items():
            print(f"  {layer:6}{row['tracks']:8}{row['free']:8}{row['usable']:8}{row['demand']:8}"
                  f"{row['use_pct'] if row['use_pct'] is not None else '-':>8}{row['overflow']:10}")
        print(f"  router overflow in the cut's gcells: {cut['router_overflow']} tracks on {cut['router_gcells']} gcells")
    if args.map:
        full = congestion_map(args.map, floorplan["die"][2:], shapes, guides)
        print(f"congestion map: {args.map}, {full:.2f}% of gcells with all free tracks taken")
    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
