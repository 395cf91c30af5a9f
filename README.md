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

*The routed base top of release 1.4 (run R31, built at commit 5eff199): the west column and north
strip carry the replay buses and the clock spine, whose drops cross the
partition row on M7 to the south strip, which carries the capture FIFO pairs
and the mismatch buses; G0 to G3 and the compare partition form the partition
row, drawn with their own cells and macros. The shrunk revision, a full-resolution
copy and the routed partitions are in `doc/images/`, written by `make
images`.*

**Status: release 1.4 is made and signed off level by level: every level of both revisions passes its release run (`signoff run --release`, SIGNOFF PASS) on one build made from a clean checkout, and every own check passes (run R31). The one whole `make signoff` of that build failed three levels on faults that were mended after it (section Release 1.4), and no second whole run was made. One fault found in review stays open: dumps that a lagging comparator brings together can still lose records.** Release 1.4 mends two faults that lost test data
under traffic that the interface specification allows, puts release 1.3's
histogram rule into the sources, and lays every level of both revisions out
again with its spare cells. Release 1.3 (runs R29, R30) is rebuilt by commit
`2025e80` and release 1.2 (runs R27, R28) by commit `0a81b6e`.
One fault of the sign-off command stands in the pending list with flat timing
in its place (section Known faults of the sign-off command), and the
weaknesses below are not mended.

The RTL is frozen at commit `5fad4aa` (specification, section RTL freeze).
The open items stand in `signoff/pending`.

## Release 1.4

Release 1.4 mends two faults that lost test data under traffic that the
interface specification allows, and shifts the top's scan chains in
simulation. Both faults were in RTL that had been laid out, so every level of
both revisions is laid out again from the same netlists, and the spare cells
go into every finished layout as in release 1.3 (run R31).

- **A resync between two units of a page.** The tester may send the resync
  between two units of a page, and the units of a page that the device cut
  short still follow it on the replay link. The group took the resync's
  page-queue entry only once the cut page's last unit had arrived, about 930
  cycles later for a page of eight codewords, and dropped every capture word
  until then, so a next capture page that started within that time, which the
  tester's 200-cycle rule allows, was lost: its page and the next got no
  records or were compared against each other's expected words, and their
  credits never came back. The resync's entry is now taken as soon as it is at
  the head of the queue with the comparator in wait, hunt frees the cut page's
  last tokens, and a capture start of page waits in hunt until that page is
  freed (interface specification, sections The comparator and Comparator
  states). The group bench's run `resync_inside` fails on the sources before
  the mend and passes after.
- **Records while several groups dump.** A dump waited in its group's record
  queue of eight and then sent its 256 bin records at the group's share of the
  fail log's one write a cycle, so with four groups dumping together a group's
  queue stood still for about 1,024 cycles, and records of pages that
  completed meanwhile were dropped with the results stream running. A dump's
  bins now take only the cycles that no queued record of its group takes, so
  later records can leave between them (interface specification, section
  Results stream, Order). The top bench's `lost_records` run lost 18 records on
  the sources before the mend and loses none after. A queue deep enough to keep
  the old order (32 records a group) doubled the compare partition's cells at
  synthesis (46,597 against 22,461) and could not fit its locked outline, and
  a first version that passed each bin's dump number down the histogram raised
  the compare partition's placed utilization to 48.4%, over a point above its
  target; the dump numbers are now kept in the lane (47.5%, as in release 1.3).
- **The histogram rule of release 1.3** is in the sources now, so no level
  takes it as a metal change. The scripts of that change (`flow/eco.mk`,
  `scripts/eco_patch.py`, `flow/common/eco_spares.tcl`, `eco/` and the
  `*_eco` sign-off configurations) stay in the tree for the next metal-only
  change; they run at commit `2025e80`, and neither `make signoff` nor CI
  calls them.
- **Scan.** `make scan_sim LEVEL=ede_top` shifts every one of a top's 132
  chains from its pins with the whole block in gates, and `make signoff` runs
  it for both tops.
- **Review.** The mends had a design review (`doc/design_review.rst`, MR-1 to
  MR-3). It corrected two cycle figures of the resync and found that dumps
  which a lagging comparator brings together can still lose records, which
  stays open (below).
- The interface specification now gives first edges after a reset that hold
  for every release phase and reset-path delay that the constraints allow: the
  replay ports open at `clk_core` edge 8, 9 or 10, and the link partner sends
  its first packet no earlier than its first credit pulse; the capture ports
  open at `clk_cap` edge 12, 13 or 14.

