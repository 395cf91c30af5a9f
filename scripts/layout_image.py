#!/usr/bin/env python3
"""Picture of a routed level, drawn from its final GDS and DEF."""

import argparse
import os
import re
import struct
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# Marker layers, above every number of the kit
OWN_CELLS = (1000, 0)
PARTITION_CELLS = (1000, 1)
MACROS = (1001, 0)
PARTITION_OUTLINE = (1002, 0)
DIE = (1003, 0)
TEXT = (1004, 0)
SWATCH_FRAME = (1005, 0)
SIGNAL = 0
SUPPLY = 5

# Every color lies on a 4-bit grid, so that the palette keeps it exactly.
BACKGROUND = 0x111111
METAL_COLORS = {
    2: 0x3377dd,
    3: 0x44aa55,
    4: 0xdd4433,
    5: 0xcc44cc,
    6: 0x33bbcc,
    7: 0xddcc33,
}


def fail(message):
    print(f"layout_image: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def numbers(text):
    return [int(item) for item in text.split(",") if item]


def layer(layout, spec):
    return layout.layer(spec[0], spec[1])


def is_logic(lef_class):
    return lef_class.startswith("CORE") and lef_class not in ("CORE SPACER", "CORE WELLTAP")


def mark_cells(layout, cell, macros, cells_layer, closing):
    """Tint the logic cells of one level and draw its macros as boxes."""
    boxes = db.Region()
    for instance in cell.each_inst():
        master = macros.get(instance.cell.name)
        if master and is_logic(master["class"]):
            boxes.insert(instance.bbox())

    # A small closing joins the cells of a row into one area, which reads
    # better than the speckle of single cells at this scale.
    size = round(closing / layout.dbu)
    cell.shapes(layer(layout, cells_layer)).insert(boxes.sized(size).sized(-size))

    # The memories' GDS cells are empty, so their outlines come from the LEF.
    for child in cell.each_child_cell():
        child_cell = layout.cell(child)
        master = macros.get(child_cell.name)
        if not master or master["class"] != "BLOCK" or not child_cell.is_empty():
            continue
        width, height = master["size"]
        outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        child_cell.shapes(layer(layout, MACROS)).insert(outline)
    return boxes.count()


def read_wires(def_path, lef_paths, macros, layout, top):
    """Copy the DEF's wires into the top cell, signal and supply apart."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    for switch in ("produce_lef_pins", "produce_obstructions", "produce_blockages",
                   "produce_via_geometry", "produce_pins", "produce_labels",
                   "produce_net_names", "produce_cell_outlines", "produce_regions"):
        setattr(config, switch, False)
    config.produce_routing = True
    config.routing_datatype = SIGNAL
    config.produce_special_routing = True
    config.special_routing_datatype = SUPPLY
    config.instance_property_name = 1
    wires = db.Layout()

    # The reader warns of every purpose that is turned off above, on the
    # standard output of the process. Those lines are dropped, others kept.
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as messages:
        os.dup2(messages.fileno(), 1)
        try:
            wires.read(def_path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        messages.seek(0)
        lines = [line for line in messages
                 if not re.match(r"Warning: No mapping for (layer '\w+', )?purpose", line)]
    print("".join(lines), end="")
    missing = [line for line in lines if "Macro not found" in line]
    if missing:
        fail(f"{def_path}: {len(missing)} masters without a LEF among the --lef files")
    wires_top = wires.top_cell()
    if wires_top.name != top.name:
        fail(f"{def_path} holds {wires_top.name}, the GDS holds {top.name}")

    counts = {SIGNAL: 0, SUPPLY: 0}
    for info in wires.layer_infos():
        match = re.fullmatch(r"M(\d+)", info.name or "")
        if not match or info.datatype not in counts:
            continue
        target = layer(layout, (1100 + int(match.group(1)), info.datatype))
        shapes = wires_top.shapes(wires.layer(info))
        top.shapes(target).insert(shapes, db.ICplxTrans(wires.dbu / layout.dbu))
        counts[info.datatype] += shapes.size()

    placements = []
    for instance in wires_top.each_inst():
        master = macros.get(instance.cell.name)
        if master and master["size"]:
            box = db.DBox(0, 0, *master["size"]).transformed(instance.dcplx_trans)
            placements.append((instance.cell.name, str(instance.property(1)), box))
    return counts, placements


def text_region(layout, text, height):
    return db.TextGenerator.default_generator().text(text, layout.dbu, height)


def place_text(glyphs, box, layout):
    """Center the text in the box, turned upright where the box is tall."""
    frame = glyphs.bbox()
    width = box.width() / layout.dbu
    height = box.height() / layout.dbu
    if frame.width() > 0.9 * width and height > width:
        glyphs = glyphs.transformed(db.Trans(db.Trans.R90))
        frame = glyphs.bbox()
    scale = min(1.0, 0.9 * width / frame.width(), 0.9 * height / frame.height())
    glyphs = glyphs.transformed(db.ICplxTrans(scale))
    frame = glyphs.bbox()
    center = box.center()
    return glyphs.transformed(db.Trans(round(center.x / layout.dbu) - frame.center().x,
                                       round(center.y / layout.dbu) - frame.center().y))


def label_instances(layout, top, placements, patterns, height):
    shapes = top.shapes(layer(layout, TEXT))
    for master, name, box in placements:
        if master not in patterns:
            continue
        index = re.search(r"\[(\d+)\]", name)
        text = patterns[master].format(index=index.group(1) if index else "")
        shapes.insert(place_text(text_region(layout, text, height), box, layout))


def draw_legend(layout, top, entries, origin, height):
    """Swatches and names in one row below the die."""
    shapes = top.shapes(layer(layout, TEXT))
    x, y = origin
    for spec, name in entries:
        swatch = db.DBox(x, y, x + 2 * height, y + height)
        top.shapes(layer(layout, spec)).insert(swatch.to_itype(layout.dbu))
        top.shapes(layer(layout, SWATCH_FRAME)).insert(swatch.to_itype(layout.dbu))
        glyphs = text_region(layout, name, 0.8 * height)
        frame = glyphs.bbox()
        shift = db.Trans(round((x + 2.6 * height) / layout.dbu) - frame.left,
                         round((y + 0.5 * height) / layout.dbu) - frame.center().y)
        shapes.insert(glyphs.transformed(shift))
        x += 3.4 * height + frame.width() * layout.dbu


def add_layer(view, spec, color, pattern=0, frame=None, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{spec[0]}/{spec[1]}@1"
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def write_png(pixels, path, colors=256):
    """Write the picture with a palette of its most frequent colors."""
    height, width = pixels.shape
    coarse = ((pixels >> 20) & 0xf) << 8 | ((pixels >> 12) & 0xf) << 4 | ((pixels >> 4) & 0xf)
    counts = numpy.bincount(coarse.ravel(), minlength=4096)
    palette = numpy.argsort(counts)[::-1][:colors]
    palette = palette[counts[palette] > 0]
    levels = numpy.stack([(palette >> 8) & 0xf, (palette >> 4) & 0xf, palette & 0xf], axis=1)
    grid = numpy.arange(4096)
    grid = numpy.stack([(grid >> 8) & 0xf, (grid >> 4) & 0xf, grid & 0xf], axis=1)
    distance = ((grid[:, None, :] - levels[None, :, :]) ** 2).sum(axis=2)
    indices = distance.argmin(axis=1).astype(numpy.uint8)[coarse]
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), indices])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", (levels * 17).astype(numpy.uint8).tobytes()))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1600, help="pixels along the die's longer side")
    parser.add_argument("--label", action="append", default=[],
                        help="MASTER=TEXT for each instance of MASTER; TEXT may hold {index}")
    parser.add_argument("--label-size", type=float, default=24, help="pixels")
    parser.add_argument("--legend-size", type=float, default=14, help="pixels")
    parser.add_argument("--metals", default="2,3,4,5,6,7")
    parser.add_argument("--supply-metals", default="")
    parser.add_argument("--cells-over-wires", action="store_true",
                        help="dotted cells drawn over the wires, for a sparse level")
    parser.add_argument("--wire-width", type=float, default=1.0, help="pixels")
    arguments = parser.parse_args()

    for path in [arguments.gds, arguments.def_path] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    macros = read_lef_macros(arguments.lef)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    pixel = max(die.width(), die.height()) / arguments.size

    counts, placements = read_wires(arguments.def_path, arguments.lef, macros, layout, top)
    if counts[SIGNAL] == 0:
        fail(f"no signal wires in {arguments.def_path}")

    # Partitions are the blocks that have a layout of their own in the GDS.
    partitions = []
    for child in top.each_child_cell():
        cell = layout.cell(child)
        master = macros.get(cell.name)
        if master and master["class"] == "BLOCK" and not cell.is_empty():
            partitions.append(cell)
    cells = mark_cells(layout, top, macros, OWN_CELLS, 2 * pixel)
    for cell in partitions:
        mark_cells(layout, cell, macros, PARTITION_CELLS, 2 * pixel)
        outline = db.DBox(0, 0, *macros[cell.name]["size"]).to_itype(layout.dbu)
        cell.shapes(layer(layout, PARTITION_OUTLINE)).insert(outline)
    top.shapes(layer(layout, DIE)).insert(top.bbox())
    if cells == 0:
        fail(f"no logic cells in {top.name} of {arguments.gds}")

    patterns = dict(item.split("=", 1) for item in arguments.label)
    label_instances(layout, top, placements, patterns, arguments.label_size * pixel)

    # Legend
    metals = numbers(arguments.metals)
    entries = []
    if partitions:
        entries.append((PARTITION_CELLS, "partition cells"))
    entries.append((OWN_CELLS, "top cells" if partitions else "cells"))
    entries.append((MACROS, "macros"))
    entries += [((1100 + number, SIGNAL), f"M{number}") for number in metals]
    if arguments.supply_metals:
        entries.append(((1100 + numbers(arguments.supply_metals)[0], SUPPLY), "supply"))
    legend_height = arguments.legend_size * pixel
    draw_legend(layout, top, entries, (die.left, die.bottom - 2.2 * legend_height), legend_height)

    print(f"{top.name}: {die.width():.1f} x {die.height():.1f} um, {cells} logic cells, "
          f"partitions {' '.join(sorted(set(cell.name for cell in partitions))) or 'none'}, "
          f"{counts[SIGNAL]} signal and {counts[SUPPLY]} supply wires")

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier_levels = 8
    view.clear_layers()

    partition_cells = 0x335566
    top_cells = 0xddddcc
    add_layer(view, DIE, 0x222233, frame=0x778888)
    add_layer(view, PARTITION_CELLS, partition_cells)
    if not arguments.cells_over_wires:
        add_layer(view, OWN_CELLS, partition_cells)
    for number in numbers(arguments.supply_metals):
        add_layer(view, (1100 + number, SUPPLY), 0x445555, pattern=2)
    for number in metals:
        add_layer(view, (1100 + number, SIGNAL), METAL_COLORS[number])
    if arguments.cells_over_wires:
        add_layer(view, OWN_CELLS, top_cells, pattern=2)
    add_layer(view, MACROS, 0x3366aa, frame=0xaaccee)
    add_layer(view, PARTITION_OUTLINE, 0, pattern=1, frame=0xeeeeee, width=2)
    add_layer(view, SWATCH_FRAME, 0, pattern=1, frame=0x778888)
    add_layer(view, TEXT, 0xffffff, frame=0xffffff)

    margin = 12 * pixel
    box = db.DBox(die.left - margin, die.bottom - 3.2 * legend_height,
                  die.right + margin, die.top + margin)
    width = round(box.width() / pixel)
    height = round(box.height() / pixel)
    oversampling = 4
    line_width = max(1, round(arguments.wire_width * oversampling))
    image = view.get_pixels_with_options(width, height, line_width, oversampling, 0, box)

    # The buffer's bytes begin with its width and height.
    pixels = numpy.frombuffer(image.to_bytes(), dtype=numpy.uint32)[2:].reshape(height, width)
    write_png(pixels, arguments.out)
    print(f"{arguments.out}: {width} x {height} px, {os.path.getsize(arguments.out)} bytes")


if __name__ == "__main__":
    main()
