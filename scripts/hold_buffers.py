#!/usr/bin/env python3
"""Hold buffers of the top by path class and layout stage, from the lists that hold_buffers.tcl writes."""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

CLASSES = ["bus", "scan", "partition", "fifo", "ports", "reset", "other"]
CLASS_NAMES = {
    "bus": "bus stages",
    "scan": "scan",
    "partition": "partition inputs",
    "fifo": "capture FIFOs",
    "ports": "top outputs",
    "reset": "resets",
    "other": "other",
}
STRUCTURE_FIELDS = 7
TIMING_FIELDS = 8

# Slack above which a buffer's worst path no longer needs it
SURPLUS_PS = 50


def read_list(path, timed):
    rows = {}
    width = STRUCTURE_FIELDS + (TIMING_FIELDS if timed else 0)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != width or fields[2] not in CLASSES:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        rows[fields[0]] = fields
    return rows


def pattern(name):
    return re.sub(r"\d+", "N", name.replace("\\", ""))


def number(text):
    return None if text == "none" else float(text)


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.0f}" if values else "-"


def stage_table(revision, stages, lists):
    lines = [f"Hold buffers of the {revision} top at each stage: present, and (+added -removed) since the stage before", ""]
    lines.append(f"{'class':<17}" + "".join(f"{stage:>22}" for stage in stages))
    previous = {}
    cells = collections.defaultdict(list)
    for stage in stages:
        current = lists[stage]
        for name in CLASSES + ["total"]:
            present = {key for key, row in current.items() if name == "total" or row[2] == name}
            before = {key for key, row in previous.items() if name == "total" or row[2] == name}
            added = len(present - set(previous))
            removed = len(before - set(current))
            change = f"(+{added} -{removed})" if added or removed else ""
            cells[name].append(f"{len(present)} {change}".strip())
        previous = current
    for name in CLASSES + ["total"]:
        lines.append(f"{CLASS_NAMES.get(name, name):<17}" + "".join(f"{cell:>22}" for cell in cells[name]))
    return lines