Before and after, release 1.3 from run R30 (commit `2025e80`) and release
1.4 from run R31, each as base / shrunk where the revisions differ:

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| sign-off setup at SS, channel group | +55.7 ps | +81.8 ps |
| sign-off hold at FF, channel group | +3.9 ps | +2.4 ps |
| sign-off setup at SS, compare | +99.9 / +57.5 ps | +47.6 / +36.7 ps |
| sign-off hold at FF, compare | +2.0 / +8.9 ps | +6.5 / +10.0 ps |
| sign-off setup at SS, top | +37.7 / +40.0 ps | +23.5 / +63.0 ps |
| sign-off hold at FF, top | +7.3 / +12.0 ps | +10.0 / +10.7 ps |
| flat timing of the top, setup SS / hold FF | +41.2, +6.3 / +43.6, +6.3 ps | +24.4, +3.4 / +30.3, +3.4 ps |
| power at TT (sign-off), group / compare | 35.602 / 38.680, 38.640 mW | 35.537 / 38.697, 38.920 mW |
| power at TT (sign-off), top | 264.710 / 267.462 mW | 264.811 / 267.059 mW |
| IR drop, worst rail: group, compare, top | 0.51%, 0.68% / 0.64%, 1.00% / 0.86% | 0.51%, 0.44% / 0.50%, 0.84% / 1.10% |
| placed utilization (floorplan check): group, compare | 48.2%, 47.5% | 48.3%, 47.5% |
| mutants caught: group, compare, top | 26, 28, 26 of 30 | 26, 30, 26 of 30 (release runs) |
| coverage, lines / branches: group, compare, top | 98.2 / 97.7%, 100 / 97.5%, 97.7 / 96.4% | 98.2 / 97.7%, 100 / 97.5%, 97.0 / 95.7% |
| TNS | 0 | 0 |

The compare partition's worst setup is now a path of the histogram's
operation queue (`dump_index` to `op_full`), logic that did not change but
was placed anew, and the base top's is `res_ready` into the compare
partition's timing model. The channel group's hold at FF is the thinnest
margin, +2.4 ps after the 8 ps uncertainty (`u_fetch/read_address` to the
back-substitution's bank).

Per level, from run R31:

| Level | `make signoff` at `38cfc8f` | After the benches' new tests | Release run at `6d57c64` (tops again at `ecbcecb`) |
|---|---|---|---|
| `ede_group` | FAIL: mutants 25 of 30 (83.3%) | PASS at `197eee8` (29 passed; 26 of 30) | PASS (30 passed; mutants 26 of 30, control 19 of 20) |
| `ede_compare` | PASS (29 passed) | | PASS (30 passed; mutants 30 of 30, control 19 of 20) |
| `ede_top` | FAIL: levels, which read the group's failed run | | PASS (31 passed; mutants 26 of 30, control 20 of 20), after a first release run failed only `levels`, which found the compare partition's run older than a comment change of `rtl/ede_top_reset.sv`; the compare partitions were run again first (PASS) |
| `ede_compare_shrunk` | PASS (29 passed) | | PASS (30 passed; mutants 30 of 30, control 19 of 20) |
| `ede_top_shrunk` | FAIL: levels, as the base top | | PASS (31 passed; mutants 26 of 30, control 20 of 20), after the same first failure |

The tops passed every other check of their run (29 passed). The release
runs are whole sign-off runs with the release bars, on the same build, with
the final benches.

Every own check of `make signoff` passed on this build but the model
correlation, whose list of known differences the new layout had outgrown: the
channel group's `rpl_cmd` pins now read 5.05 to 5.43 ps pessimistic through
the timing model for setup at SS (the pin wire that the model lumps, as at
`rpl_sop`), and the compare partition's `scan_in` hold row no longer applied.
With the list mended, `make model_correlation` passes on the same build
(1,208 groups and checks, 0 failed). Among the rest: the scan flushes of all
five levels, 132 chains a top; equivalence of every level of both revisions;
flat timing; the clock plan's targets (skew 44.1 / 51.4 ps at SS, the top's
registers at 435 to 473 / 437 to 480 ps); the clock-tree slew (worst 68.9 /
74.4 ps at SS in the tops, against 80); the hold buffers (4,040 / 4,321, base
8.6% over 50 ps, the shrunk surplus listed by class); the spares' reach
(worst 40.6 um in a partition, 81.7 um at a top); the hand-off correlation
(616 groups, 0 failed); the exit checks and the late change's frozen checks.

Open in this release:

- Dumps that the comparator brings together (design review MR-1). Dump
  packets 1,400 cycles apart on a link reach the compare partition together
  when the group's comparator lags the link, and a third dump of a group that
  arrives while two still send bins holds the group's records, which are then
  dropped with `res_ready` at 1; codeword updates held behind three or more
  dumps overflow the histogram's queue of 16. The interface specification
  states the limit (sections Replay links and Results stream), and `make
  bench_misses` runs the review's two cases, which still fail (20 and 10
  unexpected lost-record reports, 4 lost histogram updates each).
