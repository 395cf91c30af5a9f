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
     - 5,535
     - SIGNOFF FAIL
     - levels: the channel group's run is open (29 checks passed)
   * - ``ede_top_shrunk``
     - 1,320, stopped
     - no verdict
     - the disk filled during the run: 21 checks had passed (frozen, slack, electrical, ir, lvs and bench among them), sdc and exceptions ended in errors on the full disk, and the command stopped before drc, clocks, mutants and levels

The channel group fails on its mutants alone: 24 of 30 by the design's own
bench, since the checkers inside the block (R18) run as an extra bench,
which counts for mutants in a normal run (25 of 30) but not at a release.
The bar is 85%, 26 of 30, in both. Both compare partitions pass every
release bar. The base top fails its levels check alone, as its normal run is open on
it. The shrunk top's release run was lost to a full disk (the release runs,
the clean build and a CI check shared one cache); it was not run again in
this session, so the shrunk top has no release verdict. Its normal run (R17
B) is open on levels alone, which a release fails.

Release 1.0 is therefore not signed off; the release notes' section Release 1.0
lists what is open.
