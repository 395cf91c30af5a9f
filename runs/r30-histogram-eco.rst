R30: the histogram-bin change in metal on the spares, release 1.3
=================================================================

The histogram rule of release 1.3 (interface specification, section Results
stream) went into both compare partitions as a metal-only change on their
spare-cell bases of run R29 (specification, section Late functional change),
with ``make eco-synth``, ``make eco LEVEL=ede_compare [REVISION=shrunk]`` and
``make top-eco [TOP_REVISION=shrunk]``, in the working checkout from commit
``bbdcd60`` on.

Sources and bench
-----------------

The change is ``eco/histogram_bins.patch``: one line of
``rtl/ede_compare_lane.sv``, the bench's and the model's bin rule, a
bin-boundary part at the end of the ``spare`` test (codewords of 0, 1, 2, 3,
254, 255, 256, 509, 510, 511, 512, 1024, 2048, 4096, 8192 and 16384 failing
bits, each alone in its dump), the ``saturation`` test under the new rule and
random traffic that still reaches bin 255. With only the bench's and model's
hunks, the bench fails all 12 runs on the unchanged RTL; 12 faults planted in
the new line were all caught (doc/verification.rst, section Histogram bins
from release 1.3). Sign-off drew no mutant on that line.

Attempts
--------

The first derivation, on the first spare mix, took 12 spares and 60 rewired
pins in the base revision but 26 spares and 286 rewired pins in the shrunk
one, where it moved the loads of repair buffers one by one. It met every
margin on its new paths, yet it overloaded an ``AND5x1`` with 16 loads: the
design review measured 56 pins over the slew limit (435 ps against 320 ps)
and whole-design setup at SS down from +52.6 to +3.6 ps (SR-1, SR-2). The
derivation now feeds buffer trees at their root and bounds the loads a base
net may gain, and the layout script times the whole design against the base
and fails on a fall or a limit violation. Fed through the new script, the old
shrunk patch fails: "whole design: ss setup worst slack fell from 52.6 to
40.5 ps, 50 pins over their slew limit at SS". In the base revision the new
check first failed too (setup at SS 93.4 to 71.4 ps), where a rewire loaded
a flop's weak output rather than the repair buffer behind it; loads now take
the equal net with the nearest pin.

Checks of the derivation seen to fail: ``scripts/eco_patch.py --corrupt``
(one gate built as ``OR2``) fails its self-check at 112 compare points and
writes nothing, and ``--verify`` finds 512 differing registers on the
unpatched base.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Shrunk revision
   * - changed registers
     - 512 (``g_lane[*].u_lane/u_histogram/op_queue_bin[*][*]``)
     - 512
   * - spares used
     - 12: 8 ``AND2x2``, 4 ``AND2x4``
     - 12: 8 ``AND2x2``, 4 ``AND2x4``
   * - rewired base pins
     - 60
     - 60
   * - nets rerouted (moved by the router alone)
     - 75 (0)
     - 75 (2)
   * - wire of the touched nets, M2 / M3 / M4 / M5 / M6
     - 82 / 574 / 220 / 1,929 / 29 um
     - 100 / 714 / 233 / 1,405 / 88 um
   * - farthest spare from the middle of its pins
     - 31.1 um
     - 34.2 um
   * - new paths, setup SS / hold SS / setup FF / hold FF
     - +453.2 / +131.2 / +677.4 / +50.5 ps
     - +280.2 / +181.3 / +603.3 / +72.3 ps
   * - whole design, setup SS / hold FF, base then change
     - +93.4 / +4.2, then +93.4 / +4.2 ps
     - +52.6 / +11.2, then +52.6 / +11.2 ps
   * - slew, capacitance and fanout violations
     - none
     - none
   * - repair buffers and gate moves
     - none
     - none
   * - routed netlist against the resynthesized one
     - 0 of 13,655 compare points differ
     - 0 of 13,655 compare points differ

Sign-off of release 1.3
-----------------------

