#!/usr/bin/env python3
"""Writes the integration notes' generated tables from the hand-off files of both revisions."""

import argparse
import collections
import importlib.util
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
spec = importlib.util.spec_from_file_location("parent_fit", HERE / "handoff_parent_fit.py")
parent_fit = importlib.util.module_from_spec(spec)
spec.loader.exec_module(parent_fit)

REVISIONS = ("base", "shrunk")
EDGE_ORDER = ("west", "south", "north", "east")


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if cell != "" else
                         f"   {'*' if index == 0 else ' '} -")
    return lines


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bus(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def pin_table(folder):
    sizes, pins = {}, {}
    for revision in REVISIONS:
        sizes[revision], pins[revision], _ = parent_fit.read_lef(folder / revision / "lef" / "ede_top.lef", "ede_top")
    base_size, base = sizes["base"], pins["base"]

    groups = collections.OrderedDict()
    for name, pin in base.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = parent_fit.edge(base_size, pin["shapes"])
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        stem, index = bus(name)
        groups.setdefault((edge, stem), []).append((along, index, name, layer))

    rows = []
    for edge in EDGE_ORDER:
        for (side, stem), members in sorted(groups.items(), key=lambda item: min(m[0] for m in item[1])
                                            if item[0][0] in ("south", "north") else -max(m[0] for m in item[1])):
            if side != edge:
                continue
            members.sort()
            places = [member[0] for member in members]
            layers = sorted({member[3] for member in members})
            steps = collections.Counter(round(b - a, 3) for a, b in zip(places, places[1:]))
            pitch = ""
            if steps:
                common, count = steps.most_common(1)[0]
                others = sorted(step for step in steps if step != common)
                if not others:
                    pitch = number(common)
                elif count >= 0.9 * sum(steps.values()):
                    pitch = f"{number(common)}, {sum(steps.values()) - count} steps of " + \
                        " and ".join(number(step) for step in others)
                else:
                    pitch = f"varies, at least {number(min(steps))}"
            name = stem if members[0][1] is None else f"{stem}[{max(m[1] for m in members)}:0]"
            axis = "y" if edge in ("west", "east") else "x"
            span = f"{axis} {number(places[0])}" if len(places) == 1 else \
                f"{axis} {number(places[0])} to {number(places[-1])}"
            indices = [member[1] for member in members]
            if indices[0] is not None and len(indices) > 1:
                first = "lowest" if axis == "y" else "westmost"
                if indices == sorted(indices):
                    span += f" (bit 0 {first})"
                elif indices == sorted(indices, reverse=True):
                    span += f" (bit {indices[0]} {first})"
                else:
                    span += " (by chain, see below)"
            rows.append([edge, f"``{name}``", ", ".join(layers), str(len(members)), span, pitch])
    lines = list_table(["Edge", "Pins", "Layer", "Count", "Centres (um)", "Pitch (um)"], rows)
    lines.append("")
    lines.append("East pins stand on the east edge of each revision, at x = "
                 + " and ".join(f"{number(sizes[revision][0])} um ({revision})" for revision in REVISIONS)
                 + ", at the same heights in both.")
    return lines


def clock_insertion(library, clock, timing_type):
    text = library.read_text()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        sys.exit(f"{library}: no pin {clock}")
    end = text.find("\n    pin(", start + 1)
    found = re.search(rf"timing_type : {timing_type};\s*cell_rise\(\w+\)\s*\{{\s*values\(\"([^\"]+)\"",
                      text[start:end if end > 0 else None])
    if not found:
        sys.exit(f"{library}: no {timing_type} on {clock}")
    return float(found.group(1).split(",")[0])


def reference_latency(budgets, clock, ports):
    late, early = [], []
    for line in budgets.read_text().splitlines():
        name, direction, max_clock, max_time, min_clock, min_time = line.split()
        stem = bus(name.strip("{}"))[0]
        if direction == "input" and stem in ports:
            if max_clock == clock:
                late.append(float(max_time) - ports[stem])
            if min_clock == clock:
                early.append(float(min_time))
    if not late or not early:
        sys.exit(f"{budgets}: no input budget on {clock}")
    return min(early), max(late)


def clock_table(folder):
    rows = []
    budget_ports = {"clk_core": {f"rpl{g}_data": 425.0 for g in range(4)},
                    "clk_cap": {f"cap{g}_data": 445.0 for g in range(4)}}
    for revision in REVISIONS:
        for corner in ("SS", "FF", "TT"):
            library = folder / revision / "lib" / f"ede_top_func_{corner}.lib"
            for clock in ("clk_core", "clk_cap"):
                low = clock_insertion(library, clock, "min_clock_tree_path")
                high = clock_insertion(library, clock, "max_clock_tree_path")
                budgets = folder / "correlation" / f"{revision}_func_{corner}.budgets"
                if budgets.exists():
                    early, late = reference_latency(budgets, clock, budget_ports[clock])
                    reference = f"{early:.1f} / {late:.1f}"
                else:
                    reference = "not timed"
                rows.append([revision, corner, f"``{clock}``", f"{low:.1f} to {high:.1f}", reference])
    return list_table(["Revision", "Corner", "Clock", "Insertion in the model (ps)",
                       "Budget reference, early / late (ps)"], rows)


def replace(document, name, lines):
    text = document.read_text()
    begin = f".. generated {name}: begin"
    end = f".. generated {name}: end"
    if begin not in text or end not in text:
        sys.exit(f"{document}: no markers for {name}")
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    document.write_text(head + begin + "\n\n" + "\n".join(lines) + "\n\n" + end + tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off, with base/ and shrunk/")
    parser.add_argument("--doc", required=True, help="document whose generated tables are written again")
    args = parser.parse_args()

    folder = pathlib.Path(args.handoff)
    document = pathlib.Path(args.doc)
    replace(document, "pins", pin_table(folder))
    replace(document, "clocks", clock_table(folder))
    print(f"{document}: pin and clock tables written from {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