- Mutants that survive the benches: in the channel group 4 of 30 (a parity
  slot's ready term, a dropped count's saturation that one gap marker cannot
  reach, an abort term in the cycle after an abort, an encoder pipeline reset)
  and one control mutant (a negative-gap term of the spare unit's arrival);
  in the compare partition one control mutant (a lost-record flag's clear);
  in the tops 4 of 30 in the record runs (a clock gate's reset term, an
  encoder pipeline reset, one bit of the H table's write data, and a capture
  FIFO's write clock inverted, which a simulation without delays cannot tell
  from the right one). The group's `wait_entry` survivor and the compare
  partitions' two histogram survivors got new tests in this release; the
  others were not given one.
- The waits of the first page after a resync between two units of a page are
  checked as a range (its start of page can wait uncounted in hunt).
- The simulation has no delay on the reset paths, so the later first edges
  that the interface specification now allows after a reset (`clk_core` 9 and
  10, `clk_cap` 13 and 14) are not simulated.
- The `output_budgets` row of the pending list stands (section Known faults
  of the sign-off command).
- The release 1.3 weaknesses that concern the method of the metal-only change
  (it cannot change a macro input, a clock-gate enable or an output, adds no
  register and never uses the spare flop) hold for the next such change; this
  release used none.

## Release 1.3

Release 1.3 changes the histogram rule (interface specification, section
Results stream): bin k counts the codewords with 2k or 2k+1 failing bits,
and bin 255 those with 510 or more. It is made as a late change should be:

- Spare cells went into the finished layouts of release 1.2 of every level:
  clusters of 23 cells (inverters, buffers, `NAND2`, `NOR2`, `NAND3`, `AND2`,
  `OR2`, `AO21`, `AO22`, `OAI22`, `XOR2` at one or two drives, and a scan
  flop), all inputs tied, on a grid whose pitch keeps every point of a
  partition's rows within 42 um of a spare of each type, and every point of a
  top's within 85 um (specification, section Spare cells). No cell of release
  1.2 moved (sign-off's frozen placement check at every level). This
  spare-cell base is signed off with the earlier rule and is not handed off
  (run R29).
- The change is one line of the compare lane, kept with the bench's and
  model's share as `eco/histogram_bins.patch`, which `make eco-source`
  applies to a copy. The copy is synthesized again, `scripts/eco_patch.py`
  derives the patch from the changed registers' fan-in cones, and
  `flow/common/eco_spares.tcl` puts it on the nearest free spares and routes
  it (specification, section Late functional change; run R30).
- The change's size, the same in both revisions: 512 changed registers, 12
  spares (8 `AND2x2`, 4 `AND2x4`), 60 rewired pins, 75 nets rerouted on M2
  to M6 with vias V1 to V5. Every cell stays: sign-off's frozen check with
  `base_layers`, pins, pin order, outline and ports passes against each
  partition's own spare-cell base, with 0 cells added, removed, moved or
  resized. Sign-off's `equiv` against the resynthesized netlist and `rtl`
  against the patched RTL pass on both changed partitions, and the scan
  chains still flush.
- The channel group's and both tops' databases are their spare-cell bases'
  own files; only the tops' merged GDS takes the changed compare partition.
  The channel group's GDS is the same in both revisions, and the pins match
  (`make exit_checks`, `make top-pins`).
- The plan and the method had a design review (`doc/design_review.rst`,
  SR-1 to SR-16). It found that the first change overloaded a gate in the
  shrunk revision while its own new paths met their margins; the derivation
  and the whole-design check were mended before these runs.

Before and after, release 1.2 from run R27 (commit `49de71f`), the spare-cell
base from run R29 and release 1.3 from run R30, each as base / shrunk where
the revisions differ:

| Figure | Release 1.2 | Spare-cell base | Release 1.3 |
|---|---|---|---|
| sign-off setup at SS, channel group | +56.0 ps | +55.7 ps | +55.7 ps |
| sign-off hold at FF, channel group | +4.4 ps | +3.9 ps | +3.9 ps |
| sign-off setup at SS, compare | +100.0 / +57.5 ps | +99.9 / +57.5 ps | +99.9 / +57.5 ps |
| sign-off hold at FF, compare | +2.0 / +9.2 ps | +2.0 / +8.7 ps | +2.0 / +8.9 ps |
| sign-off setup at SS, top | +37.4 / +40.0 ps | +37.4 / +40.0 ps | +37.7 / +40.0 ps |
| sign-off hold at FF, top | +7.3 / +12.0 ps | +7.3 / +12.0 ps | +7.3 / +12.0 ps |
| flat timing of the top, setup SS / hold FF | +40.8, +6.3 / +43.5, +6.3 ps | +40.8, +6.3 / +43.6, +6.3 ps | +41.2, +6.3 / +43.6, +6.3 ps |
| power at TT (sign-off), group / compare | 35.601 / 38.673, 38.633 mW | 35.602 / 38.673, 38.634 mW | 35.602 / 38.680, 38.640 mW |
| power at TT (sign-off), top | 264.697 / 267.449 mW | 264.701 / 267.454 mW | 264.710 / 267.462 mW |
| IR drop, worst rail: group, compare, top | 0.51%, 0.68% / 0.64%, 1.00% / 0.86% | 0.51%, 0.68% / 0.64%, 1.00% / 0.86% | 0.51%, 0.68% / 0.64%, 1.00% / 0.86% |
| cells: group, compare, top | 31,519; 26,653 / 26,469; 32,374 / 33,425 | 32,032; 27,085 / 26,793; 33,103 / 34,181 | the same |
| spares (tie cells): group, compare, top | none | 437 (76); 368 (64) / 276 (48); 621 (108) / 644 (112) | 12 of the compare partitions' taken in each revision |
| TNS | 0 | 0 | 0 |

Every fall is a fraction of a picosecond on the same worst path as in release
1.2 (run R29 lists them): the tie nets' routing moved neighbouring wires. The
power of the spares and of the change is within 0.01 mW a level. Every
clock-plan target (`make clock_report`) and `make hold_buffers` pass with
release 1.2's figures, since the tops' trees and hold buffers are unchanged.
Per level:

| Level | Spare-cell base (R29) | Release 1.3 (R30) | Release run |
|---|---|---|---|
| `ede_group` | PASS (29 passed) | PASS as `ede_group_eco` (28 passed) | PASS |
| `ede_compare` | PASS (29 passed) | PASS as `ede_compare_eco` (29 passed) | PASS |
| `ede_top` | PASS (30 passed) | PASS as `ede_top_eco` (29 passed) | PASS |
| `ede_compare_shrunk` | PASS (29 passed) | PASS as `ede_compare_shrunk_eco` (29 passed) | PASS |
| `ede_top_shrunk` | PASS (30 passed) | PASS as `ede_top_shrunk_eco` (29 passed) | PASS |

The late change's own frozen checks (shrunk compare partition and shrunk top
against the base revision after placement) pass in configurations of their
own, with the spare flops listed. Open in this release:

- `make signoff` from a clean checkout has not been run whole on release
  1.3. R29 and R30 were made in the working checkout on a copy of run R27's
  build; a clean `make signoff_build` of commit `8733dcb` then rebuilt every
  layout of both sets byte for byte (run R30), but its sign-off half
  (`make signoff_checks`) was not run on that build.
- The `output_budgets` row of the pending list was not measured again on release 1.3 (run R27 measured it with the same command version); flat timing at `res_data[10]` reads +178.7 ps of setup and +105.4 ps of hold at SS.
- The method cannot change a macro input, a clock-gate enable or an output,
  adds no register and never uses the spare flop; equality above 20 inputs
  rests on random words until sign-off's equivalence check (specification,
  section Late functional change). After the change the compare partition's
  free `AND2x4` spares reach 93.6 um at worst, against 38.3 um before.
- Sign-off drew no mutant on the changed line; twelve planted faults of it
  were all caught by the bench (doc/verification.rst).
- Some `XOR2` arcs are skipped at FF by the timer (design review SR-16); the
  change used none.

## Release 1.2

Release 1.2 is rebuilt, and signed off, by `make signoff` at commit
`0a81b6e`. It gives both tops a clock tree designed from the floorplan and
moves their hold repair after routing. The RTL, constraints, partitions and
testbenches are those of release 1.1: the channel group's and both compare
partitions' databases are equal to release 1.1's, byte for byte (run R27).

- The top's `clk_core` tree is a spine in the north strip, a chain of node
  buffers from the port above each partition's clock pin, with register taps
  in both strips and a tree under each tap (specification, section Clock
  plan). At the tree stage every partition pin and every tap is delayed to
  the latest of them, each partition counted with its timing model's
  insertion, so the compare partition's alignment is part of the tree. The
  plan had a design review of its own (`doc/design_review.rst`, CR-1 to CR-12).
- Hold is repaired on the routed database only, apart from the partitions'
  inputs; the ECO aims at 12 ps of hold at FF and 5 ps at SS, and at 40 ps of
  setup.
- `make clock_report` fails where a target of the clock plan is missed, and
  `make hold_buffers` where over a tenth of a top's hold buffers keep more
  than 50 ps of hold without a listed cause. `make clock_diagnosis` reads the
  trees sink by sink (runs R25, R26).

Before and after, release 1.1 from runs R21 and R23 (commit `6ceea51`),
release 1.2 from run R27 (commit 49de71f), base / shrunk:

| Figure | Release 1.1 | Release 1.2 | Target |
|---|---|---|---|
| skew of all `clk_core` registers, SS | 89.0 / 133.1 ps | 47.8 / 55.3 ps | at most 60 ps |
| insertion of the top's registers, SS | 575 to 664 / 588 to 720 ps | 435 to 475 / 446 to 484 ps | 400 to 500 ps |
| registers on data-port paths, worst from the mean | 29.5 / 25.6 ps | 11.8 / 15.0 ps | at most 30 ps |
| clock-tree slew, worst at SS | 77.5 / 74.4 ps | 66.9 / 72.2 ps | at most 80 ps |
| hold buffers | 4,757 / 7,223 | 3,776 / 4,028 | shrunk within 10% of base |
| of which over 50 ps of hold left | 1,714 (36%) / 4,043 (56%) | 304 (8.1%) / 859 (21.3%, listed) | under 10%, or listed with the cause |
| sign-off setup at SS | +26.0 / +18.7 ps | +37.4 / +40.0 ps | no lower |
| sign-off hold at FF | +5.9 / +9.9 ps | +7.3 / +12.0 ps | no lower |
| flat timing, setup SS / hold FF | +34.9, +5.1 / +26.8, +6.3 ps | +40.8, +6.3 / +43.5, +6.3 ps | no lower |
| power at TT (sign-off) | 264.7 / 268.1 mW | 264.7 / 267.4 mW (264.697 against 264.715, 267.449 against 268.131) | lower |
| IR drop of the top, worst rail | 1.11% / 1.18% | 1.00% / 0.86% | at most 1.5% |
| cells of the top | 32,482 / 38,703 | 32,374 / 33,425 | shrunk within 10% of base |

The base top's power falls by only 0.02 mW: the designed tree draws 0.25 mW
more than the builder's (3.56 against 3.31 mW, mostly its leaf buffers and
the BUFx24 nodes) and the hold buffers 0.34 mW less. The shrunk top's falls
by 0.68 mW. Per level, from run R27 and run R28:

