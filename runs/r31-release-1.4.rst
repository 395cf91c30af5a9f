R31: release 1.4, every level laid out again after the resync and dump-record mends
===================================================================================

Two faults lost test data under traffic that the interface specification
allows, and the top's scan chains had never been shifted in simulation.

- A resync between two units of a page took its page-queue entry only once
  the cut page's last unit had arrived, about 930 cycles after the resync for
  a page of eight codewords, and the comparator dropped every capture word
  until 16 cycles after that. A next capture page that started within that
  time, as the tester's 200-cycle rule allows, was lost: no records and no
  credits back, or its capture words compared with the page after it. The
  entry is now taken as soon as it is at the head with the comparator in
  wait, hunt frees the cut page's last tokens, and a start of page waits in
  hunt until that page is freed (commit ``9a955ba``).
- A dump sent its 256 bin records from the output register of its group's
  lane, at the group's share of the fail log's one write a cycle. With four
  groups dumping, the lane's queue of eight stood still for about 1,024
  cycles and the records of pages that completed meanwhile were dropped with
  ``res_ready`` at 1. The bins now take the cycles that no queued record
  takes (commits ``87d5df7``, ``35256cc``), and the interface specification's
  order rule lets later records leave between a dump's bins.

The histogram rule of release 1.3 went into the sources from its patch
(commit ``13e41bb``), so no level takes a metal change. Both mends change
RTL of laid-out partitions, so every level of both revisions was laid out
again from the same netlists, with the spares put into each finished layout
as in release 1.3.

Trials
------

A record queue deep enough to keep the old order was tried first. At 32
records a group the compare partition synthesized to 46,597 cells (22,461
before), 9,533 um2 and -42.8 ps, which its locked outline (at most 15,341
um2, 47% utilization) cannot take. The first version of the mend passed each
bin's dump number down the histogram's pipeline (52 more flops a lane); the
floorplan check then failed the compare partition:

.. code-block:: text

   utilization 48.4% (target 47%), 28166 instances
   FAIL: utilization 48.4% is more than 1 point from the target 47%

The lane now keeps the numbers of the two dumps that can be open, from their
placeholders: 18 um2 more cells than release 1.3 at synthesis, and the placed
utilization is 47.5%, as before.

Build
-----

``make signoff_build NUM_CORES=6`` in a clean clone of commit ``5eff199``,
with ``build/`` a link to an empty cache folder: every level of both
revisions, their spares and the hand-off files in 900 s, exit 0. The spares
are those of release 1.3 in number and place rules (437, 368, 276, 621 and
644 cells). The hand-off abstracts of both revisions equal release 1.3's byte
for byte, and the SDC files hold the same budgets (only the reference
registers at the mean clock arrival are others).

The benches' new runs came in later commits. The clone was moved to commit
``38cfc8f`` (benches and model only) and ``make signoff NUM_CORES=6`` run
there whole: its build half redid only the GDS merges and kept every
database (122 s), and its check half ran the sign-off command on the
partitions side by side (``-j 4``) and then on both tops (``-j 7``). The
RTL's last commit, ``5fad4aa``, changed one comment of
``rtl/ede_top_reset.sv`` after the build; the top synthesized from it is
byte-identical to the netlist that the layouts were built from, so they were
not rebuilt.

Sign-off, make signoff at 38cfc8f
---------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
     - Setup SS, hold FF
     - Power at TT
   * - ``signoff_ede_group``
     - 1371
     - SIGNOFF FAIL: mutants (28 passed)
     - +81.8, +2.4 ps
     - 35.537 mW
   * - ``signoff_ede_compare``
     - 1236
     - SIGNOFF PASS (29 passed)
     - +47.6, +6.5 ps
     - 38.697 mW
   * - ``signoff_ede_compare_shrunk``
     - 1198
     - SIGNOFF PASS (29 passed)
     - +36.7, +10.0 ps
     - 38.920 mW
   * - ``signoff_ede_top``
     - 4657
     - SIGNOFF FAIL: levels (29 passed)
     - +23.5, +10.0 ps
     - 264.811 mW
   * - ``signoff_ede_top_shrunk``
     - 4643
     - SIGNOFF FAIL: levels (29 passed)
     - +63.0, +10.7 ps
     - 267.059 mW
   * - ``frozen_ede_compare_late_change``, ``frozen_ede_top_late_change``
     - 51, 80
     - PASS
     -
     -

