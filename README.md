# Maewo-EDE

Maewo-EDE is the LDPC expected-data engine of a NAND tester, in ASAP7. At
readback the pattern generator sends each page's user data again on four
replay links; the engine encodes it with the device's quasi-cyclic LDPC code
(2 KiB of user data, 128-bit circulants, R = 12 parity rows), compares every
word of the raw page read from the device with the word it should be, and
reports failing bits, fail counts, histograms and page status on one results
stream. It serves 16 NAND channels at 3.6 GT/s as four channel groups, each
comparing one 128-bit word per 941 ps core cycle.

![The routed top](doc/images/ede_top_routed.png)

*The routed base top of release 1.5 (run R33, built at commit 16529d4): the west column and north
strip carry the replay buses and the clock spine, whose drops cross the
partition row on M7 to the south strip, which carries the capture FIFO pairs
and the mismatch buses; G0 to G3 and the compare partition form the partition
row, drawn with their own cells and macros. The shrunk revision, a full-resolution
copy and the routed partitions are in `doc/images/`, written by `make
images`.*

**Status: release 1.5 is signed off.** One whole sign-off of the final sources
gave SIGNOFF PASS at every level of both revisions with every own check
passing (run R34, `make signoff_checks` at commit `69755a4` on the build of
a clean checkout of `16529d4`, whose layout inputs are the same; that
checkout's own `make signoff`, run R33, had failed only the model
correlation, on a fault of the check that `69755a4` mends). The release runs
of both compare partitions pass with the bench of `38ae7a0`; those of the
tops were not run for this release. One fault of the sign-off command stands
in the pending list with flat timing in its place.

Release 1.5 changes the compare partition's histogram dumps so that dumps
that a lagging comparator brings together lose no record and no histogram
update (design review MR-1). A dump now sends a bin record only for each bin
that holds a codeword, and one for bin 255, which ends it (interface
specification, section Results stream). The compare partition of both
revisions and both tops are laid out again from the new netlists. The
channel group keeps release 1.4's layout. What each release changed, with
its figures against the one before, is in the release notes
(`doc/releases.rst`). Release 1.4 is rebuilt by commit `369b23c`, release 1.3
by commit `2025e80` and release 1.2 by commit `0a81b6e`. The RTL is frozen at
commit `88c06c5` (specification, section RTL freeze), and the open items
stand in `signoff/pending` and below.

The whole run R34, and the compare partitions' release runs:

| Level | Sign-off | Setup SS / hold FF | Mutants, all / control |
|---|---|---|---|
| `ede_group` | PASS (29 passed); layout and own bench of release 1.4 | +81.8 / +2.4 ps | 27 of 30 / 19 of 20 |
| `ede_compare` | PASS (29 passed); release run at `38ae7a0`: PASS (30 passed) | +84.0 / +6.4 ps | 30 of 30 / 20 of 20 (release run) |
| `ede_compare_shrunk` | PASS (29 passed); release run at `38ae7a0`: PASS (30 passed) | +41.1 / +10.8 ps | 30 of 30 / 20 of 20 (release run) |
| `ede_top` | PASS (30 passed) | +22.8 / +5.9 ps | 26 of 30 / 20 of 20 |
| `ede_top_shrunk` | PASS (30 passed) | +10.1 / +15.1 ps | 26 of 30 / 20 of 20 |

Every own check of that run passed: floorplan, scan shift of every chain of
every level (132 a top), the four-state reset check, block targets, pins,
flat timing, the clock report and clock-tree slew, model and hand-off
correlation, the exit checks, the hold buffers, equivalence of every final
netlist and the late change's frozen checks.

## Targets and results

