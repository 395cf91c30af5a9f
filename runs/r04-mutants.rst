R04: mutants
============

The sign-off mutant check of ede_top draws 30 mutants over all modules and 20
in control logic. The whole check takes about 220 s.

.. list-table::
   :header-rows: 1

   * - Bench
     - All (needs 26)
     - Control (needs 14)
   * - 11 runs
     - 23 of 30
     - 19 of 20
   * - 12 runs (``lost_records``, FIFO overflow on every group, core resets in mid-codeword)
     - 24 of 30
     - 20 of 20

The FIFO read-pointer synchronizer mutant is now caught by ``lost_sop`` and the
lost-record grant by ``lost_records``. The six survivors, each run by hand on
a mutated build with every run passing, are listed in
``doc/verification.rst`` with the reason each survives: a clock gate's reset
term in front of a register that is read only behind a reset valid bit, a
pipeline flag that the reset clears one cycle later anyway, a replay skid slot
that rewrites its own word, a lost-record choice that the specification leaves
open, an ignored H-table bit and an inverted register-file write clock that a
zero-delay simulation can't see. The miss stands in ``signoff/pending``.