``signoff run --record`` of each configuration of the release, partitions at
``-j 3`` side by side, then the tops at ``-j 6``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time (s)
     - Verdict
     - Setup SS, hold FF (spare-cell base)
     - Power at TT (spare-cell base)
   * - ``ede_group_eco``
     - 1471
     - SIGNOFF PASS (28 passed)
     - +55.7, +3.9 ps (the same files)
     - 35.602 mW (35.602)
   * - ``ede_compare_eco``
     - 1361
     - SIGNOFF PASS (29 passed)
     - +99.9, +2.0 ps (+99.9, +2.0)
     - 38.680 mW (38.673)
   * - ``ede_top_eco``
     - 4498
     - SIGNOFF PASS (29 passed)
     - +37.7, +7.3 ps (+37.4, +7.3)
     - 264.710 mW (264.701)
   * - ``ede_compare_shrunk_eco``
     - 1387
     - SIGNOFF PASS (29 passed)
     - +57.5, +8.9 ps (+57.5, +8.7)
     - 38.640 mW (38.634)
   * - ``ede_top_shrunk_eco``
     - 3608
     - SIGNOFF PASS (29 passed)
     - +40.0, +12.0 ps (+40.0, +12.0)
     - 267.462 mW (267.454)

The changed partitions' frozen checks (``base_layers``, pins, pin order,
outline and ports against their own spare-cell base) pass with 0 cells added,
removed, moved or resized and 75 nets rerouted; ``equiv`` against the
resynthesized netlist and ``rtl`` against the patched RTL pass on both. The
group's configuration of the release runs the top's bench with its inner
checkers on the changed sources. Against release 1.2 (run R27) the compare
partition's hold at FF fell by 0.04 ps on its worst path (``scan_in[6]`` to
``g_lane[1].u_lane/u_histogram/op_queue_bin[14][5]``, a path of the spares'
routing, not of the change), and the shrunk one's by 0.3 ps on
``scan_in[19]`` to ``u_log/output_data[1][55]`` (run R29 traces both). The
tops' setup rose by 0.4 ps (base) at ``res_ready``, whose path ends in the
changed partition's model.

The first try to run the change's configurations with ``--release
--record`` was refused ("CI and releases compare figures with the record;
write it in a run of your own"), and the compare configuration's first run
with the top's inner-checker bench failed its mutants, whose builds could not
reach into the mutated partition (``dut.u_compare.g_lane``); that bench moved
to the group's configuration of the release, as in the base.

Own checks
----------

``make own_checks LAYOUT_SET=eco``: every step passes, among them the scan
flushes of both changed partitions, equivalence of every level of both
revisions (the compare partitions against the patched RTL), model
correlation (1,208 groups, 0 failed), hand-off correlation (616, 0 failed),
the exit checks, the clock report and the hold buffers. Flat timing of the
tops: base setup +41.2 ps at SS and hold +6.3 ps at FF, shrunk +43.6 and
+6.3 ps. The spare report after the change: 12 of each compare partition's
48 ``AND2`` spares taken; the free ``AND2x4`` spares now reach 93.6 um in the
base revision, the other types as before. The four-state reset check was run
on the patched sources afterwards (it had read ``rtl/`` in this pass):
``XCHECK PASS`` with both reset orders.

``make handoff`` was made for both revisions and its files compared with run
R27's: the abstracts are unchanged, the SDC of the shrunk revision is
unchanged, and the base revision's names another reference register for the
``clk_core`` budgets (doc/integration.rst, section Release 1.3).

Rebuild from a clean checkout
-----------------------------

``make signoff_build NUM_CORES=4`` in a clean clone of commit ``8733dcb``,
with ``build/`` a link to an empty cache folder, built every level of both
revisions, the spares, the change and the hand-off files in 1,102 s (exit 0).
Its final DEF files of every level (release 1.2's own, the spare-cell bases
and the changed compare partitions), the changed partition's netlist and
timing views, the group's views with spares and the resynthesized netlist
equal this record's byte for byte, the lines with dates left out. The
sign-off runs above therefore hold for what ``make`` rebuilds from the
committed files. The sign-off and own-check half of ``make signoff``
(``make signoff_checks``) was not run on that build in this session.

Release runs
------------

``signoff run --release`` on the five configurations of the release, after
their recorded runs (partitions at ``-j 2`` side by side, tops at ``-j 5``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time (s)
     - Verdict
   * - ``ede_group_eco``
     - 2722
     - SIGNOFF PASS (29 passed)
   * - ``ede_compare_eco``
     - 2648
     - SIGNOFF PASS (30 passed)
   * - ``ede_top_eco``
     - 4039
     - SIGNOFF PASS (30 passed)
   * - ``ede_compare_shrunk_eco``
     - 2648
     - SIGNOFF PASS (30 passed)
   * - ``ede_top_shrunk_eco``
     - 3996
     - SIGNOFF PASS (30 passed)
