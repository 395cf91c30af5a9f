#!/usr/bin/env python3
"""Outlines, macro places and pin coordinates of the partitions (writes flow/partitions.json).

Partition height. The top is the west column (20.3 um), the partition row with
a channel (8.2 um) east of each group and a 5 um east margin, the south strip
(43.2 um) and the north strip (28.1 um). Each partition's width is its core
area at its utilization over its core height (die height H less 2.16 um), so
with core areas Ag = 19,940 um2 per group and Ac = 14,943 um2 for the compare
partition (at 112.32 um and 48% and 47%) the aspect ratio is

    (20.3 + 4 * 8.2 + 5 + (4 Ag + Ac) / (H - 2.16)) / (43.2 + H + 28.1)

At H = 112.32 that is 918 / 183.6, about 5:1. Setting it to 4 gives
4 x^2 + 235.7 x - 94,700 = 0 for x = H - 2.16, so x = 127.2 and H = 129.4.
We take 129.6 um (480 rows, about 805 / 200.9 = 4.0:1 with the areas of the
latest synthesis), which lies on the top's origin grid (2.16 um) and on the
M4 tracks.
"""

import argparse
import fractions
import json
import math
import pathlib
import re
import sys

ROW = 0.27
SITE = 0.054
# Widths are whole multiples of the site and of the M5 pitch, so that every
# placed copy keeps its tracks on the top's grid.
WIDTH_STEP = 0.432
DIE_HEIGHT = 129.6
CORE_MARGIN_Y = 1.08
MACRO_Y_STEP = 0.048
TAP_DISTANCE = 25.0
TAP_AREA = 0.108 * ROW

M5_OFFSET, M5_PITCH = 0.012, 0.048
M4_OFFSET, M4_PITCH = 0.012, 0.048
PIN_SIZE = {"M5": (0.024, 0.096), "M4": (0.096, 0.024)}

# clk_core enters every partition's north edge here, over the logic, and
# the other north pins follow it eastwards.
CLOCK_X = 48.0
NORTH_PITCH = 0.384

# Scan chains of each partition, as the shared package sets them
PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "ede_pkg.sv"


def package_value(name):
    match = re.search(rf"localparam int {name} = (\d+);", PACKAGE.read_text())
    if not match:
        sys.exit(f"{PACKAGE}: no {name}")
    return int(match.group(1))


# Share of its width that the compare partition keeps in the later revision
SHRUNK_SHARE = 47 / 56

# Hold buffers and the halo need about 10 um in front of every macro pin edge.
PIN_CHANNEL = 10.8

# Stacked macros keep this apart, so that wires to pins at their corners keep
# their spacing to the other macro.
MACRO_GAP = 2.016

MACROS = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram7_128x64": (16.72, 21.6),
    "fakeram7_64x256": (33.25, 46.8),
    "fakeram7_256x32": (8.36, 42.0),
    "fakeram_256x64": (16.72, 42.0),
}

# Growth of the synthesized cell area to placement: each flop grows by SDFHx1
# over DFFHQNx1, each port gets a buffer, and repair adds a share of the area
# (1% in the first placements of both partitions).
SCAN_GROWTH_UM2 = (1.35 - 1.08) * ROW
PORT_BUFFER_UM2 = 0.27 * ROW
REPAIR_GROWTH = 0.01

# Cell area and flops are those of the synthesis that sized the current plan;
# --synthesis takes them from a newer cell report.
LEVELS = {
    "ede_group": {
        "utilization": 0.48,
        "cell_area_um2": 4153.7,
        "flops": 7664,
        "macros": ["fakeram_256x128", "fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256"],
    },
    "ede_compare": {
        "utilization": 0.47,
        "cell_area_um2": 3622.2,
        "flops": 6634,
        "macros": ["fakeram7_256x32"] * 4 + ["fakeram_256x64"] * 2,
    },
}


def snap(value, step, offset=0.0, rounding=round):
    return round(offset + rounding((value - offset) / step) * step, 4)