def final_table(revision, final, timings, corners):
    lines = [f"Final hold buffers of the {revision} top by class: cells, where the paths start, and the worst hold path "
             f"through each buffer at {' and '.join(corners)} (ps)", ""]
    header = (f"{'class':<17} {'count':>6} {'worst at':>12} {'slack':>6} {'skew':>5} {'surplus':>8}  "
              f"{'starts':<44} cells")
    lines.append(header)
    patterns = {}
    totals = [0, 0]
    by_class = {}
    for name in CLASSES:
        rows = [row for row in final.values() if row[2] == name]
        if not rows:
            continue
        starts = collections.Counter(row[5] for row in rows)
        cells = collections.Counter(row[1].replace("_ASAP7_75t", "") for row in rows)
        slacks, skews, limiting = [], [], collections.Counter()
        surplus = 0
        for row in rows:
            worst = None
            for corner in corners:
                timing = timings[corner].get(row[0])
                if timing is None:
                    raise ValueError(f"{row[0]} has no timing at {corner}")
                slack = number(timing[STRUCTURE_FIELDS])
                if slack is not None and (worst is None or slack < worst[0]):
                    launch = number(timing[STRUCTURE_FIELDS + 1])
                    capture = number(timing[STRUCTURE_FIELDS + 2])
                    skew = capture - launch if launch is not None and capture is not None else None
                    worst = (slack, corner, skew, timing)
            if worst is None:
                limiting["none"] += 1
                continue
            slacks.append(worst[0])
            skews.append(worst[2])
            limiting[worst[1]] += 1
            if worst[0] > SURPLUS_PS:
                surplus += 1
            key = (pattern(worst[3][STRUCTURE_FIELDS + 6]), pattern(worst[3][STRUCTURE_FIELDS + 7]))
            patterns.setdefault(name, collections.Counter())[key] += 1
        totals[0] += len(rows)
        totals[1] += surplus
        by_class[CLASS_NAMES[name]] = surplus
        at = " ".join(f"{corner}:{count}" for corner, count in sorted(limiting.items()))
        start_text = " ".join(f"{kind}:{count}" for kind, count in starts.most_common())
        cell_text = " ".join(f"{cell}:{count}" for cell, count in cells.most_common(3))
        lines.append(f"{CLASS_NAMES[name]:<17} {len(rows):>6} {at:>12} {median(slacks):>6} {median(skews):>5} "
                     f"{surplus:>8}  {start_text:<44} {cell_text}")
    lines += ["", "slack and skew: medians over the class; skew is the capturing clock's late arrival less the "
              "launching clock's early one (a port launches at its external arrival)",
              f"surplus: buffers whose worst path has more than {SURPLUS_PS} ps of hold slack at every corner", "",
              "Most frequent worst paths of each class (start -> end, indices as N)"]
    for name in CLASSES:
        for (start, end), count in patterns.get(name, collections.Counter()).most_common(3):
            lines.append(f"  {CLASS_NAMES[name]:<17} {count:>6}  {start} -> {end}")
    return lines, totals, by_class


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--revisions", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--surplus-share", type=float, required=True,
                        help="largest share of a top's hold buffers that may keep the surplus")
    parser.add_argument("--revision-ratio", type=float, required=True,
                        help="largest ratio of a later revision's hold buffers to the first one's")
    parser.add_argument("--known", type=Path, required=True,
                        help="classes whose surplus is listed with its cause: revision,class,reason")
    arguments = parser.parse_args()

    failed = []
    counts = {}
    known = {}
    for number, line in enumerate(arguments.known.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("revision,"):
            continue
        fields = line.split(",", 2)
        if len(fields) != 3 or fields[1] not in CLASS_NAMES.values() or not fields[2].strip():
            failed.append(f"{arguments.known}:{number}: want revision,class,reason")
            continue
        known[(fields[0], fields[1])] = [number, False]
    for revision in arguments.revisions:
        try:
            lists = {stage: read_list(arguments.dir / f"{revision}.{stage}.txt", False) for stage in arguments.stages}
            timings = {corner: read_list(arguments.dir / f"{revision}.{arguments.stages[-1]}.{corner}.txt", True)
                       for corner in arguments.corners}
        except (OSError, ValueError) as error:
            failed.append(f"{revision}: {error}")
            continue
        print("\n".join(stage_table(revision, arguments.stages, lists)))
        print()
        lines, (count, surplus), by_class = final_table(revision, lists[arguments.stages[-1]], timings, arguments.corners)
        print("\n".join(lines))
        print()
        counts[revision] = count
        share = surplus / count if count else 0
        if share <= arguments.surplus_share:
            verdict = "met"
        else:
            # Over the share, every class that keeps a surplus needs its cause listed
            unlisted = [name for name, extra in by_class.items()
                        if extra and (revision, name) not in known]
            for name, extra in by_class.items():
                if extra and (revision, name) in known:
                    known[(revision, name)][1] = True
                    print(f"listed {revision} {name}: {extra} buffers, {arguments.known} line {known[(revision, name)][0]}")
            verdict = "over, every class with a surplus listed" if not unlisted else "MISSED"
            if unlisted:
                failed.append(f"{revision}: {100 * share:.1f}% of the hold buffers keep over {SURPLUS_PS} ps, "
                              f"unlisted: {', '.join(unlisted)}")
        print(f"target {revision}: {surplus} of {count} hold buffers keep over {SURPLUS_PS} ps "
              f"({100 * share:.1f}%), at most {100 * arguments.surplus_share:.0f}% or listed: {verdict}")
        print()
    first = arguments.revisions[0]
    for revision in arguments.revisions[1:]:
        if first in counts and revision in counts:
            ratio = counts[revision] / counts[first]
            verdict = "met" if ratio <= arguments.revision_ratio else "MISSED"
            print(f"target {revision}: {counts[revision]} hold buffers against {counts[first]} in {first} "
                  f"({ratio:.2f}), at most {arguments.revision_ratio:.2f} {verdict}")
            if verdict != "met":
                failed.append(f"{revision}: {ratio:.2f} times the hold buffers of {first}")
    for (revision, name), (number, used) in known.items():
        if not used and revision in counts:
            failed.append(f"{arguments.known} line {number} ({revision}, {name}) matches no class over the share")
    for failure in failed:
        print(f"failed: {failure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
