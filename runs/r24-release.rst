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
every level, the three partitions side by side with ``-j 2`` each, beside
the sign-off steps of run R23. At a release nothing may stay open, the recorded figures must agree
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
     - 3,607
     - SIGNOFF PASS (30 passed)
     - none
   * - ``ede_top_shrunk``
     - 3,617
     - SIGNOFF PASS (31 passed)
     - none

The channel group passes its mutant bar by its own bench alone: 26 of 30
(86.7%) over all modules and 19 of 20 (95%) in control logic, where release
1.0 had 24 of 30. Its coverage by its own bench is 98.5% of lines and 97.9%
of branches. The group's recorded figures changed with its bench: the
sustained run is now the group bench's ``workload`` (9,536 cycles, 997 words
per 1000 cycles, where the top's bench gave 13,731 and 1000), and the power
comes from that run's activity, 35.6 mW where the top's workload gave
31.3 mW, because the group bench sends a capture word in every cycle. The
tops' power follows (264.7 and 268.1 mW). Every other figure of every level
equals run R21's, apart from the group's IR drop, 3.591 mV where R21 gave
3.589 mV.

The tops' release runs were first started with ``-j 3`` each on the
figures recorded by the group's run alone. That record still held the tops'
power of run R21, 247.6 and 251.0 mW, while a top counts each group copy
with the power of the group's own run, so their record check would have
failed (264.7 and 268.1 mW, about 7% off). Both runs were stopped after 88
minutes, before their DRC ended, and started again with ``-j 6`` each once
run R23 had recorded every level's figures; the times above are those of the
second runs, which took the record file of R23 (committed with these
records). The group and compare partitions' figures in the two record files
are the same.

Release 1.1 is signed off on these runs. The release notes' section Release 1.1
gives what changed since release 1.0.
