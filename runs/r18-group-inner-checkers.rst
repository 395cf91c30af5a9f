R18: checkers inside the block, and the channel group's mutants
================================================================

The channel group's mutant score stood at 24 of 30 (26 needed, 85%) after
two rounds of new tests (R04, R13). The bench saw only the top's ports, and
the remaining survivors act on the group's mismatch stream and status
records in ways that the compare partition hides. This third attempt adds
checkers on the buses between the partitions (the verification plan,
section Checkers inside the block): the replay bus, credits and mismatch bus
at their exact latencies, and the mismatch stream's words, markers and
status records against the scoreboard. They run in a second build of the
bench on the RTL (``EDE_INNER_CHECKS``), as an extra bench of the channel
group's sign-off configuration, because the sign-off command keeps the
design's own bench out of the design's hierarchy. A ``saturation`` run
preloads four histogram bins near the top, so DR-13 is now reached by the
bench as well as by the model's self-test.

``signoff run signoff/ede_group.toml --only design,bench,coverage,mutants``
on commit ``001104c``::

  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
        (1 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
   * - R13, R17 A
     - design's own
     - 24 of 30
     - 19 of 20
   * - R18, R17 B
     - design's own and the inner checkers
     - 25 of 30
     - 19 of 20
   * - R19 (``--release``)
     - design's own; an extra bench does not count at a release
     - 24 of 30
     - 19 of 20

The new catch is mutant 1 (``unit_active`` set after a unit's last word),
which the ``resync_stuck`` run shows as an abort marker with no unit in
progress. The five survivors (7, 14, 15, 19, 22) need stimuli that the
interface rules forbid, or change only a wait that the specification bounds
but leaves free; their reasons stand in the verification plan. Each checker
was seen to fail on a faulted copy of the RTL (eight faults, listed there).
The bar is still missed after the third attempt, so ``ede_group:mutants``
stays in the pending list with this figure, and the channel group and both
tops stay SIGNOFF OPEN on it.

Not covered: the extra bench does not run on netlists, at the top's level or
at a release, where the group counts 24 of 30; the capture FIFO's bus into
each group is checked only through the records.