def track_x(x):
    return snap(x, M5_PITCH, M5_OFFSET)


def track_y(y):
    return snap(y, M4_PITCH, M4_OFFSET)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def core_of(width):
    return [0.0, CORE_MARGIN_Y, width, round(DIE_HEIGHT - CORE_MARGIN_Y, 4)]


def width_for(level, settings):
    core_height = DIE_HEIGHT - 2 * CORE_MARGIN_Y
    macro_area = sum(MACROS[m][0] * MACROS[m][1] for m in settings["macros"])
    placed = settings["cell_area_um2"] * (1 + REPAIR_GROWTH)
    placed += settings["flops"] * SCAN_GROWTH_UM2 + settings["ports"] * PORT_BUFFER_UM2
    width = (placed + macro_area) / settings["utilization"] / core_height
    # Taps: about three end caps a row, as macros cut the rows, and one tap
    # every TAP_DISTANCE in every other row
    for _ in range(3):
        taps = core_height / ROW * (3 + width / TAP_DISTANCE / 2) * TAP_AREA
        width = (placed + macro_area + taps) / settings["utilization"] / core_height
    return snap(width, WIDTH_STEP, rounding=math.ceil)


def macro(master, index, role, x, y, orient):
    return {
        "master": master,
        "index": index,
        "role": role,
        "origin": [round(x, 3), snap(y, MACRO_Y_STEP, rounding=math.floor)],
        "orient": orient,
        "size": list(MACROS[master]),
    }


def north_flush(master):
    return DIE_HEIGHT - CORE_MARGIN_Y - MACROS[master][1]


def pin_row(names, side, start, pitch, layer="M5"):
    pins = []
    for position, name in enumerate(names):
        along = start + position * pitch
        if side in ("N", "S"):
            pins.append({"name": name, "side": side, "layer": layer, "x": track_x(along)})
        else:
            pins.append({"name": name, "side": side, "layer": layer, "y": track_y(along)})
    return pins


def place_edges(pins, width):
    for pin in pins:
        if pin["side"] == "N":
            pin["y"] = DIE_HEIGHT
        elif pin["side"] == "S":
            pin["y"] = 0.0
        elif pin["side"] == "E":
            pin["x"] = width
        else:
            pin["x"] = 0.0
    return pins


def group_plan(settings):
    width = width_for("ede_group", settings)
    bank = "fakeram_256x128"
    table = "fakeram7_128x64"
    store = "fakeram7_64x256"
    bank_w = MACROS[bank][0]

    # Replay banks on both side edges, pins facing in. The parity store faces
    # west into the encoder's rows and snapshot bank, a pin channel away from
    # the east bank; the H table sits by the north pins, where words enter.
    store_x = width - bank_w - PIN_CHANNEL - MACROS[store][0]
    macros = [
        macro(bank, 0, "replay bank 0 (west)", 0.0, north_flush(bank), "MY"),
        macro(bank, 1, "replay bank 1 (east)", width - bank_w, north_flush(bank), "R0"),
        macro(table, 0, "H table", bank_w + PIN_CHANNEL, north_flush(table), "MY"),
        macro(store, 0, "parity store", store_x, north_flush(store), "R0"),
    ]

    # North: the reset, the replay bus in bit order, the credit, then scan
    north = ["rst_core_n", "rpl_valid", "rpl_sop"] + bus("rpl_cmd", 3) + bus("rpl_data", 128)
    chains = package_value("GROUP_CHAINS")
    north += ["rpl_credit", "scan_en", "test_mode"] + bus("scan_in", chains) + bus("scan_out", chains)
    pins = pin_row(["clk_core"] + north, "N", CLOCK_X, NORTH_PITCH)

    # South: the top's capture FIFO pair sits under the west 30 um, so the
    # capture bus starts east of it and the mismatch bus follows eastwards.
    south = ["cap_valid"] + bus("cap_tag", 2) + bus("cap_data", 128) + ["cap_ready"]
    south += ["mis_valid"] + bus("mis_kind", 3) + bus("mis_data", 128)
    pins += pin_row(south, "S", 31.0, 0.336)
    return width, macros, place_edges(pins, width)