Figures are from release 1.5's whole run R33 where the run column says
R33, and from earlier runs where it names one, for what release 1.5 did not
change. Sign-off figures come from the sign-off
command; the others from the make target named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS, 28 ps setup uncertainty, 5% OCV | sign-off setup slack: group +81.8 ps, compare +84.0 ps, top +22.8 ps; shrunk compare +41.1 ps, shrunk top +10.1 ps | R33 |
| Capture clock | 1111 ps (900 MHz), asynchronous | setup slack at SS in flat timing: base +191.2 ps, shrunk +236.1 ps (`make flat_timing`) | R27 |
| Hold at FF | met, 8 ps uncertainty | group +2.4 ps, compare +6.4 ps, top +5.9 ps; shrunk compare +10.8 ps, shrunk top +15.1 ps | R33 |
| Flat timing of the top | met in both modes at SS and FF | base: setup +24.7 ps (SS), hold +3.4 ps (FF), no negative slack; shrunk: +17.1 and +3.4 ps (`make flat_timing`) | R33 |
| Results stream | 470 ps outside the east pins | the compare partition's pins take 570 ps (the top keeps 100 ps); `res_ready` at sign-off gives setup +37.4 ps in the base revision at SS and hold +34.6 ps at FF; flat timing holds the outputs (sign-off reads them optimistically, see below) | R27 |
| Word rate | one word per cycle per group (`bench_words_per_kcycle` at least 1000) | 1000 in the top's sustained run at the real capture rate; the group's own bench compares 997 a 1000 cycles with a capture word in every cycle, the rest being status-record slots (see the weaknesses) | R21, R23 |
| Parity bound | 160 core cycles from a codeword's first user word | asserted in every bench run, no failure; 153 cycles worst by budget at R = 12 | R03, R21 |
| FIFO overflow in the sustained run | none | none | R21 |
| Cells | about 119,000 placed: 22,000 per group, 19,000 compare, 12,000 top | synthesis: group 25,875, compare 22,855, top 12,929; placed with spares, tie cells, trees and repair buffers (sign-off's count): group 31,508, compare 27,390 (shrunk 27,311), top 31,942 (shrunk 34,103), 185,364 in the base block (specification, section Sizing) | R33 |
| SRAM macros | 30 | 30 | R21 (`make check_targets`) |
| Utilization | 48% groups, 47% compare (56% in the shrunk revision) | placed (`make check_floorplan`): group 48.3%, compare 47.3% (shrunk 56.5%); final, with trees, repair buffers and spares (sign-off): group 50.2%, compare 49.1%, shrunk compare 58.7% | R33 |
| Partition outlines | from the utilization, fixed at RTL freeze as a goal | group 157.2 x 129.6 um, compare 118.4 x 129.6 um, shrunk compare 98.9 x 129.6 um; die-area goals met | R21 |
| Channels between partitions | at most 10 um | 8.2 um | R21 |
| Outline | about 4 times as wide as tall | 805.5 x 196.0 um (4.11); shrunk 786.1 x 196.0 um (4.01) | R21 |
| Scan chains | at most 400 flops, one clock domain each | 132 chains: group 24 (longest 320), compare 20 (326), top 16 (318); all 132 shift in simulation from the top's pins on both revisions, 42,152 flops in gates with each partition's own netlist (`make scan_sim LEVEL=ede_top`) | R33 |
| SLVT share | at most 32% | 0% at every level | R21 |
| Routing layers | M6 in partitions, M7 at the top | as set; sign-off routing checks pass at every level | R33 |
| Spare cells | a planned mix within a stated distance of every point (specification, section Spare cells) | 23-cell clusters; every point within 42 um of a spare of each type in the partitions and 85 um at the tops (`make spare_report`) | R33 |
| Static IR drop | 3% per rail, 1.5% per level | worst rail: group 0.51%, compare 0.44%, top 0.84%; shrunk compare 0.41%, shrunk top 1.14% | R33 |
| Clock-tree slew | at most 80 ps at every tree pin (the constraints) | worst at SS: group 62.1 ps, compare 66.2 ps, shrunk compare 62.8 ps, top 73.3 ps, shrunk top 68.9 ps (`make clock_slew`) | R33 |
| Clock trees | skew between a partition's registers and the top's at most 60 ps at SS; insertion of the top's registers 400 to 500 ps at SS; registers on data-port paths within 30 ps of the mean at every corner (specification, section Clock plan) | clk_core at SS: group 21.9 ps skew, 238 to 260 ps; compare 11.5 ps, 209 to 220 ps (shrunk 19.1 ps); top with partitions 54.3 ps skew, top's registers 435 to 483 ps; shrunk top 46.9 ps, 439 to 477 ps; port registers within 19.7 ps (base) and 12.7 ps (shrunk) of the mean (`make clock_report`, which fails on a miss) | R33 |
| Timing models | within 5 ps of flat timing per port group, or the cause listed | partitions: worst unlisted 4.97 ps, the group's `rpl_sop` and `rpl_cmd` listed (up to 7.0 ps), after the check's fix of run R33; hand-off models of both tops: 616 groups, 0 failed (`make model_correlation`, `make handoff_correlation`) | R33 |
| Equivalence | final netlists equal to the RTL | every level of both revisions (`make equiv_final`) | R33 |
| Mutants | 85% of all, 70% of control logic | top 26 of 30 and 20 of 20; compare 30 of 30 and 20 of 20 (release runs); group 27 of 30 and 19 of 20 by its own bench | R34 |
| Coverage | 90% of lines and branches | top 97.0% lines, 95.9% branches; group 98.2%, 97.7% by its own bench (98.5%, 98.4% with the top's bench); compare 100%, 98.0% | R33 |

The cell counts are over the requirements' estimates, and we plan with them:
the specification, section Sizing, gives the counts measured at R = 12 and
the reasons.

## Open items

- **Mutants that survive the benches**, each with its reason in the
  verification plan, section Mutants: in the channel group 3 of 30 and one
  control mutant, which no stimulus within the group's contract reaches; in
  the tops 4 of 30, which change no port in a simulation without delays.
- The histogram's update queue of 14 and its dump counts are not filled to
  the bounds that the interface specification derives: the bench reaches 8
  of 14 codewords and 11 of 15 dumps behind a codeword under the link rules,
  so a queue cut to 8 entries passes every run (verification plan, section
  Not covered).
- The release runs (`--release`) of the channel group and of both tops were
  not run for release 1.5; their whole sign-off runs in R34 passed, and the
  group's release run of release 1.4 passed on the same design and layout.
- The waits of the first page after a resync between two units of a page are
  checked as a range (its start of page can wait uncounted in hunt).
- The simulation has no delay on the reset paths, so the later first edges
  that the interface specification allows after a reset (`clk_core` 9 and
  10, `clk_cap` 13 and 14) are not simulated, and the group bench sends no
  command at the first edge after a reset.
- The `output_budgets` row of the pending list stands (section Known faults
  of the sign-off command).
- The metal-only change of release 1.3 cannot change a macro input, a
  clock-gate enable or an output, adds no register and never uses the spare
  flop; that holds for the next such change.

## Known faults of the sign-off command

The sign-off command times the top's output budgets, which count from a
reference register's clock pin (`set_output_delay -reference_pin`), from that
register's late clock for setup and its early clock for hold, with no
common-path credit. That is about 80 ps optimistic at every output of the
top (`runs/r15-model-correlation.rst`). The item stands in `signoff/pending`
under `output_budgets` with the reason `tool:`, and flat timing (`make
flat_timing`), which takes the capturing side, stands in for the outputs; it
is part of `make signoff`. It was tried again with the command at 1.6d on the
build of run R17 B and gave the same figures: at `res_data[10]` sign-off
reads 237.5 ps of setup and 164.9 ps of hold at SS where flat timing reads
171.8 and 110.2 ps (`runs/r20-port-padding.rst`). On the layouts of release
1.2 (run R27) it reads 239.9 and 155.7 ps there, where flat timing reads
179.1 and 105.0 ps, 60.8 and 50.7 ps less. On release 1.4's layouts (run R31) it reads 232.7 ps of
setup and 162.7 ps of hold at `res_data[10]` of the base top, where flat
timing reads 190.8 and 122.7 ps, 42.0 and 40.0 ps less, and the row stays.
It was tried again on the same layouts with the same command in run R32
and read the same figures. On release 1.5's layouts (run R33) sign-off's
worst output hold at SS is 154.3 ps at `res_data[61]`, where the flat
netlist with the same reference register reads 100.9 ps.

## Using it

The test command, which CI runs as `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) of the top, of the channel group and of the compare
partition, the channel group's flow through global placement with
checks for unconstrained endpoints, constraints that match nothing, illegal
macros and unconnected supplies, an equivalence proof of that netlist against
the RTL, the sign-off command's early checks on every level, the floorplan
check and a four-state reset check.

The full pass runs outside CI:

    make signoff                      # every level of both revisions to GDS, then the release judged
    make signoff_checks               # judge what build/ holds
    make handoff                      # the views for the parent, both revisions

`make signoff` builds the channel group and the compare partition to GDS with
their views, the base top, the shrunk compare partition and the shrunk top,
puts spare cells into every finished layout and the tops' GDS around them,
and writes the hand-off views of both revisions. It then runs `signoff run`
on the five configurations (`ede_group`, `ede_compare`, `ede_compare_shrunk`
side by side, then `ede_top` and `ede_top_shrunk`), the late change's frozen
checks and the project's own checks: floorplan and target checks, a scan
shift simulation of every chain of every level, the tops' from their pins
through the partitions, the four-state reset check,
flat timing of both tops, the clock-tree report, the slew at every clock-tree
pin against the constraints' bound, the partitions' timing models and the
hand-off models against flat timing, the top's hold buffers by class, the
late change's exit checks, equivalence of every final netlist with the RTL,
and the pin comparison of the two revisions. It prints one line a step and
fails unless every level ends on SIGNOFF PASS and every check passes. Single
steps:

    make synth LEVEL=ede_group        # also ede_compare
    make finish views LEVEL=ede_group # clock tree, routing, GDS, views for the top
    make finish views LEVEL=ede_compare REVISION=shrunk
    make top-finish                   # the base top; TOP_REVISION=shrunk for the other
    make spares LEVEL=ede_group       # spare cells in a finished partition; top-spares for a top
    make spare_report                 # spares by type, used and free, and their reach
    make flat_timing clock_report     # own timing checks of the routed levels
    make clock_slew hold_buffers      # clock-tree slew; the top's hold buffers by class
    make clock_diagnosis              # the tops' clock trees sink by sink
    make model_correlation            # partition models against the flat netlists
    make handoff_correlation exit_checks
    make equiv_final                  # final netlists against the RTL
    make scan_sim LEVEL=ede_group     # shift patterns through every chain; LEVEL=ede_top for a top
    make check_targets top-pins xcheck
    make group_faults                 # planted faults that the group's bench must catch
    make images                       # the pictures in doc/images
    signoff run signoff/ede_group.toml   # a level's whole sign-off run

Results go to `build/`, which may be a link to a cache folder. A layout stage
of the top is redone when the content of its settings or hooks changes.

## What it needs

- The sign-off command `signoff` (1.6d), which judges every level through
  `signoff/NAME.toml`; the project writes no check of its own that it makes.
- OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD,
  Verilator 5, and Python 3 with KLayout's Python module and NumPy (the
  pictures and the GDS checks).
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ede_pkg.sv` holds the shared sizes |
| `eco/` | release 1.3's change to the sources as a patch; its flow (`flow/eco.mk`) runs at commit `2025e80` |
| `models/` | behavioral models of the SRAM and register-file macros |
| `tb/` | the self-checking testbenches of the top and of the channel group at its own ports |
| `model/` | the Python reference model |
| `tests/` | test inputs (`tests/cases/`, written by the model) and the four-state reset check |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan generators and plans, flow settings, hooks, the timing ECO of the tops, the spare cells and the functional ECO |
| `scripts/` | the floorplan, target, flat timing, clock, correlation, spare and hand-off checks, the functional ECO's patch derivation, the hand-off views, the scan chain list, the pictures |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface specification, integration notes, verification plan, design review, release notes |
| `runs/` | the run table and a record of each run that decided something |
