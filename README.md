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

*The top after global route (run R10 X6): the west column and north strip
hold the replay buses, the south strip the capture FIFO pairs and mismatch
buses; G0 to G3 and the compare partition form the partition row.*

**Status: not signed off.** The compare partition passes its whole sign-off
run (SIGNOFF PASS). The channel group's run passes every check but mutants
(SIGNOFF OPEN: 24 of 30 caught, 26 needed). The top is routed to a merged GDS
and meets timing at sign-off, but its static IR drop of 2.96% is over its 1.5%
share, and its DRC, mutant and levels checks had not finished in that run
(R10). The open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS, 28 ps setup uncertainty, 5% OCV | sign-off setup slack: group +53.6 ps, compare +78.1 ps, top +16.1 ps | R09, R10 |
| Capture clock | 1111 ps (900 MHz) | met at the top's sign-off (slack check 48 of 48) | R10 |
| Hold at FF | met, 8 ps uncertainty | sign-off hold slack: group +5.3 ps, compare +8.8 ps, top +6.7 ps | R09, R10 |
| Word rate | one word per cycle per group (`bench_words_per_kcycle` at least 1000) | 1000 | R03 |
| Parity bound | 160 core cycles from a codeword's first user word | asserted in every bench run, no failure; 153 cycles worst by budget at R = 12 | R02, R03 |
| FIFO overflow in the sustained run | none | none | R03 |
| Cells | about 119,000 placed: 22,000 per group, 19,000 compare, 12,000 top | 28,120 per group, 24,246 compare, 19,293 top at placement (156,019); about 185,800 in the final layouts with clock trees and hold and repair buffers | R07, R10 |
| SRAM macros | 30 | 30 | R08 |
| Utilization | 48% groups, 47% compare | 48.2%, 47.3% | R07 |
| Channels between partitions | at most 10 um | 8.2 um | R10 |
| Outline | about 4 times as wide as tall | 802.9 x 196.0 um, 4.1 | R08 |
| Scan chains | at most 400 flops, one clock domain each | group 320, compare 332, top 318 | R07, R08 |
| SLVT share | at most 32% | 0% at every level | R07, R08 |
| Routing layers | M6 in partitions, M7 at the top | as set; group routing check passed with M6 | R07 |
| Static IR drop | 3% per rail, 1.5% per level | group 0.51%, compare 0.44%, top 2.96% (misses its share) | R09, R10 |
| Mutants | 26 of 30, 14 of 20 | top 24 of 30 and 20 of 20; group 24 of 30 and 19 of 20; compare passed | R04, R09 |
| Coverage | 90% of lines and branches | 97.4% lines, 95.9% branches | sign-off coverage check |

The cell counts are well over the requirements' estimates. The channel group
synthesizes to about 26,400 cells at the smallest accepted R, mostly because
of its 8-entry capture skid and expected-word fetch, and the top's long strip
buses take about 13,000 repair and hold buffers at global route.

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
    make finish LEVEL=ede_group       # clock tree, routing, final DEF and GDS
    make views LEVEL=ede_group        # abstract and timing views for the top
    make check_floorplan LEVEL=ede_group
    make scan_sim LEVEL=ede_group     # shift patterns through every chain
    make top-synth top-grt            # the top, with the partitions' views
    make top-pins                     # pins of the two revisions compared
    make check_targets                # outline, channels, pins, SLVT, macros
    make xcheck                       # four-state reset check
    signoff run signoff/ede_group.toml   # a level's whole sign-off run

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
