R32: release 1.4 judged in one whole run, and the group bench's parity test
============================================================================

Release 1.4 had passed its release runs level by level (run R31), but its one
whole ``make signoff`` had failed three levels on faults that were mended
after it, so the design was not yet signed off by the project's own rule. We
ran ``make signoff`` once more, from a clean clone of commit ``5b19081``
with an empty ``build/``, at ``NUM_CORES=6``, ``SIGNOFF_PARTITION_CORES=4``
and ``SIGNOFF_TOP_CORES=6``.

Whole run
---------

The build took about 13 minutes and the whole run 7,533 s. Every layout is
the one of run R31: the final DEF of the group, of both compare partitions
with their spares and of the base top equal R31's line for line once the
header is left out, so every layout figure of R31 stands. The summary:

.. code-block:: text

   PASS  signoff_ede_compare_shrunk  1155 s  SIGNOFF PASS ede_compare_shrunk: 29 passed
   PASS  signoff_ede_compare  1155 s  SIGNOFF PASS ede_compare: 29 passed
   PASS  signoff_ede_group  1312 s  SIGNOFF PASS ede_group: 29 passed
   PASS  signoff_ede_top_shrunk  4571 s  SIGNOFF PASS ede_top_shrunk: 30 passed
   PASS  signoff_ede_top  4572 s  SIGNOFF PASS ede_top: 30 passed
   PASS  frozen_ede_compare_late_change  45 s
   PASS  frozen_ede_top_late_change  63 s
   ...
   PASS  model_correlation  37 s  1208 groups and checks compared, limit 5 ps, 0 failed
   PASS  handoff_correlation  47 s  616 groups and checks compared, limit 5 ps, 0 failed
   PASS  exit_checks  56 s  FITS THE SLOT
   PASS  hold_buffers  8 s  target shrunk: 4321 hold buffers against 4040 in base (1.07), at most 1.10 met
   PASS  equiv_final  44 s  equivalence: 3 of 3 levels pass
   PASS  equiv_final_shrunk  24 s  equivalence: 2 of 2 levels pass
   signed off: every level of both revisions SIGNOFF PASS, every own check passed

The runs wrote their figures with ``--record``, and ``runs/signoff.csv``
came out unchanged. The ``record`` check is not applicable in a run that
records. Flat timing reads +24.42 ps of setup at SS and +3.39 ps of hold at
FF in the base top, and +30.31 and +3.39 ps in the shrunk one, as in R31.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Power TT
     - Mutants, all / control
     - Lines / branches
   * - ``ede_group``
     - +81.8 ps
     - +2.4 ps
     - 35.537 mW
     - 26 of 30 / 19 of 20
     - 98.48 / 98.44% (with the top's bench)
   * - ``ede_compare``
     - +47.6 ps
     - +6.5 ps
     - 38.697 mW
     - 30 of 30 / 19 of 20
     - 100 / 97.46%
   * - ``ede_compare_shrunk``
     - +36.7 ps
     - +10.0 ps
     - 38.920 mW
     - 30 of 30 / 19 of 20
     - 100 / 97.46%
   * - ``ede_top``
     - +23.5 ps
     - +10.0 ps
     - 264.811 mW
     - 26 of 30 / 20 of 20
     - 96.98 / 95.69%
   * - ``ede_top_shrunk``
     - +63.0 ps
     - +10.7 ps
     - 267.059 mW
     - 26 of 30 / 20 of 20
     - 96.98 / 95.69%

Surviving mutants
-----------------

Every survivor of R31 was worked through again against the RTL and the
interface specification. One was reachable: parity slot 0's ready flag set
whenever slot 0 is the slot written last. The walk can read a codeword's
parity only once its 128 user words are in the buffer, and the encoder
writes the six entries 6 to 11 cycles after user word 127, so the early read
shows only if the walk reaches the parity words within that time. No run did
so, because the capture-ready delay was 4 or more. The group bench's
``core_reset`` now ends with the first codeword after a reset, its capture
already waiting at the comparator's input and the ready delay at 0, which
the group's contract allows. Under the mutant it fails on the first parity
word:

.. code-block:: text

   7499.300 ns: page 0 word 128 is 40db0604b99dbfd4ba3d1a59e930f2c1, 00000000000000000000000000000000 due

The run grows from 7,980 to 8,366 cycles, and the group bench's coverage is
unchanged (98.2% of lines and 97.7% of branches by its own bench). The
group's release run at commit ``7006a47``, on the same layouts, passes:
``SIGNOFF PASS ede_group: 30 passed``, mutants 27 of 30 (90%) and control 19
of 20, 1,490 s.

The others change no port under traffic that the specification allows, for
the reasons that the verification plan gives (section Mutants): the dropped
count never reaches bit 10 because a page takes one marker's count; the
abort term of ``status_pending`` acts only in wait; the encoder's stage-3 and
group 0's stage-2 hit registers are clear by the second reset edge; group
3's stage-1 clock gate feeds a register read only behind a valid bit that
resets; H-table bit 13 is an ignored field bit; an inverted FIFO write clock
writes the same entry half a cycle early; the spare unit's sign term needs
more words than the credits allow. For the last four, every record of the
top's runs ``core_reset``, ``both_resets``, ``cap_reset``, ``lost_sop`` and
``random`` under each mutant equalled the unmutated design's, cycle for
cycle, in a throwaway copy of the bench that printed them.

The compare partition's control survivor, group 2's lost-record flag
cleared in every cycle, does change the ports, but only where a record
finds its queue full or a dump is skipped, which under the link rules takes
the bunched dumps of design review MR-1. In the listed misses the design
writes a waiting bin before a second lost record and the mutant writes the
lost record first. The interface specification's sentence on that
exception said "written or dropped", which reads as if a record dropped for
a full queue ended the exception; it now says that only a record leaving
the head of the queue ends it, which is what the design does and what keeps
new drops from stalling a group.

Output budgets
--------------

The ``output_budgets`` row was tried again with ``--only slack`` on R31's
layouts, with the same installed command (1.6d): at ``res_data[10]`` of the
base top sign-off reads 232.7 ps of setup and 162.7 ps of hold at SS, the
same as in R31, where flat timing reads 190.8 and 122.7 ps. The row stays.

Not done
--------

The release runs of the compare partitions and the tops were not repeated,
since their bench and layouts did not change after R31's release runs. MR-1
stays open (design review), and nothing else changed in the design.
