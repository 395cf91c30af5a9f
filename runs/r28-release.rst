R28: release 1.2, sign-off with the release bars
================================================

``signoff run signoff/NAME.toml --release`` on every level. At a release
nothing may stay open, the recorded figures must agree with the run's, and
an extra bench does not count for mutants.

The three partitions were judged first, side by side with ``-j 2`` each, in
a checkout of commit ``138f655`` whose ``build/`` linked to the databases of
release 1.1 (run R21's build). Those databases are byte for byte the ones that
the clean build of run R27 made, so these are release 1.2's partitions. The
tops were judged on R27's build, with R27's recorded figures, in a checkout
of commit ``a138c45``: the base top as soon as R27 had recorded it, beside
R27's last sign-off runs, with ``-j 6``, and the shrunk top after R27 ended,
with ``-j 10``.

.. list-table::
   :header-rows: 1

   * - Level
     - Time (s)
     - Verdict
     - Failing bars
   * - ``ede_group``
     - 1,849
     - SIGNOFF PASS (29 passed)
     - none
   * - ``ede_compare``
     - 1,774
     - SIGNOFF PASS (29 passed)
     - none
   * - ``ede_compare_shrunk``
     - 1,746
     - SIGNOFF PASS (30 passed)
     - none
   * - ``ede_top``
     - 3,446
     - SIGNOFF PASS (30 passed)
     - none
   * - ``ede_top_shrunk``
     - 3,726
     - SIGNOFF PASS (31 passed)
     - none

Every level of both revisions passes the release bars on release 1.2's
layouts, and the recorded figures agree with the runs' (the record check
passes on both tops).
