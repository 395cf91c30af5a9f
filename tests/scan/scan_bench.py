#!/usr/bin/env python3
"""Writes the design-specific part of the scan shift bench from a level's
netlist, its partitions' netlists and its chain list: the instance, the chain
table and the flop taps."""

import argparse
import pathlib
import re
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 8 or words[2] != "length":
                sys.exit(f"{path}: {line}")
            chains.append({"length": int(words[3]), "parity": int(words[5]), "clock": words[7], "flops": []})
        elif len(words) in (4, 5):
            chain, index, parity = int(words[0]), int(words[1]), int(words[2])
            if chain != len(chains) - 1 or index != len(chains[-1]["flops"]):
                sys.exit(f"{path}: flop out of order: {line}")
            chains[-1]["flops"].append((tuple(words[3:]), parity))
        else:
            sys.exit(f"{path}: {line}")
    for number, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {number} lists {len(chain['flops'])} of {chain['length']} flops")
    return chains


def read_netlist(path):
    module = None
    ports = []
    cells = set()
    with path.open() as netlist:
        for line in netlist:
            if module is None:
                found = re.match(r"^module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                continue
            declaration = PORT_DECLARATION.match(line)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports.append((direction, name, width))
                continue
            cell = CELL.match(line)
            if cell:
                cells.add(cell.group(1))
    return module, ports, cells


def read_netlists(top, partitions):
    module, ports, cells = read_netlist(top)
    modules = [module]
    for path in partitions:
        partition, _, partition_cells = read_netlist(path)
        if partition in modules:
            sys.exit(f"{path}: module {partition} is already defined")
        modules.append(partition)
        cells |= partition_cells
    return module, ports, cells, modules[1:]


def cell_models(cells, model_dir, out):
    # Only RVT models ship with the kit. The other flavors have the same
    # function, so their models are the RVT ones under the flavor's name.
    models = {}
    for path in sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")):
        for block in MODULE.finditer(path.read_text()):
            models[block.group(1)] = block.group(0)
    renamed = []
    for cell in sorted(cells):
        base, flavor = cell.rsplit("_", 1)
        if flavor == "R":
            continue
        source = f"{base}_R"
        if source not in models:
            sys.exit(f"no model for {cell}")
        renamed.append("`celldefine\n" + models[source].replace(source, cell, 1) + "\n`endcelldefine\n")
    missing = [cell for cell in cells if cell.endswith("_R") and cell not in models]
    if missing:
        sys.exit(f"no model for {' '.join(sorted(missing))}")
    out.write_text("`timescale 1ns/10ps\n\n" + "\n".join(renamed))


def bench_include(module, ports, chains, out):
    names = {name for _, name, _ in ports}
    for needed in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit(f"{module} has no port {needed}")
    clocks = [name for direction, name, _ in ports if direction == "input" and name.startswith("clk")]
    chain_clocks = [chain["clock"] for chain in chains]
    if not set(chain_clocks) <= set(clocks):
        sys.exit(f"{module}: chains run on {' '.join(sorted(set(chain_clocks) - set(clocks)))}, which is no clock port")
    clocks.sort(key=lambda name: -chain_clocks.count(name))
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int FLOPS = {sum(chain['length'] for chain in chains)};",
        f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit OUTPUT_PARITY [CHAINS] = '{" + ", ".join(str(chain["parity"]) for chain in chains) + "};",
    ]
    first = []
    count = 0
    for chain in chains:
        first.append(count)
        count += chain["length"]
    lines.append("localparam int FIRST_FLOP [CHAINS] = '{" + ", ".join(map(str, first)) + "};")
    parities = "".join(str(parity) for chain in reversed(chains) for _, parity in reversed(chain["flops"]))
    lines.append(f"localparam bit [FLOPS-1:0] FLOP_PARITY = {count}'b{parities};")
    lines += ["", "logic [CHAINS-1:0] scan_in;", "wire [CHAINS-1:0] scan_out;", "wire [FLOPS-1:0] flop_output;", ""]

    # Resets are held inactive, so that a clock gate opens by its test enable
    # alone. Every other input is held low, and outputs stay open. The clock
    # of most chains is the bench's clock, and any other runs a quarter period
    # behind it, so that a chain which passed from the first clock's flops
    # onto the other's would lose a bit.
    connections = []
    for direction, name, width in ports:
        if name in clocks:
            value = "clock" if name == clocks[0] else "late_clock"
        elif name in ("scan_en", "test_mode") or re.fullmatch(r"rst\w*_n", name):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"  .{name}({value})")
    lines += [f"{module} dut (", ",\n".join(connections), ");", ""]

    index = 0
    for chain in chains:
        for names, _ in chain["flops"]:
            path = "".join(f"\\{name} ." for name in names)
            lines.append(f"assign flop_output[{index}] = dut.{path}QN;")
            index += 1
    out.write_text("\n".join(lines) + "\n")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--partition", type=pathlib.Path, action="append", default=[],
                        help="netlist of a partition that the level instantiates")
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--cell-models", type=pathlib.Path, required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for scan_dut.svh and scan_cells.v")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if not chains:
        sys.exit(f"{arguments.chains}: no chains")
    module, ports, cells, partitions = read_netlists(arguments.netlist, arguments.partition)
    arguments.out.mkdir(parents=True, exist_ok=True)
    cell_models(cells, arguments.cell_models, arguments.out / "scan_cells.v")
    clocks = bench_include(module, ports, chains, arguments.out / "scan_dut.svh")
    inside = " with " + " ".join(partitions) if partitions else ""
    print(f"{module}{inside}: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"{len(cells)} cell types, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
