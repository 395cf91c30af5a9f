#!/usr/bin/env python3
"""Floorplan of ede_top: outline, strips, partition and FIFO sites, pin coordinates."""

import argparse
import json
import math
import pathlib
import re
import sys

# Kit grids (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

# Partition origins sit on the site and row grid and on the M4 and M5 tracks, so that
# partition pins land on the top's tracks: x on lcm(0.054, 0.048), y on lcm(0.27, 0.048).
ORIGIN_GRID_X = 0.432
ORIGIN_GRID_Y = 2.160

# The core is inset so that rows, FIFO pins and partition origins share one grid.
CORE_INSET_X = 1.080
CORE_INSET_Y = 2.160

# Bands of the outline
WEST_COLUMN = 20.0
CHANNEL = 8.0
EAST_MARGIN = 5.0

# The strips are sized from their worst cuts. Every east-west bus runs on M4
# and M6, of whose free tracks we plan to use 60%. The M6 straps of the top's
# grid take one pair (0.672 um plus spacing) every 10.8 um. The north cut, just
# east of the west column, carries the four replay buses with their credits.
# The south cut, over G3's FIFO pair, carries the mismatch buses of G0 to G2 on
# M6, and on M4 only above the FIFOs, which block M1 to M4. Both keep 2 um for
# the partitions' pin escapes along the row.
TRACK_USE = 0.60
STRAP_SHARE = (0.672 + 2 * 0.048) / 10.8
REPLAY_BUS_BITS = 1 + 1 + 3 + 128 + 1
MISMATCH_BUS_BITS = 1 + 3 + 128
PIN_ESCAPE = 2.0
FIFO_CLEARANCE = 1.0


def bits_per_um(layers):
    density = {"M4": 1 / 0.048, "M6": (1 - STRAP_SHARE) / 0.064}
    return TRACK_USE * sum(density[layer] for layer in layers)


def north_strip_height():
    return 4 * REPLAY_BUS_BITS / bits_per_um(("M4", "M6")) + PIN_ESCAPE


def south_strip_height():
    # M6 over the whole strip, M4 from the FIFO tops up: solve for the height h
    # in bits_m6 * h + bits_m4 * (h - m4_start) = bits.
    m4_start = CORE_INSET_Y + FIFO_SIZE[1] + FIFO_CLEARANCE + PIN_ESCAPE
    bits = 3 * MISMATCH_BUS_BITS + bits_per_um(("M4",)) * m4_start
    return bits / bits_per_um(("M4", "M6"))


# Capture FIFO pair: two fakeregfile_64x64 at the west end of each group, pins facing east.
# The gap between them takes the west macro's pins.
FIFO_SIZE = (8.360, 28.000)
FIFO_GAP = 8.0
FIFO_ORIENT = "MY"

# Pin pitches, in tracks of the pin layer
WEST_PITCH = 3 * 0.048
SOUTH_PITCH = 4 * 0.048
SCAN_PITCH = 8 * 0.048
CAPTURE_PIN_OFFSET = 27.0
WEST_BAND_GAP = 1.0

GROUPS = 4
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ede_pkg.sv"

# Partition ports that drive, for the abstract view
OUTPUT_PORTS = re.compile(r"^(rpl_credit|cap_ready|mis_.*|scan_out.*|res_valid|res_data.*)$")


def chain_counts(path=PACKAGE):
    """Scan chains per level, from the shared package."""
    counts = dict(re.findall(r"localparam int (\w+_CHAINS) = (\d+);", path.read_text()))
    return {name: int(value) for name, value in counts.items()}


def snap(value, grid, origin=0.0, up=False):
    steps = (value - origin) / grid
    steps = math.ceil(steps - 1e-9) if up else round(steps)
    return round(origin + steps * grid, 4)


def on_track(layer, value):
    offset, pitch = TRACKS[layer]
    return snap(value, pitch, offset)


def bit(name, index):
    return f"{name}[{index}]"


class Partition:
    def __init__(self, name, view):
        self.name = name
        x0, y0, x1, y1 = view["die"]
        self.width = round(x1 - x0, 4)
        self.height = round(y1 - y0, 4)
        self.core = view["core"]
        self.pins = {pin["name"]: pin for pin in view["pins"]}

    def pin_x(self, name):
        return float(self.pins[name]["x"])

    def pin_y(self, name):
        return float(self.pins[name]["y"])


