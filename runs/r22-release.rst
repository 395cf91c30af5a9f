R22: release bars on every level, commit fee24ee
================================================

``signoff run signoff/NAME.toml --release --out FOLDER`` on each level of
both revisions, on the build of run R21 (commit ``fee24ee``), in the clean
checkout of R21 once R21 had recorded that level's figures in
``runs/signoff.csv`` (committed afterwards). At a release nothing may stay
open, the recorded figures must agree with the run's, and an extra bench
does not count for mutants. The partitions' runs went with ``-j 3`` beside
R21's own sign-off of the tops, the base top's with ``-j 5`` and the shrunk
top's with ``-j 8``.

.. list-table::
   :header-rows: 1

   * - Level
     - Time (s)
     - Verdict
     - Failing bars
   * - ``ede_group``
     - 1,936
     - SIGNOFF FAIL (28 passed)
     - mutants: 24 of 30 (80%, at least 85%)
   * - ``ede_compare``
     - 1,624
     - SIGNOFF PASS (29 passed)
     - none
   * - ``ede_compare_shrunk``
     - 1,474
     - SIGNOFF PASS (30 passed)
     - none
   * - ``ede_top``
     - about 5,280
     - SIGNOFF FAIL (29 passed)
     - levels: the channel group's run is open
   * - ``ede_top_shrunk``
     - 3,248
     - SIGNOFF FAIL (30 passed)
     - levels: the channel group's run is open

The channel group fails on its mutants alone: 24 of 30 by the design's own
bench, since the checkers inside the block (R18) run as an extra bench,
which counts for mutants in a normal run (25 of 30) but not at a release.
The bar is 85%, 26 of 30, in both. The survivors at the release are those of
``doc/verification.rst``, with ``unit_active`` among them, which only the
extra bench catches. Both compare partitions pass every release bar, the
record check included. The tops fail their levels check alone, as their
normal runs are open on it.

The base top's run has no exit-code file. The runs were started by a
script that waited for each level's record; to start the shrunk top's run by
hand with more cores, that script was to be stopped, but the process ended
was the subshell that waited on the base top's run to write its exit code.
The run itself went on to its end, and its time is that of its longest check
in ``report.json`` (5,278.6 s). The script went on too and started a second
run of the shrunk top 14 s after the one started by hand; it stopped at once
with SIGNOFF ERROR, since the first held its output folder, and its message
stands at the head of the shrunk top's log.

Release 1.0 is therefore not signed off; the release notes' section Release 1.0
lists what is open.