def compare_plan(settings):
    width = settings.get("east_edge") or width_for("ede_compare", settings)
    histogram = "fakeram7_256x32"
    log = "fakeram_256x64"
    log_w, log_h = MACROS[log]

    # Histograms in a row above the popcount band, each a pin channel east of
    # its group's logic, and the last a pin channel west of the fail log. The
    # fail log pair is flush with the north-east corner and moves with the
    # east edge, so the histograms spread again in the shrunk revision.
    histogram_y = 32.0
    histogram_w = MACROS[histogram][0]
    spread = (width - log_w - PIN_CHANNEL - histogram_w - 4.0 - PIN_CHANNEL) / 3
    macros = [
        macro(histogram, g, f"histogram {g}", 4.0 + PIN_CHANNEL + g * spread, histogram_y, "R0")
        for g in range(4)
    ]
    macros += [
        macro(log, 0, "fail log bank 0", width - log_w, north_flush(log), "R0"),
        macro(log, 1, "fail log bank 1", width - log_w, north_flush(log) - log_h - MACRO_GAP, "R0"),
    ]

    # South pins stay put when the east edge moves, so they fit the shrunk outline.
    pins = []
    for g in range(4):
        names = [f"mis{g}_valid"] + bus(f"mis{g}_kind", 3) + bus(f"mis{g}_data", 128)
        pins += pin_row(names, "S", 2.0 + g * 19.5, 0.144)
    chains = package_value("COMPARE_CHAINS")
    north = ["clk_core", "rst_core_n", "scan_en", "test_mode"] + bus("scan_in", chains) + bus("scan_out", chains)
    pins += pin_row(north, "N", CLOCK_X, NORTH_PITCH)
    east = ["res_valid"] + bus("res_data", 64) + ["res_ready"]
    pins += pin_row(east, "E", 4.0, 0.192, layer="M4")
    return width, macros, place_edges(pins, width)


PLANNERS = {"ede_group": group_plan, "ede_compare": compare_plan}


def read_synthesis(path):
    """Cell area and flop count from a flat cell-usage report of synthesis."""
    area = flops = 0.0
    text = pathlib.Path(path).read_text()
    for count, cell_area, cell in re.findall(r"^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\w)$", text, re.M):
        area += float(cell_area)
        if cell.startswith(("DFF", "SDF")):
            flops += int(count)
    if not area:
        sys.exit(f"{path}: no cells found")
    return area, int(flops)


def plan(levels):
    result = {
        "generated_by": "flow/floorplan.py; edit the script and run it again, not this file",
        "units": "um",
        "die_height": DIE_HEIGHT,
        "row_height": ROW,
        "routing_top_layer": "M6",
        "supply_pins": {"layer": "M6", "nets": ["VDD", "VSS"]},
        "levels": {},
    }
    for level, settings in levels.items():
        width, macros, pins = PLANNERS[level](settings)
        # The compare partition keeps its north and south pins when its east
        # edge moves in, to 47/56 of the width at its planned utilization.
        room = width
        if level == "ede_compare" and not settings.get("east_edge"):
            room = width * SHRUNK_SHARE
        crowded = [p["name"] for p in pins if p["side"] in "NS" and p["x"] > room - 1.0]
        if crowded:
            sys.exit(f"{level}: pins {crowded[0]} and {len(crowded) - 1} more lie beyond {room:.1f} um")
        core = core_of(width)
        result["levels"][level] = {
            "die": [0.0, 0.0, width, DIE_HEIGHT],
            "core": core,
            "utilization_target": settings["utilization"],
            "cell_area_um2": round(settings["cell_area_um2"], 1),
            "flops": settings["flops"],
            "macros": macros,
            "pins": pins,
        }
    return result