class Floorplan:
    def __init__(self, group, compare, east_edge=None):
        self.group = group
        self.compare = compare

        chains = chain_counts()
        self.group_chains = chains["GROUP_CHAINS"]
        first_compare = GROUPS * self.group_chains
        first_top = first_compare + chains["COMPARE_CHAINS"]
        self.compare_chains = range(first_compare, first_top)
        self.top_chains = range(first_top, first_top + chains["TOP_CORE_CHAINS"] + chains["TOP_CAP_CHAINS"])

        # Partition row
        self.row_y = snap(south_strip_height(), ORIGIN_GRID_Y, up=True)
        group_x0 = snap(WEST_COLUMN, ORIGIN_GRID_X, up=True)
        group_pitch = snap(group.width + CHANNEL, ORIGIN_GRID_X, up=True)
        self.channel = round(group_pitch - group.width, 4)
        self.group_x = [round(group_x0 + g * group_pitch, 4) for g in range(GROUPS)]
        self.compare_x = round(group_x0 + GROUPS * group_pitch, 4)
        row_height = max(group.height, compare.height)

        # Outline: the east edge is a parameter, the rest follows from the row and strips
        if east_edge is None:
            east_edge = self.compare_x + compare.width + EAST_MARGIN
        self.die_width = snap(east_edge, SITE_WIDTH, CORE_INSET_X, up=True)
        core_top = self.row_y + row_height + north_strip_height() - CORE_INSET_Y
        core_top = snap(core_top, ROW_HEIGHT, CORE_INSET_Y, up=True)
        self.die_height = round(core_top + CORE_INSET_Y, 4)
        self.core = (CORE_INSET_X, CORE_INSET_Y,
                     round(self.die_width - CORE_INSET_X, 4), round(self.die_height - CORE_INSET_Y, 4))
        self.row_top = round(self.row_y + row_height, 4)
        if self.compare_x + compare.width > self.core[2]:
            sys.exit(f"east edge {east_edge} cuts the compare partition (ends at {self.compare_x + compare.width})")

        self.fifos = []
        for g in range(GROUPS):
            west = self.group_x[g]
            east = snap(west + FIFO_SIZE[0] + FIFO_GAP, SITE_WIDTH, CORE_INSET_X, up=True)
            self.fifos.append([(west, CORE_INSET_Y, FIFO_ORIENT), (east, CORE_INSET_Y, FIFO_ORIENT)])
        if self.fifos[0][0][1] + FIFO_SIZE[1] > self.row_y - 4.0:
            sys.exit("south strip too low for the capture FIFOs")

        self.pins = []
        self.place_west_pins()
        self.place_south_pins()
        self.place_north_pins()
        self.place_east_pins()
        self.check_pins()

    # Replay links: one band per link from the north end down, link 0 first and data[0] lowest
    # in its band. The bands sit high on the edge, so that each bus climbs into the north strip
    # within the column rather than running east in the south strip.
    def place_west_pins(self):
        band = 131 * WEST_PITCH
        top = on_track("M4", self.die_height - CORE_INSET_Y)
        for g in range(GROUPS):
            names = [f"rpl{g}_credit", f"rpl{g}_valid", f"rpl{g}_sop", f"rpl{g}_cfg"]
            names += [bit(f"rpl{g}_data", i) for i in reversed(range(128))]
            y = top - g * (band + WEST_BAND_GAP)
            for name in names:
                self.add_pin(name, "M4", 0.0, on_track("M4", y))
                y -= WEST_PITCH

    # Capture streams east of each FIFO pair, clocks and resets over the channel between G1 and G2
    def place_south_pins(self):
        for g in range(GROUPS):
            x = self.group_x[g] + CAPTURE_PIN_OFFSET
            names = [f"cap{g}_valid", f"cap{g}_sop"] + [bit(f"cap{g}_data", i) for i in range(128)]
            for name in names:
                self.add_pin(name, "M5", on_track("M5", x), 0.0)
                x += SOUTH_PITCH
        self.clock_x = on_track("M5", self.group_x[2] - self.channel / 2)
        self.add_pin("clk_cap", "M5", self.clock_x, 0.0)
        self.add_pin("rst_cap_n", "M5", on_track("M5", self.clock_x + 1.0), 0.0)

    # Scan pins of a group straight above its own; the compare partition's and the top's chains
    # just west of the compare partition, since no north pin may lie above it
    def place_north_pins(self):
        y = self.die_height
        self.add_pin("clk_core", "M5", self.clock_x, y)
        self.add_pin("rst_core_n", "M5", on_track("M5", self.clock_x + 1.0), y)
        self.add_pin("scan_en", "M5", on_track("M5", self.clock_x - 1.0), y)
        self.add_pin("test_mode", "M5", on_track("M5", self.clock_x - 2.0), y)
        for g in range(GROUPS):
            for k in range(self.group_chains):
                chain = g * self.group_chains + k
                for port in ("scan_in", "scan_out"):
                    x = self.group_x[g] + self.group.pin_x(bit(port, k))
                    self.add_pin(bit(port, chain), "M5", on_track("M5", x), y)
        x = self.compare_x - self.channel
        for chain in reversed([*self.compare_chains, *self.top_chains]):
            for port in ("scan_out", "scan_in"):
                self.add_pin(bit(port, chain), "M5", on_track("M5", x), y)
                x -= SCAN_PITCH

    # Results stream level with the compare partition's own pins
    def place_east_pins(self):
        names = ["res_valid", "res_ready"] + [bit("res_data", i) for i in range(64)]
        for name in names:
            y = self.row_y + self.compare.pin_y(name)
            self.add_pin(name, "M4", self.die_width, on_track("M4", y))

    def add_pin(self, name, layer, x, y):
        self.pins.append({"name": name, "layer": layer, "x": round(x, 4), "y": round(y, 4)})

    def check_pins(self):
        names = [pin["name"] for pin in self.pins]
        if len(names) != len(set(names)):
            sys.exit("a top pin is placed twice")
        by_edge = {}
        for pin in self.pins:
            if pin["y"] in (0.0, self.die_height):
                if pin["x"] >= self.compare_x:
                    sys.exit(f"{pin['name']} lies above or below the compare partition")
                by_edge.setdefault(("y", pin["y"]), []).append(pin["x"])
            else:
                by_edge.setdefault(("x", pin["x"]), []).append(pin["y"])
        for edge, places in by_edge.items():
            places.sort()
            for a, b in zip(places, places[1:]):
                if b - a < 0.095:
                    sys.exit(f"pins closer than two tracks on the edge {edge[0]} = {edge[1]}: {a}, {b}")

    # Cuts measured at the first global route (design review DR-7 and DR-8)
    def cuts(self):
        fifo_centre = self.fifos[3][0][0] + FIFO_SIZE[0] / 2
        return {
            "north_west_column": {"x": round(self.group_x[0] + 2.0, 3),
                                  "y": [self.row_top, self.core[3]]},
            "south_g3_fifos": {"x": round(fifo_centre, 3),
                               "y": [self.core[1], self.row_y]},
        }

    def summary(self):
        return {
            "die": [0.0, 0.0, self.die_width, self.die_height],
            "core": list(self.core),
            "strips": {"south": self.row_y, "row": round(self.row_top - self.row_y, 4),
                       "north": round(self.die_height - self.row_top, 4),
                       "west_column": self.group_x[0], "channel": self.channel},
            "partitions": {**{f"group{g}": [self.group_x[g], self.row_y, "R0"] for g in range(GROUPS)},
                           "compare": [self.compare_x, self.row_y, "R0"]},
            "fifos": self.fifos,
            "cuts": self.cuts(),
            "pins": len(self.pins),
            "aspect_ratio": round(self.die_width / self.die_height, 3),
            "compare_width": self.compare.width,
            "scan_chains": {"compare": [self.compare_chains[0], self.compare_chains[-1]],
                            "top": [self.top_chains[0], self.top_chains[-1]]},
        }