| Level | R27 verdict | Release (R28) |
|---|---|---|
| `ede_group` | PASS (28 passed) | PASS |
| `ede_compare` | PASS (28 passed) | PASS |
| `ede_top` | PASS (29 passed) | PASS |
| `ede_compare_shrunk` | PASS (29 passed) | PASS |
| `ede_top_shrunk` | PASS (30 passed) | PASS |

Every own check of `make signoff` passes in R27, among them `make
clock_report` with every target of the clock plan, `make clock_slew`, `make
hold_buffers`, the model and hand-off correlation and the exit checks. The
databases of the channel group and both compare partitions equal release
1.1's, and the pins and the group's GDS still match between revisions.

Open items, each in `signoff/pending`:

| Row | Figure | Cause |
|---|---|---|
| `output_budgets` | at `res_data[10]` sign-off reads 60.8 ps of setup and 50.7 ps of hold more optimistically than flat timing (R27) | `tool:` the sign-off command's reading of output budgets; flat timing stands in |

Weaknesses found and not mended, with their runs:

- At FF the top's registers spread over about 60 ps (skew 61.0 and 64.0 ps),
  because the tree is aligned at SS and the spine's wire delay scales less
  than its cells'. The budgets' reference register, the one nearest the mean,
  is then a choice that moves input hold by tens of picoseconds between
  timers: the ECO aims at 12 ps of hold at FF so that sign-off keeps +7.3 ps,
  and 859 of the shrunk top's 4,028 hold buffers keep over 50 ps on the
  replay inputs for the same reason (listed in
  `scripts/hold_buffers_known.csv`) (R26, R27).
