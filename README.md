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

*The base top after global route (run R12 F): the west column and north strip
hold the replay buses, the south strip the capture FIFO pairs and mismatch
buses; G0 to G3 and the compare partition form the partition row. The shrunk
revision: `doc/images/ede_top_shrunk_placed.png`. Routed partitions:
`doc/images/ede_group_routed.png`, `doc/images/ede_compare_routed.png`. The
pictures are written by `make top-image` and `make final_image`.*

**Status: not signed off.** Every level of both revisions is routed to a merged GDS and
has had its whole sign-off run (runs R13 and R14). The compare partition
passes in both revisions (SIGNOFF PASS). The channel group passes every check
but mutants (SIGNOFF OPEN: 24 of 30 caught, 26 needed), and the base top
passes every check but levels, which follows from the group's open run
(SIGNOFF OPEN). The shrunk top, the late change, misses setup by 1.2 ps at
`res_ready` into the compare partition, and its levels check follows the
group's too. The project's own checks (flat timing, clock trees, final-netlist
equivalence, scan shift, floorplan, targets, pins, reset) pass on both
revisions. `make signoff` as a whole, from a clean checkout, has not been run
yet; each of its steps was run on the build that these figures come from.

The RTL is frozen at commit `558234f`; see the specification, section RTL
freeze. The open items stand in `signoff/pending`.

## Targets and results

Figures are from the sign-off command unless the run column names a make
target of the project's own.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS, 28 ps setup uncertainty, 5% OCV | sign-off setup slack: group +53.6 ps, compare +78.1 ps, top +16.2 ps; shrunk compare +50.3 ps, shrunk top -1.2 ps at `res_ready` (open) | R13, R14 |
| Capture clock | 1111 ps (900 MHz) | met at both tops' sign-off | R13 |
| Hold at FF | met, 8 ps uncertainty | group +5.3 ps, compare +8.8 ps, top +7.7 ps; shrunk compare +2.4 ps, shrunk top +6.6 ps | R13, R14 |
| Flat timing of the top | met in both modes at SS and FF | base: setup +2.8 ps (SS), hold +7.0 ps (FF); shrunk: +8.2 and +7.2 ps (`make flat_timing`) | R13 |
| Word rate | one word per cycle per group (`bench_words_per_kcycle` at least 1000) | 1000 | R13 |
| Parity bound | 160 core cycles from a codeword's first user word | asserted in every bench run, no failure; 153 cycles worst by budget at R = 12 | R03, R13 |
| FIFO overflow in the sustained run | none | none | R13 |
| Cells | about 119,000 placed: 22,000 per group, 19,000 compare, 12,000 top | synthesis: group 26,388, compare 22,533; final layouts: group 31,302, compare 26,903, 188,103 standard cells in the whole block | R13 |
| SRAM macros | 30 | 30 | R13 (`make check_targets`) |
| Utilization | 48% groups, 47% compare (56% in the shrunk revision) | at placement 48.2%, 47.3% and 56.8%; final, with trees and repair buffers, 49.9%, 49.3% and 58.8% | R13, R14 |
| Partition outlines | from the utilization | group 157.2 x 129.6 um (core 157.2 x 127.4), compare 118.4 x 129.6 um, shrunk compare 98.9 x 129.6 um | R13, R14 |
| Channels between partitions | at most 10 um | 8.2 um | R13 |
| Outline | about 4 times as wide as tall | 805.5 x 196.0 um (4.11); shrunk 786.1 x 196.0 um (4.01) | R13, R14 |
| Scan chains | at most 400 flops, one clock domain each | 132 chains: group 24 (longest 320), compare 20 (332), top 16 (318); all shift in simulation | R13 |
| SLVT share | at most 32% | 0% at every level | R13 |
| Routing layers | M6 in partitions, M7 at the top | as set; sign-off routing checks pass at every level | R13 |
| Static IR drop | 3% per rail, 1.5% per level | group 0.51%, compare 0.44%, top 1.13% (VSS 1.06%); shrunk compare 0.34%, shrunk top 1.30% | R13 |
| Clock trees | skew and insertion reported per level | clk_core at SS: group 19.6 ps skew, 239 to 258 ps; compare 10.2 ps, 216 to 224 ps; top with partitions 118 ps, 521 to 620 ps (`make clock_report`) | R13 |
| Equivalence | final netlists equal to the RTL | every level of both revisions (`make equiv_final`) | R13 |
| Mutants | 26 of 30, 14 of 20 | top 26 of 30 and 20 of 20; compare 28 of 30; group 24 of 30 and 19 of 20 (open) | R13 |
| Coverage | 90% of lines and branches | top 97.7% lines, 96.4% branches; group 96.1%, 96.0%; compare 100%, 97.5% | R13 |

The cell counts are well over the requirements' estimates. The channel group
synthesizes to about 26,400 cells at the smallest accepted R, mostly because
of its 8-entry capture skid and expected-word fetch, and the top's long strip
buses take about 13,000 repair and hold buffers.

## Using it

The test command, which CI runs as `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the channel group's flow through global placement with
checks for unconstrained endpoints, constraints that match nothing, illegal
macros and unconnected supplies, an equivalence proof of that netlist against
the RTL, the sign-off command's early checks on every level, the floorplan
check and a four-state reset check.

The full pass runs outside CI:

    make signoff                      # every level of both revisions to GDS, then judged
    make signoff_checks               # judge what build/ holds

`make signoff` builds the channel group and the compare partition to GDS with
their views, the base top, the shrunk compare partition and the shrunk top,
then runs `signoff run` on all five configurations and the project's own
checks: floorplan and target checks, a scan shift simulation of every
partition chain, the four-state reset check, flat timing of both tops, the
clock-tree report, equivalence of every final netlist with the RTL, and the
pin comparison of the two revisions. It prints one line a step and fails
unless every level ends on SIGNOFF PASS and every check passes. Single steps:

    make synth LEVEL=ede_group        # also ede_compare
    make finish views LEVEL=ede_group # clock tree, routing, GDS, views for the top
    make finish views LEVEL=ede_compare REVISION=shrunk
    make top-finish                   # the base top; TOP_REVISION=shrunk for the other
    make flat_timing clock_report     # own timing checks of the routed levels
    make equiv_final                  # final netlists against the RTL
    make scan_sim LEVEL=ede_group     # shift patterns through every chain
    make check_targets top-pins xcheck
    signoff run signoff/ede_group.toml   # a level's whole sign-off run

Results go to `build/`, which may be a link to a cache folder. A layout stage
of the top is redone when the content of its settings or hooks changes.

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
| `flow/` | floorplan generators and plans, flow settings, hooks and the ECO per level |
| `scripts/` | the floorplan, target, flat timing and clock checks, the scan chain list |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface specification, verification plan, design review |
| `runs/` | the run table and a record of each run that decided something |