def write_make(plan, path):
    die = " ".join(f"{v:g}" for v in (0, 0, plan.die_width, plan.die_height))
    core = " ".join(f"{v:g}" for v in plan.core)
    path.write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def write_sites(plan, path):
    lines = [f"set top_group_sites {{{' '.join(f'{{{x:g} {plan.row_y:g} R0}}' for x in plan.group_x)}}}",
             f"set top_compare_site {{{plan.compare_x:g} {plan.row_y:g} R0}}",
             "set top_fifo_sites {"]
    for pair in plan.fifos:
        lines.append("  {" + " ".join(f"{{{x:g} {y:g} {o}}}" for x, y, o in pair) + "}")
    lines.append("}")
    core_chains = plan.top_chains[0], chain_counts()["TOP_CORE_CHAINS"]
    lines.append(f"set top_core_chains {{{core_chains[0]} {core_chains[1]}}}")
    lines.append(f"set top_capture_chains {{{core_chains[0] + core_chains[1]} {len(plan.top_chains) - core_chains[1]}}}")
    path.write_text("\n".join(lines) + "\n")


def write_pins(plan, path):
    lines = [f"place_pin -pin_name {{{p['name']}}} -layer {p['layer']} -location {{{p['x']:g} {p['y']:g}}}"
             " -force_to_die_boundary" for p in plan.pins]
    path.write_text("\n".join(lines) + "\n")


