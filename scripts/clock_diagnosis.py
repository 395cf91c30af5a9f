#!/usr/bin/env python3
"""Clock trees of the routed tops, sink by sink (make clock_diagnosis).

Reads the session files that flow/clock.mk writes into --dir:
  REV.tree.CORNER.pins.csv   flat arrivals of every clock pin (clock_tree_dump.tcl)
  REV.places.csv             centre and master of every top instance (clock_tree_odb.tcl)
  REV.wires.csv              every clock net: routed length, driver, loads
  REV.pins.STAGE.csv         partition clock pins at SS on a stage's estimate
                             (clock_stage_pins.tcl)
and prints, for each revision: the arrivals of clk_core's sinks by place at
each corner, which sinks set the skew, the path from the port to each
partition pin and to the earliest and latest register of each place, and the
estimate of each stage against the routed tree at the partition pins.
Arrivals are taken midway between early and late, as make clock_report does.
A missing or unreadable file is an error.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

NORTH_STRIP_Y = 168.48  # floorplan: south strip 38.88 um, partition row 129.6 um
SOUTH_STRIP_Y = 38.88
WEST_COLUMN_X = 20.304


def read_csv(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"no rows in {path}")
    return rows


def model_insertion(lib):
    """Insertion delay of clk_core in a timing model at its middle slew."""
    text = open(lib).read()
    at = text.find('pin("clk_core")')
    match = re.search(r'max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"', text[at:])
    if at < 0 or not match:
        raise SystemExit(f"no clock insertion delay for clk_core in {lib}")
    return float(match.group(1).split(",")[2])


def place_of(pin, places):
    """The place of a clock sink: a partition copy, or a region of the top."""
    if re.match(r"g_group\[\d+\]\.u_group/", pin):
        return pin.split("/")[0].replace(".u_group", "")
    if pin.startswith("u_compare/"):
        return "compare"
    inst = pin.rsplit("/", 1)[0]
    if inst not in places:
        raise SystemExit(f"no place for {inst}")
    master, x, y = places[inst]
    if master.startswith("fakeregfile"):
        return "top FIFO macros"
    if x < WEST_COLUMN_X:
        return "top west column"
    if y >= NORTH_STRIP_Y:
        return "top north strip"
    if y < SOUTH_STRIP_Y:
        return "top south strip"
    return "top channels"


def stats(values):
    return min(values), sum(values) / len(values), max(values)


def trace(sink, drivers, places, wires, arrival):
    """Stages from the port to a sink: (instance, master, x, y, wire um, late arrival at its input)."""
    stages = []
    pin = sink
    for _ in range(64):
        if pin not in drivers:
            raise SystemExit(f"no clock net drives {pin}")
        net, driver = drivers[pin]
        inst = pin.rsplit("/", 1)[0]
        master, x, y = places.get(inst, ("?", 0.0, 0.0))
        stages.append((inst, master, x, y, wires[net], arrival.get(pin)))
        if "/" not in driver:
            stages.append((driver, "port", None, None, None, None))
            return list(reversed(stages))
        pin = driver.rsplit("/", 1)[0] + "/A"
    raise SystemExit(f"no port reached from {sink}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--revisions", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--group-lib", required=True)
    parser.add_argument("--compare-lib-base", required=True)
    parser.add_argument("--compare-lib-shrunk", required=True)
    args = parser.parse_args()

    group_insertion = model_insertion(args.group_lib)
    print("Clock trees of the routed tops, clk_core, times in ps (arrival midway between early and late)")
    print(f"model insertion at SS: group {group_insertion:.1f}", end="")
    for revision in args.revisions:
        lib = getattr(args, f"compare_lib_{revision}")
        print(f", compare ({revision}) {model_insertion(lib):.1f}", end="")
    print("\n")

    for revision in args.revisions:
        # The layout escapes brackets in names that the netlist writes plain
        places = {row["instance"].replace("\\", ""): (row["master"], float(row["x"]), float(row["y"]))
                  for row in read_csv(f"{args.dir}/{revision}.places.csv")}
        wires, drivers = {}, {}
        for row in read_csv(f"{args.dir}/{revision}.wires.csv"):
            net = row["net"].replace("\\", "")
            wires[net] = float(row["length"])
            for load in row["loads"].split():
                drivers[load.replace("\\", "")] = (net, row["driver"].replace("\\", ""))
        print(f"=== {revision} top")
        for corner in args.corners:
            rows = [row for row in read_csv(f"{args.dir}/{revision}.tree.{corner}.pins.csv")
                    if row["clock"] == "clk_core"]
            arrival = {row["pin"]: float(row["late"]) for row in rows}
            by_place = defaultdict(list)
            for row in rows:
                if row["kind"] in ("register", "macro"):
                    middle = (float(row["early"]) + float(row["late"])) / 2
                    by_place[place_of(row["pin"], places)].append((middle, row["pin"]))
            everything = [item for items in by_place.values() for item in items]
            low, high = min(everything), max(everything)
            print(f"\n{corner}: {len(everything)} sinks, skew {high[0] - low[0]:.1f} "
                  f"(earliest {low[0]:.1f} {low[1]}, latest {high[0]:.1f} {high[1]})")
            print(f"  {'place':<18} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7}  earliest / latest sink")
            for place in sorted(by_place):
                items = sorted(by_place[place])
                lo, mean, hi = stats([value for value, _ in items])
                print(f"  {place:<18} {len(items):>6} {lo:>7.1f} {mean:>7.1f} {hi:>7.1f}  {items[0][1]} / {items[-1][1]}")
            top = [item for place, items in by_place.items() if place.startswith("top") for item in items]
            partitions = [item for place, items in by_place.items() if not place.startswith("top") for item in items]
            if top and partitions:
                spread = max(max(top)[0], max(partitions)[0]) - min(min(top)[0], min(partitions)[0])
                print(f"  top registers {min(top)[0]:.1f} to {max(top)[0]:.1f}; partitions' registers "
                      f"{min(partitions)[0]:.1f} to {max(partitions)[0]:.1f}; together {spread:.1f}")
            if corner != args.corners[0]:
                continue
            print(f"\n  Paths at {corner} (stage: instance, master, place in um, wire of the net into it in um, late arrival at its input)")
            sinks = [f"{name}/clk_core" for name in sorted(places) if places[name][0] in ("ede_group", "ede_compare")]
            for place in sorted(by_place):
                if place.startswith("top"):
                    items = sorted(by_place[place])
                    sinks += [items[0][1], items[-1][1]]
            for sink in sinks:
                stages = trace(sink, drivers, places, wires, arrival)
                length = sum(stage[4] for stage in stages if stage[4] is not None)
                buffers = len(stages) - 2
                print(f"  {sink}: {buffers} buffers, {length:.0f} um of wire, late arrival {arrival.get(sink, float('nan')):.1f}")
                for inst, master, x, y, wire, late in stages[1:]:
                    where = f"({x:.0f}, {y:.0f})" if x is not None else ""
                    at = f"{late:.1f}" if late is not None else "-"
                    print(f"      {inst:<36} {master:<22} {where:<12} wire {wire:>6.1f}  at {at}")
        print(f"\n  Partition clock pins at SS, late arrival by the estimate of each stage (the top's own registers: min / max / mean)")
        table = defaultdict(dict)
        for stage in args.stages:
            for row in read_csv(f"{args.dir}/{revision}.pins.{stage}.csv"):
                table[row["pin"]][stage] = (float(row["early"]), float(row["late"]))
                if row["pin"] == "top_registers":
                    table[row["pin"]][stage] = (float(row["early"]), float(row["late"]), float(row[None][0]))
        final = args.stages[-1]
        print(f"  {'pin':<28}" + "".join(f" {stage:>10}" for stage in args.stages)
              + "".join(f" {stage + '-' + final:>18}" for stage in args.stages[:-1]))
        for pin in sorted(table):
            if pin == "top_registers":
                continue
            lates = [table[pin][stage][1] for stage in args.stages]
            print(f"  {pin:<28}" + "".join(f" {late:>10.1f}" for late in lates)
                  + "".join(f" {late - lates[-1]:>18.1f}" for late in lates[:-1]))
        for stage in args.stages:
            low, high, mean = table["top_registers"][stage]
            print(f"  top registers at {stage}: {low:.1f} / {high:.1f} / {mean:.1f}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