The whole ``make signoff`` took 6,921 s after the build and ended ``not
signed off: signoff_ede_group signoff_ede_top_shrunk signoff_ede_top
model_correlation``. The tops' only failure is ``levels``, which read the
channel group's report while it said FAIL:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail ede_group: build/signoff/ede_group/report.json says FAIL

Worst paths: the channel group's setup runs from the fetch unit's free
pointer to the credit return's pending count (the unit-free term that the
resync mend touches), and its hold (+2.4 ps at FF) from
``u_fetch/read_address`` to a bank of the back-substitution; the compare partition's setup is ``dump_index`` to
``op_full`` in a histogram's operation queue (logic that did not change), and
the base top's is ``res_ready`` into the compare partition's model.

The channel group failed on its mutants, 25 of 30 caught (83.3%, at least 85
needed), with five survivors. One of them (``wait_entry`` left out of a
walked page's skip in ``ede_expected_fetch``) is reachable through the new
hunt: ``resync_inside`` got 16 rounds of a gap marker in hunt while a cut
page is freed, one cycle apart, and kills it (commit ``197eee8``). The
others change logic that no legal traffic reaches (a saturation of a
dropped count that one gap marker cannot reach, an abort term in the cycle
after an abort, a pipeline reset that the reset's own length covers) or
were not analysed (a parity slot's ready term). ``signoff run
signoff/ede_group.toml --record`` at ``197eee8``, on the same build:
SIGNOFF PASS, 29 passed, 26 of 30 mutants caught (86.7%), 1,508 s.

The compare partitions passed with two survivors, the histogram's write
forwarding stuck off. ``lost_records`` now gives the codewords that complete
during the four dumps 6 or 7 failing bits, so the held updates run back to
back on one bin, and both survivors fail there (commit ``d99bd9b``).

Own checks
----------

Every own check passed but ``model_correlation``, 7 of 1,208 groups over the
limit:

.. code-block:: text

   base_func_SS func SS g_group[0].u_group rpl_cmd setup 562.43 567.73 -5.30 -5.30 rpl_cmd[0] FAIL

All seven were the channel group's ``rpl_cmd`` port group at SS, 5.05 to 5.43
ps pessimistic through the model with over 470 ps of slack. Each ``rpl_cmd``
pin carries 11 to 13 fF of wire to its loads inside the group (an
``rpl_data`` pin 0.4 fF), the cause already listed for ``rpl_sop``, and the
row went into ``scripts/model_correlation_known.csv`` with it. The compare
partition's ``scan_in`` hold row no longer matched any group and was taken
off, since the check fails on an unused row. ``make model_correlation`` on
the same build then passed: 1,208 groups and checks, 0 failed, the worst
unlisted 4.96 ps.

The others, from the summary of ``make signoff``: the floorplan checks of the
three partitions; the scan flushes of the group, both compare partitions and
both tops (132 chains a top, 19 s each); the spare report (every point of a
partition's rows within 40.6 um of a spare of each type, of a top's within
81.7 um); the four-state reset check; the block targets of both revisions;
the pins; flat timing (base setup +24.4 ps at SS and hold +3.4 ps at FF,
shrunk +30.3 and +3.4 ps); the clock report (skew of all ``clk_core``
registers 44.1 / 51.4 ps at SS, the top's registers 435.4 to 473.0 / 437.3 to
480.4 ps, port registers within 11.8 / 14.1 ps of the mean); the clock slew
(worst 74.4 ps at SS, in the shrunk top's tree); the hand-off correlation (616
groups, 0 failed); the exit checks (``FITS THE SLOT``); the hold buffers
(4,040 and 4,321, 1.07 times, the base's 8.6% over 50 ps, the shrunk's 31.0%
listed by class); equivalence of every level of both revisions.

At ``res_data[10]`` of the base top sign-off reads 232.7 ps of setup and
162.7 ps of hold at SS, where flat timing reads 190.8 and 122.7 ps
(``base_flat_func_SS.pins``), so the ``output_budgets`` row stays.

Release runs
------------

``signoff run --release`` of every level, in a clone of commit ``6d57c64``
whose ``build/`` is the same build and whose ``runs/signoff.csv`` holds the
records above (the partitions at ``-j 2`` side by side, then the tops at
``-j 5``, the tops' runs overlapping the partitions' end):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time (s)
     - Verdict
     - Mutants, all / control
   * - ``ede_group``
     - 3102
     - SIGNOFF PASS (30 passed)
     - 26 of 30 / 19 of 20
   * - ``ede_compare``
     - 2818
     - SIGNOFF PASS (30 passed)
     - 30 of 30 / 19 of 20
   * - ``ede_compare_shrunk``
     - 2760
     - SIGNOFF PASS (30 passed)
     - 30 of 30 / 19 of 20
   * - ``ede_top``
     - 5369
     - SIGNOFF FAIL: levels (30 passed)
     - 26 of 30 / 20 of 20
   * - ``ede_top_shrunk``
     - 5351
     - SIGNOFF FAIL: levels (30 passed)
     - 26 of 30 / 20 of 20

The compare partitions' two histogram survivors of the record runs are
caught there. Both tops failed only ``levels``, which reads each partition's
own run under ``build/signoff`` and found the compare partitions' runs of the
record older than the RTL:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail ede_compare: build/signoff/ede_compare/report.json says PASS, but changed since: rtl/ede_top_reset.sv

The compare partition's design lists the whole top's RTL for its bench, so
the comment change of ``5fad4aa`` made its record run stale, while the
channel group's run at ``197eee8`` already had it. Both compare partitions
were then run again at ``ecbcecb`` (``signoff run``, ``-j 7``, 591 s each,
SIGNOFF PASS, 30 passed), and the tops' release runs again after them
(``-j 7``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time (s)
     - Verdict
   * - ``ede_top``
     - 3436
     - SIGNOFF PASS (31 passed)
   * - ``ede_top_shrunk``
     - 3387
     - SIGNOFF PASS (31 passed)

So every level of both revisions has passed its release run on this build:

.. code-block:: text

   SIGNOFF PASS ede_group: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ede_compare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ede_compare_shrunk: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ede_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ede_top_shrunk: 31 passed; not applicable: antenna, rebuilt, faults

The figures of the record runs are in ``runs/signoff.csv`` (the channel
group's from its run at ``197eee8``, the others from ``make signoff``). The later commits change documents, run records and the list
of known model differences only.

What was not run or is open
---------------------------

- The design review's MR-1: dumps that a lagging comparator brings together
  at the compare partition. A third dump of a group that arrives while two
  still send bins holds the group's records, which are then dropped with
  ``res_ready`` at 1, and updates held behind three or more dumps overflow
  the histogram's queue. Not mended (the compare partition's locked outline
  has no room for every dump that the page queue can hold); stated in the
  interface specification; ``make bench_misses`` runs the review's two cases,
  which fail (20 and 10 unexpected lost-record reports, 4 lost histogram
  updates each).
- Surviving mutants without a new test: the group's 4 (and 1 control), the
  compare partition's control survivor (a lost-record flag's clear) and the
  tops' 4 (a clock gate's reset term, an encoder pipeline reset, bit 13 of
  the H table's write data, a capture FIFO's write clock inverted).
- ``make signoff`` did not pass in one run: the group's mutants and, through
  ``levels``, the tops failed at ``38cfc8f``, and the model correlation's list
  was mended afterwards. The group's run after its new test and every release
  run passed on the same build, but no second whole ``make signoff`` was run.
- The simulation has no delay on the reset paths, so the later first edges
  after a reset (``clk_core`` 9 and 10, ``clk_cap`` 13 and 14) are not
  simulated.
