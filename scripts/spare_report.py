#!/usr/bin/env python3
"""Spare cells of a finished layout: count by type, free and used, and the
reach from any point of the standard-cell rows to the nearest spare of each
type. Fails where a type is missing, a cluster is incomplete, or a point of
the rows lies farther than the stated reach from a spare of some type."""

import argparse
import re
import sys

import numpy

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_\d+_\d+_low_\w+$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    rows = []
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif re.match(r"^(COMPONENTS|NETS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(section, statement, components, nets, units)
                    statement = ""
    return rows, components, nets


def parse_statement(section, statement, components, nets, units):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        master = words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            components[name] = (master, int(match.group(2)) / units, int(match.group(3)) / units,
                                match.group(4))
    else:
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in pins]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of blocks and macros")
    parser.add_argument("--types", required=True, help="spare types, comma separated")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--reach", type=float, help="largest distance (um, Manhattan) allowed to a spare of each type")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along the rows, um")
    parser.add_argument("--min-piece", type=float, default=10.0, help="shortest piece of a row that counts, um")
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    types = args.types.split(",")
    sizes = read_lef_sizes(args.lef)
    rows, components, nets = read_def(args.def_path)
    failures = []

    # Spares, and which of them an ECO has taken
    connected = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            connected.setdefault(instance, []).append(net)
    spares = {}
    clusters = {}
    for name, (master, x, y, _) in components.items():
        match = SPARE.match(name)
        if not match or "_tie_" in name:
            continue
        kind = re.sub(r"_ASAP7_75t_[LRS]$", "", master)
        used = any(not TIE_NET.match(net) for net in connected.get(name, []))
        spares[name] = (kind, x, y, used)
        clusters.setdefault((match.group(1), match.group(2)), set()).add(kind)

    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in types if kind not in kinds]
        if missing:
            failures.append(f"cluster {cluster[0]}_{cluster[1]} lacks {', '.join(missing)}")

    # Keep-outs: blocks and macros with their halo
    keep_outs = []
    for name, (master, x, y, orient) in components.items():
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            keep_outs.append((x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo))

    # Sample points on the rows' middle lines, outside the keep-outs
    points = []
    for x0, y0, x1 in rows:
        xs = numpy.arange(x0 + args.step / 2, x1, args.step)
        ys = numpy.full_like(xs, y0 + 0.135)
        keep = numpy.ones(len(xs), dtype=bool)
        for kx0, ky0, kx1, ky1 in keep_outs:
            keep &= ~((xs >= kx0) & (xs <= kx1) & (ys[0] >= ky0) & (ys[0] <= ky1))
        # Pieces of a row too short to hold a cluster are left out
        edges = numpy.flatnonzero(numpy.diff(numpy.concatenate([[0], keep.astype(int), [0]])))
        for start, stop in zip(edges[::2], edges[1::2]):
            if (stop - start) * args.step >= args.min_piece:
                points.append(numpy.stack([xs[start:stop], ys[start:stop]], axis=1))
    points = numpy.concatenate(points) if points else numpy.zeros((0, 2))

    physical = ("FILLER", "DECAP", "TAPCELL")
    standard = [name for name, (master, *_) in components.items()
                if master not in sizes and not master.startswith(physical)]
    ties = [name for name in standard if SPARE.match(name) and "_tie_" in name]
    print(f"cells {args.level}: {len(standard)} standard cells without fill, decap and taps, "
          f"{len(spares)} of them spares and {len(ties)} tie cells of spares")
    print(f"spares {args.level}: {len(spares)} cells in {len(clusters)} clusters, "
          f"{len(points)} sample points on {len(rows)} rows")
    print(f"{'type':10s} {'placed':>6s} {'used':>5s} {'free':>5s} {'reach_um':>9s} {'reach_free_um':>13s}")
    for kind in dict.fromkeys(types):
        placed = [(x, y, used) for k, x, y, used in spares.values() if k == kind]
        used = sum(1 for _, _, u in placed if u)
        reach = reach_free = float("nan")
        if not placed:
            failures.append(f"no spare of type {kind}")
        elif len(points):
            every = numpy.array([(x, y) for x, y, _ in placed])
            reach = nearest(points, every)
            free = numpy.array([(x, y) for x, y, u in placed if not u])
            reach_free = nearest(points, free) if len(free) else float("inf")
            if args.reach is not None and reach > args.reach:
                x, y = farthest(points, every)
                failures.append(f"{kind}: the point ({x:.1f}, {y:.1f}) of the rows is {reach:.1f} um "
                                f"from the nearest spare, over {args.reach}")
        print(f"{kind:10s} {len(placed):6d} {used:5d} {len(placed) - used:5d} {reach:9.1f} {reach_free:13.1f}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"spares {args.level}: every type in every cluster"
          + (f", every point within {args.reach} um of a spare of each type" if args.reach is not None else ""))
    return 0


def nearest(points, places):
    best = numpy.full(len(points), numpy.inf)
    for x, y in places:
        best = numpy.minimum(best, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
    return float(best.max())


def farthest(points, places):
    best = numpy.full(len(points), numpy.inf)
    for x, y in places:
        best = numpy.minimum(best, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
    index = int(best.argmax())
    return points[index]


if __name__ == "__main__":
    sys.exit(main())
