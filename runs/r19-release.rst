R19: release bars on every level
================================

``signoff run signoff/NAME.toml --release -j 4`` on each level of both
revisions, on the build of run R17 B (commit ``33f31fb``), each started once
R17 B had recorded that level, in a checkout of its own holding the figures
that R17 B wrote to ``runs/signoff.csv`` (committed afterwards). At a release
nothing may stay open, the recorded figures must agree with the run's, and
an extra bench does not count for mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Time (s)
     - Verdict
     - Failing bars
   * - ``ede_group``
     - 1,272
     - SIGNOFF FAIL
     - mutants: 24 of 30 (80%, at least 85%)
   * - ``ede_compare``
     - 981
     - SIGNOFF PASS
     - none
   * - ``ede_compare_shrunk``
     - 1,214
     - SIGNOFF PASS
     - none
   * - ``ede_top``
     - not finished
     - not finished when this record was written
     - its normal run (R17 B) is open on levels only
   * - ``ede_top_shrunk``
     - not finished
     - not finished when this record was written
     - its normal run (R17 B) is open on levels only

The channel group fails on its mutants alone: 24 of 30 by the design's own
bench, since the checkers inside the block (R18) run as an extra bench,
which counts for mutants in a normal run (25 of 30) but not at a release.
The bar is 85%, 26 of 30, in both. Both compare partitions pass every
release bar. The tops' release runs had not finished when this record was written; their normal runs are open on levels alone, which a release fails.

Release 1.0 is therefore not signed off; the README's section Release 1.0
lists what is open.