- The base top's power is lower than release 1.1's by 0.02 mW only; the
  designed tree costs 0.25 mW more than the builder's (R26, R27).
- The model correlation depends on which register each view takes as the
  budgets' reference; one trial layout put 23 port groups up to 19.6 ps
  apart for that reason alone (R26).
- The output buffers of `res_data` and of the scan outputs all keep over
  50 ps of hold, and why the ECO adds them was not traced (R25, R26).
- The alignment's estimate is calibrated by halving M6 and M7 resistance for
  every wire, not only the spine's (R26).
- Input hold is padded to an aim, not more: +7.3 ps in the base top (R27).
- The timing models lump pin wire (up to 8.9 ps), and the group bench's gaps,
  its sustained figure of 997 and its five surviving mutants stand as release
  1.1 lists them.

## Release 1.1

Release 1.1 is release 1.0's design and layouts, verified again; commit
`6ceea51` rebuilds it. The RTL,
constraints, flow and layouts are unchanged: the clean build of run R23 gave
databases equal to those of release 1.0 (run R21) at every level, byte for
byte (the GDS files by geometry, as only their time stamps differ), so the
hand-off views of release 1.0 stand. What changed since release 1.0:

- The interface specification has a section of its own for the channel
  group's ports (section Ports of the channel group): what the group accepts
  and promises at its real capacities, with the margins by which the block's
  rules are stricter.