# Supply straps of the partitions' own grid, which are their supply pins
SUPPLY_LAYER = "M6"
SUPPLY_WIDTH = 0.288
SUPPLY_SPACING = 0.096
SUPPLY_PITCH = 5.4
SUPPLY_OFFSET = 0.513


def write_abstract(part, path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {part.name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {part.name} 0 0 ;",
             f"  SIZE {part.width:.3f} BY {part.height:.3f} ;", "  SYMMETRY X Y ;"]
    for pin in part.pins.values():
        x, y, layer, side = float(pin["x"]), float(pin["y"]), pin["layer"], pin["side"]
        depth = 0.12
        rect = {"N": (x - 0.012, part.height - depth, x + 0.012, part.height),
                "S": (x - 0.012, 0.0, x + 0.012, depth),
                "E": (part.width - depth, y - 0.012, part.width, y + 0.012),
                "W": (0.0, y - 0.012, depth, y + 0.012)}[side]
        direction = "OUTPUT" if OUTPUT_PORTS.match(pin["name"]) else "INPUT"
        use = "CLOCK" if pin["name"].startswith("clk") else "SIGNAL"
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                  "    PORT", f"      LAYER {layer} ;",
                  "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END", f"  END {pin['name']}"]

    # Ground comes first in each pair of straps, as pdngen lays them
    core_y0, core_y1 = part.core[1], part.core[3]
    for net, use, shift in (("VSS", "GROUND", 0.0), ("VDD", "POWER", SUPPLY_WIDTH + SUPPLY_SPACING)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {SUPPLY_LAYER} ;"]
        y = core_y0 + SUPPLY_OFFSET + shift
        while y + SUPPLY_WIDTH <= core_y1:
            lines.append(f"        RECT {part.core[0]:.3f} {y:.3f} {part.core[2]:.3f} {y + SUPPLY_WIDTH:.3f} ;")
            y += SUPPLY_PITCH
        lines += ["    END", f"  END {net}"]

    # Pins stand on M4 and M5 at the edges, so those obstructions stop short of the outline
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        inset = 0.2 if layer in ("M4", "M5") else 0.0
        lines += [f"    LAYER {layer} ;",
                  f"      RECT {inset:.3f} {inset:.3f} {part.width - inset:.3f} {part.height - inset:.3f} ;"]
    lines += ["  END", f"END {part.name}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partitions", required=True, help="outlines and pins of the partitions (JSON)")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--east-edge", type=float, help="x of the east edge in um (default: compare partition + margin)")
    parser.add_argument("--abstracts", action="store_true", help="also write LEF abstracts of the partitions")
    args = parser.parse_args()

    views = json.loads(pathlib.Path(args.partitions).read_text())["levels"]
    group = Partition("ede_group", views["ede_group"])
    compare = Partition("ede_compare", views["ede_compare"])
    plan = Floorplan(group, compare, args.east_edge)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(plan, out / "floorplan.mk")
    write_sites(plan, out / "sites.tcl")
    write_pins(plan, out / "pins.tcl")
    (out / "floorplan.json").write_text(json.dumps(plan.summary(), indent=1) + "\n")
    if args.abstracts:
        write_abstract(group, out / "ede_group.lef")
        write_abstract(compare, out / "ede_compare.lef")
    print(json.dumps({k: v for k, v in plan.summary().items() if k not in ("fifos",)}, indent=1))


if __name__ == "__main__":
    main()
