R24: release 1.1, sign-off on the layouts of release 1.0
========================================================

A checkout of commit ``6ceea51``, whose ``build/`` held the databases,
views and hand-off files of run R21 (release 1.0, commit ``fee24ee``) and an
empty folder for the sign-off reports. Between the two commits only the
channel group's bench, its configuration and the pending list changed, so
these are release 1.0's layouts judged with the group's own bench.

First ``signoff run signoff/ede_group.toml -j 4 --record``, which gave
SIGNOFF PASS (28 passed) in 1,030 s and recorded the group's new figures in
``runs/signoff.csv``. Then ``signoff run signoff/NAME.toml --release`` on
every level, the three partitions side by side with ``-j 2`` each, then both
tops side by side with ``-j 3`` each, all beside the sign-off steps of run
R23. At a release nothing may stay open, the recorded figures must agree
with the run's, and an extra bench does not count for mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Time (s)
     - Verdict
     - Failing bars
   * - ``ede_group``
     - 1,985
     - SIGNOFF PASS (29 passed)
     - none
   * - ``ede_compare``
     - 1,885
     - SIGNOFF PASS (29 passed)
     - none
   * - ``ede_compare_shrunk``
     - 1,904
     - SIGNOFF PASS (30 passed)
     - none
   * - ``ede_top``
     - TOP_TIME
     - TOP_VERDICT
     - none
   * - ``ede_top_shrunk``
     - SHRUNK_TIME
     - SHRUNK_VERDICT
     - none

The channel group passes its mutant bar by its own bench alone: 26 of 30
(86.7%) over all modules and 19 of 20 (95%) in control logic, where release
1.0 had 24 of 30. Its coverage by its own bench is 98.5% of lines and 97.9%
of branches. The group's recorded figures changed with its bench: the
sustained run is now the group bench's ``workload`` (9,536 cycles, 997 words
per 1000 cycles, where the top's bench gave 13,731 and 1000), and the power
comes from that run's activity, 35.6 mW where the top's workload gave
31.3 mW, because the group bench sends a capture word in every cycle. Every
other figure of every level equals run R21's.

Release 1.1 is signed off on these runs. The README's section Release 1.1
gives what changed since release 1.0.