- The channel group has a bench of its own at its ports
  (`tb/ede_group_tb.sv`), written from that section, which is now its design
  bench. Its ten runs reach every capacity of the contract: a full replay
  buffer with zero credits, all 16 page-queue entries, back-to-back units,
  commands between units, capture ahead of and behind replay, aborts and gap
  markers, and resets of the minimum six edges in mid page. It checks every
  output in every cycle. The top's bench stays the top's and runs as an extra
  bench of the group (verification plan, section Bench of the channel group).
- The group bench catches 26 of 30 mutants and 19 of 20 in control logic on
  its own, so the group's mutant row and the tops' levels rows are gone. Its
  line and branch coverage of the group is 98.5% and 97.9%, and it passes on
  the synthesized and final netlists.
- `make group_faults` plants 29 faults, one per copy of the RTL, and requires
  the group bench to fail on each; it catches all 29.
- The bench found one error in the new contract, the first capture word after
  a resync from compare, which is now corrected (verification plan).
- The clock-tree row of the targets below gives the specification's targets,
  and the misses are listed as weaknesses.

Per level, from run R23 (`make signoff` from a clean checkout of `6ceea51`)
and run R24 (`signoff run --release` on the layouts of release 1.0):

| Level | R23 verdict | Release (R24) | Mutants, all / control | Coverage, lines / branches |
|---|---|---|---|---|
| `ede_group` | PASS | PASS | 26 of 30 / 19 of 20 (its own bench) | 98.5% / 97.9% (its own bench) |
| `ede_compare` | PASS | PASS | 28 of 30 / 19 of 20 | 100% / 97.5% |
| `ede_top` | PASS | PASS | 26 of 30 / 20 of 20 | 97.7% / 96.4% |
| `ede_compare_shrunk` | PASS | PASS | 28 of 30 / 19 of 20 | 100% / 97.5% |
| `ede_top_shrunk` | PASS | PASS | 26 of 30 / 20 of 20 | 97.7% / 96.4% |

With these runs the one exit criterion that release 1.0 missed, sign-off of
both revisions at every level from the same netlists, is met; the others
stand as release 1.0 gives them, on the same layouts. The project's own
checks all pass in R23, the hand-off correlation included (616 groups and
checks, none over 5 ps unlisted).

Open items, each in `signoff/pending`:

| Row | Figure | Cause |
|---|---|---|
| `output_budgets` | about 80 ps (R15); 55 to 66 ps at `res_data[10]` when tried again with the command at 1.6d (R20, R23) | `tool:` the sign-off command's reading of output budgets; flat timing stands in |

Weaknesses found and not mended in release 1.1, with their runs (release
1.2 mends the clock-tree skew and insertion and the hold buffers kept from
padding before routing):

- Hold at the data inputs is thin by design: the ECO pads the ports on the
  routed database to 5 ps, and sign-off reads +5.9 ps at the base top's
  capture inputs at FF (R21).
- The shrunk top's `clk_core` skew of 133 ps at SS is what is left after the
  ECO's clock step: it kept one round there (170 to 160 ps in the flow's
  extraction) and undid the second, which cost setup (R20, R21).
- 4,043 of the shrunk top's 7,223 hold buffers have over 50 ps of hold left
  once routed: 2,054 on shift paths (median 155 ps left) and 1,224 on paths
  from the groups' mismatch outputs, both padded before routing. A shift
  path shares its net with a functional load, so it can't be held out of the
  repairs as the ports' nets are. The base has 1,714 such buffers of 4,757
  (R21).
- The top's clock trees miss two of the specification's targets (section
  Clock plan). The skew between a partition's registers and the top's is
  89.0 ps in the base top and 133.1 ps in the shrunk one at SS, where the
  target is at most 60 ps. The insertion delay of the top's registers reaches
  664 ps (base) and 720 ps (shrunk) at SS, above the planned 500 to 600 ps.
  The skew comes out of the partition port paths' margin, which still closes
  (flat timing, R21), and the input budgets take the 5% derates on the whole
  insertion, about 50 ps of hold a bit (R16, R21).
- The timing models lump the wire behind a pin into its capacitance, which
  puts weakly driven pins up to 8.9 ps off flat timing; the tops' scan inputs
  in shift mode are listed for it at 5.8 to 7.1 ps (R15, R21).