def dumps(result):
    """JSON with one macro or pin a line, and the note on its origin in the first line."""
    text = json.dumps(result, indent=1)
    for pattern in (r"\[[^\[\]{}]*\]", r"\{[^{}\[]*(\[[^\[\]]*\][^{}\[]*)*\}"):
        text = re.sub(pattern, lambda match: re.sub(r"\s*\n\s*", " ", match.group(0)), text)
    return "{" + text[1:].lstrip() + "\n"


def tcl_list(values):
    return "{" + " ".join(str(v) for v in values) + "}"


def write_tcl(level_plan, path):
    lines = [
        f"set plan_die {tcl_list(level_plan['die'])}",
        f"set plan_core {tcl_list(level_plan['core'])}",
        "set plan_macros {",
    ]
    for m in level_plan["macros"]:
        lines.append(f"  {{{m['master']} {m['index']} {m['origin'][0]} {m['origin'][1]} {m['orient']}}}")
    lines.append("}")
    lines.append("set plan_pins {")
    for p in level_plan["pins"]:
        width, height = PIN_SIZE[p["layer"]]
        lines.append(f"  {{{p['name']} {p['layer']} {p['x']} {p['y']} {width} {height}}}")
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_make(level_plan, path):
    die = " ".join(str(v) for v in level_plan["die"])
    core = " ".join(str(v) for v in level_plan["core"])
    pathlib.Path(path).write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", default=pathlib.Path(__file__).with_name("partitions.json"))
    parser.add_argument("--synthesis", action="append", default=[], metavar="LEVEL=REPORT",
                        help="size LEVEL from this cell report instead of the planned area")
    parser.add_argument("--level", help="level for --tcl and --make")
    parser.add_argument("--tcl", help="write the level's plan as Tcl for the layout hooks")
    parser.add_argument("--make", help="write the level's die and core for the flow's config")
    parser.add_argument("--compare-east-edge", type=float,
                        help="east edge of the compare partition, where a revision sets it; default from utilization")
    parser.add_argument("--from-json", action="store_true", help="read the plan from --json instead of writing it")
    parser.add_argument("--sizes-from", metavar="PLAN",
                        help="size every level as this earlier plan did, for a revision of it")
    parser.add_argument("--compare-share", type=fractions.Fraction,
                        help="east edge of the compare partition as a share of its width in --sizes-from")
    args = parser.parse_args()

    if args.from_json:
        result = json.loads(pathlib.Path(args.json).read_text())
    else:
        levels = {name: dict(settings) for name, settings in LEVELS.items()}
        for item in args.synthesis:
            level, report = item.split("=", 1)
            levels[level]["cell_area_um2"], levels[level]["flops"] = read_synthesis(report)
        if args.sizes_from:
            earlier = json.loads(pathlib.Path(args.sizes_from).read_text())["levels"]
            for level, settings in levels.items():
                settings["cell_area_um2"] = earlier[level]["cell_area_um2"]
                settings["flops"] = earlier[level]["flops"]
            if args.compare_share:
                width = earlier["ede_compare"]["die"][2]
                args.compare_east_edge = snap(width * float(args.compare_share), WIDTH_STEP, rounding=math.floor)
                levels["ede_compare"]["utilization"] = round(
                    earlier["ede_compare"]["utilization_target"] / float(args.compare_share), 4)
        levels["ede_compare"]["east_edge"] = args.compare_east_edge
        for name, settings in levels.items():
            # Port buffers count into the area, so the pins are laid out once to count them.
            settings["ports"] = len(PLANNERS[name](dict(settings, ports=0))[2])
        result = plan(levels)
        pathlib.Path(args.json).write_text(dumps(result))

    if args.tcl or args.make:
        level_plan = result["levels"][args.level]
        if args.tcl:
            write_tcl(level_plan, args.tcl)
        if args.make:
            write_make(level_plan, args.make)


if __name__ == "__main__":
    main()
