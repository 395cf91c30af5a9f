# Maewo-EDE

Maewo-EDE is the LDPC expected-data engine of a NAND tester, in ASAP7. At
readback the pattern generator sends each page's user data again on four
replay links; the engine encodes it with the device's quasi-cyclic LDPC code
(2 KiB of user data, 128-bit circulants, R = 12 parity rows), compares every
word of the raw page read from the device with the word it should be, and
reports failing bits, fail counts, histograms and page status on one results
stream. It serves 16 NAND channels at 3.6 GT/s as four channel groups, each
comparing one 128-bit word per 941 ps core cycle.

![Placement of the top](doc/images/ede_top_placed.png)

*The top's trial placement (run R06 T3): the west column and north strip hold
the replay buses, the south strip the capture FIFO pairs and mismatch buses;
G0 to G3 and the compare partition form the partition row.*

**Status: not signed off.** The design is at its trial layout: every level is
placed, the partitions are globally routed, and the top has had a trial
global route. No level has passed the whole sign-off run yet, and the open
items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS, 28 ps setup uncertainty, 5% OCV | group WNS 0 at placement, +48.4 ps at global route; compare -13.7 ps at placement, +71.7 ps at global route | R05 |
| Capture clock | 1111 ps (900 MHz) | top's own paths met at global route (+88.7 ps for both clocks) | R06 T3 |
| Hold at FF | met, 8 ps uncertainty | group +11.9 ps at global route; top +10.1 ps | R05, R06 |
| Word rate | one word per cycle per group (`bench_words_per_kcycle` at least 1000) | 1000 | R03 |
| Parity bound | 160 core cycles from a codeword's first user word | asserted in every bench run, no failure; 153 cycles worst by budget at R = 12 | R02, R03 |
| FIFO overflow in the sustained run | none | none | R03 |
| Cells | about 22,000 per group, 19,000 compare, 12,000 top | group 27,875 placed, compare 24,101 placed, top 12,718 synthesized | R05, R06 |
| SRAM macros | 30 | 30 | R06 |
| Utilization | 48% groups, 47% compare | 48.3%, 47.6% | R05 |
| Channels between partitions | at most 10 um | 8.2 um | R06 |
| Outline | about 4 times as wide as tall | 5.2 (R06); partitions re-planned at 129.6 um for about 4 | R06 |
| Scan chains | at most 400 flops | group 317 (24 chains); compare 411 with 16 chains, now 20 | R05 |
| SLVT share | at most 32% | 0% (no SLVT in synthesis or repair) | R05 |
| Routing layers | M6 in partitions, M7 at the top | as set in the flow | R05, R06 |
| Static IR drop | 3% per rail (1.5% per level) | not run | |
| Mutants | 26 of 30, 14 of 20 | 24 of 30, 20 of 20 | R04 |

## Using it

The test command, which CI runs as `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants), the channel group's flow through global placement with checks for
unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, an equivalence proof of that netlist against the RTL,
the sign-off command's early checks on every level, the floorplan check and a
four-state reset check. Other targets:

    make synth LEVEL=ede_group        # also ede_compare
    make place LEVEL=ede_group        # floorplan and placement
    make route LEVEL=ede_group        # clock tree and routing
    make check_floorplan LEVEL=ede_group
    make xcheck                       # four-state reset check

Results go to `build/`, which may be a link to a cache folder.

## What it needs

- The sign-off command `signoff` (1.6d), which judges every level through
  `signoff/NAME.toml`; the project writes no check of its own that it makes.
- OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD,
  Verilator 5 and Python 3.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ede_pkg.sv` holds the shared sizes |
| `models/` | behavioral models of the SRAM and register-file macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | test inputs (`tests/cases/`, written by the model) and the four-state reset check |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan generators, flow settings and hooks per level |
| `scripts/` | the floorplan check and the install step |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface specification, verification plan, design review |
| `runs/` | the run table and a record of each run that decided something |