- The group bench leaves some things unchecked: the credit lower bound
  tightens only at a unit's last word and at a skipped page's record, the
  waiting cycles of aborted pages are not checked, outputs in the first
  cycle of a reset are not modelled, only the 941 ps period is run, and in
  Verilator a differing status record prints its fields garbled (the
  verification plan, section Bench of the channel group).
- The group bench's sustained run compares 997 words per 1000 cycles at one
  capture word every cycle, above the real stream's 0.847; the status record
  of each page takes a cycle, and the skid's flow control leaves a short
  bubble about every other page (R23). The top's sustained run at the real
  capture rate gives 1000.
- Five mutants of the group survive, each with its reason in the verification
  plan; no stimulus within the group's contract reaches them (R23).

## Release 1.0

Release 1.0 is both revisions of `ede_top`: the base outline (805.5 x 196.0 um)
and the shrunk one (786.1 x 196.0 um), whose east strip of 19.44 um goes to
the fail-memory controller's bitmap port. `make handoff` writes each
revision's merged GDS, abstract LEF, timing models at SS, FF and TT (one
corner a session), the netlists and SPEF of the top and of each partition,
the SDC by mode and a manifest with checksums into `build/handoff/`; the
integration notes (`doc/integration.rst`) are written for the team that places
the block. Figures below are from run R21, commit `fee24ee`.

**Release 1.0 is not signed off.** The channel group misses the mutant bar
(25 of 30, 26 needed; at a release the extra bench does not count and the
group has 24), and both tops follow it through their levels check.
`signoff run --release` was run on every level of both revisions on the
build of run R21 (run R22): the channel group fails on its mutants (24 of 30
at a release), both compare partitions pass, and both tops fail on levels
alone.

| Exit criterion | Result | Check |
|---|---|---|
| Both revisions pass sign-off at every level from the same netlists | not met: the group and both tops are SIGNOFF OPEN on the group's mutants, the compare partitions pass; the netlists are the same (final netlists equal to the RTL, `make equiv_final`; sign-off's frozen check of the shrunk compare partition and top passes) | R21 |
| West, south and north pins match, east pin order holds | met (`make top-pins`); each revision's abstract fits the parent's slot with the same west edge and pins, every pin on its layer and track, and the freed strip is x 786.078 to 805.518 um, full height, 19.44 um wide (`make exit_checks`) | R21 |
| Channel-partition GDS identical | met: the `ede_group` cell's geometry is identical layer by layer in the two merged GDS (`make exit_checks`) | R21 |
| Sustained run: one word per cycle per group, no FIFO overflow, parity bound | met: 1000 words per 1000 cycles, no overflow, the parity-bound assertion never fails | R21 |
| The parent floorplan accepts the shrunk revision | our own check of the abstract in the base slot passes; the parent's acceptance itself is outside this project | R21 |

Open items at release 1.0, in `signoff/pending` then:

| Row | Figure | Cause |
|---|---|---|
| `ede_group:mutants` | 25 of 30 (85% needed), 19 of 20 in control logic | the five survivors need stimuli that the interface rules forbid or change only a wait that the specification leaves free (`doc/verification.rst`) |
| `ede_top:levels`, `ede_top_shrunk:levels` | the group's run is SIGNOFF OPEN | follows from the row above |
| `output_budgets` | about 80 ps (R15); 55 to 66 ps at `res_data[10]` when tried again with the command at 1.6d (R20) | `tool:` the sign-off command's reading of output budgets; flat timing stands in |

## Targets and results

Figures are from release 1.4's run R31 (`make signoff` from a clean checkout,
the channel group's run after its new test, and the release runs) where the
run column says R31, and from earlier runs where it names one, for what
release 1.4 did not change. Sign-off figures come from the sign-off command;
the others from the make target named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS, 28 ps setup uncertainty, 5% OCV | sign-off setup slack: group +81.8 ps, compare +47.6 ps, top +23.5 ps; shrunk compare +36.7 ps, shrunk top +63.0 ps | R31 |
| Capture clock | 1111 ps (900 MHz), asynchronous | setup slack at SS in flat timing: base +191.2 ps, shrunk +236.1 ps (`make flat_timing`) | R27 |
| Hold at FF | met, 8 ps uncertainty | group +2.4 ps, compare +6.5 ps, top +10.0 ps; shrunk compare +10.0 ps, shrunk top +10.7 ps | R31 |
| Flat timing of the top | met in both modes at SS and FF | base: setup +24.4 ps (SS), hold +3.4 ps (FF), no negative slack; shrunk: +30.3 and +3.4 ps (`make flat_timing`) | R31 |
| Results stream | 470 ps outside the east pins | the compare partition's pins take 570 ps (the top keeps 100 ps); `res_ready` at sign-off gives setup +37.4 ps in the base revision at SS and hold +34.6 ps at FF; flat timing holds the outputs (sign-off reads them optimistically, see below) | R27 |
| Word rate | one word per cycle per group (`bench_words_per_kcycle` at least 1000) | 1000 in the top's sustained run at the real capture rate; the group's own bench compares 997 a 1000 cycles with a capture word in every cycle, the rest being status-record slots (see the weaknesses) | R21, R23 |
| Parity bound | 160 core cycles from a codeword's first user word | asserted in every bench run, no failure; 153 cycles worst by budget at R = 12 | R03, R21 |
| FIFO overflow in the sustained run | none | none | R21 |
| Cells | about 119,000 placed: 22,000 per group, 19,000 compare, 12,000 top | synthesis: group 25,875, compare 22,558, top 12,929; placed with spares, tie cells, trees and repair buffers (sign-off's count): group 31,508, compare 27,153 (shrunk 26,935), top 33,060 (shrunk 35,551), 186,245 in the base block (specification, section Sizing) | R31 |
| SRAM macros | 30 | 30 | R21 (`make check_targets`) |
| Utilization | 48% groups, 47% compare (56% in the shrunk revision) | placed (`make check_floorplan`): group 48.3%, compare 47.5%; final, with trees, repair buffers and spares (sign-off): group 50.2%, compare 49.5%, shrunk compare 59.1% | R31 |
| Partition outlines | from the utilization, fixed at RTL freeze as a goal | group 157.2 x 129.6 um, compare 118.4 x 129.6 um, shrunk compare 98.9 x 129.6 um; die-area goals met | R21 |
| Channels between partitions | at most 10 um | 8.2 um | R21 |
| Outline | about 4 times as wide as tall | 805.5 x 196.0 um (4.11); shrunk 786.1 x 196.0 um (4.01) | R21 |
| Scan chains | at most 400 flops, one clock domain each | 132 chains: group 24 (longest 320), compare 20 (332), top 16 (318); all 132 shift in simulation from the top's pins on both revisions, 42,280 flops in gates with each partition's own netlist (`make scan_sim LEVEL=ede_top`) | R31 |
| SLVT share | at most 32% | 0% at every level | R21 |
| Routing layers | M6 in partitions, M7 at the top | as set; sign-off routing checks pass at every level | R31 |
| Spare cells | a planned mix within a stated distance of every point (specification, section Spare cells) | 23-cell clusters; every point within 42 um of a spare of each type in the partitions (worst 40.6 um) and 85 um at the tops (81.7 um) (`make spare_report`) | R31 |
| Static IR drop | 3% per rail, 1.5% per level | worst rail: group 0.51%, compare 0.44%, top 0.84%; shrunk compare 0.50%, shrunk top 1.10% | R31 |
| Clock-tree slew | at most 80 ps at every tree pin (the constraints) | worst at SS: group 62.1 ps, compare 62.8 ps, shrunk compare 63.7 ps, top 68.9 ps, shrunk top 74.4 ps (`make clock_slew`) | R31 |
| Clock trees | skew between a partition's registers and the top's at most 60 ps at SS; insertion of the top's registers 400 to 500 ps at SS; registers on data-port paths within 30 ps of the mean at every corner (specification, section Clock plan) | clk_core at SS: group 21.9 ps skew, 238 to 260 ps; compare 12.9 ps, 227 to 240 ps (shrunk 12.5 ps); top with partitions 44.1 ps skew, top's registers 435 to 473 ps; shrunk top 51.4 ps, 437 to 480 ps; port registers within 11.8 ps (base) and 14.1 ps (shrunk) of the mean (`make clock_report`, which fails on a miss) | R31 |
| Timing models | within 5 ps of flat timing per port group, or the cause listed | partitions: worst unlisted 4.96 ps, the group's `rpl_sop` and `rpl_cmd` listed (up to 7.1 ps); hand-off models of both tops: 616 groups, 0 failed (`make model_correlation`, `make handoff_correlation`) | R31 |
| Equivalence | final netlists equal to the RTL | every level of both revisions (`make equiv_final`) | R31 |
| Mutants | 85% of all, 70% of control logic | record runs: top 26 of 30 and 20 of 20; compare 28 of 30 and 19 of 20; group 26 of 30 and 19 of 20 by its own bench; release runs: see the release 1.4 table | R31 |
| Coverage | 90% of lines and branches | top 97.0% lines, 95.7% branches; group 98.2%, 97.7% by its own bench (98.5%, 98.4% with the top's bench); compare 100%, 97.5% | R31 |

The cell counts are over the requirements' estimates, and we plan with them:
the specification, section Sizing, gives the counts measured at R = 12 and
the reasons.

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
    make bench_misses                 # the top bench's listed misses, which still fail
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
| `doc/` | specification, interface specification, integration notes, verification plan, design review |
| `runs/` | the run table and a record of each run that decided something |
