R33: release 1.5, the sparse histogram dump laid out and judged whole
======================================================================

Design review MR-1 had stayed open in release 1.4: dumps that a lagging
comparator brings to the compare partition together lost records and
histogram updates with ``res_ready`` at 1. Release 1.5 changes the dump (a
dump sends only the bins that hold codewords and bin 255, reads only the
groups of 16 bins that codewords reached, and takes no queue place), so the
compare partition of both revisions and both tops are laid out again from
the new netlists. We ran ``make signoff`` from a clean clone of commit
``16529d4`` with an empty ``build/``, at ``NUM_CORES=6``,
``SIGNOFF_PARTITION_CORES=4`` and ``SIGNOFF_TOP_CORES=6``.

Area
----

The first version of the change kept the bin queue at four entries and the
update queue at 12. It synthesized to 6,462 um\ :sup:`2` against 6,392 in
release 1.4, and the placed partition came out at 48.2% of its locked
outline, so ``make check_floorplan`` failed it (more than one point over the
47% target). The bin queue only has to cover the read pipeline while bins
are sent at the log's pace, so it went to two entries: 6,294 um\ :sup:`2`,
46.9% placed. The design review of the change (HR-2) then showed the bound
too tight under a stalled stream, and the update queue went to 14 entries:
6,357 um\ :sup:`2`, 47.3% placed, which is the release.

.. code-block:: text

   utilization 48.2% (target 47%), 28104 instances      bin queue 4, update queue 12
   FAIL: utilization 48.2% is more than 1 point from the target 47%
   utilization 46.9% (target 47%), 26946 instances      bin queue 2, update queue 12
   utilization 47.3% (target 47%), 27659 instances      bin queue 2, update queue 14

Whole run
---------

The build took about 17 minutes. The channel group's final DEF equals
release 1.4's (run R32) line for line, and a second build of the same
commit in another folder gave every final DEF of every level line for line.
The whole run took 6,107 s:

.. code-block:: text

   PASS  signoff_ede_compare  973 s  SIGNOFF PASS ede_compare: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  signoff_ede_compare_shrunk  995 s  SIGNOFF PASS ede_compare_shrunk: 28 passed; ...
   PASS  signoff_ede_group  1044 s  SIGNOFF PASS ede_group: 28 passed; ...
   PASS  signoff_ede_top  3823 s  SIGNOFF PASS ede_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  signoff_ede_top_shrunk  3848 s  SIGNOFF PASS ede_top_shrunk: 29 passed; ...
   ...
   FAIL  model_correlation  34 s  make[3]: *** [flow/correlation.mk:63: model_correlation] Error 1
   ...
   PASS  exit_checks  33 s  FITS THE SLOT
   PASS  equiv_final  35 s  equivalence: 3 of 3 levels pass

Every level of both revisions gave SIGNOFF PASS and every own check but one
passed. The ``lock`` check had nothing to compare because the clone had no
locked limits beside it; ``signoff lock`` in the working tree passed (``LOCK
PASS``, 0 of 3 locked files missing or changed).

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
     - 27 of 30 / 19 of 20
     - 98.48 / 98.44% (with the top's bench)
   * - ``ede_compare``
     - +84.0 ps
     - +6.4 ps
     - 38.279 mW
     - 29 of 30 / 19 of 20
     - 100 / 98.03%
   * - ``ede_compare_shrunk``
     - +41.1 ps
     - +10.8 ps
     - 38.378 mW
     - 29 of 30 / 19 of 20
     - 100 / 98.03%
   * - ``ede_top``
     - +22.8 ps
     - +5.9 ps
     - 263.514 mW
     - 26 of 30 / 20 of 20
     - 97.02 / 95.88%
   * - ``ede_top_shrunk``
     - +10.1 ps
     - +15.1 ps
     - 266.182 mW
     - 26 of 30 / 20 of 20
     - 97.02 / 95.88%

Flat timing gives +24.72 ps of setup at SS and +3.39 ps of hold at FF in the
base top, and +17.05 and +3.39 ps in the shrunk one. IR drop: compare 0.44%
(shrunk 0.41%), top 0.84% (shrunk 1.14%). Clock-tree slew at SS is at most
73.3 ps (base top), skew of all registers with the partitions 54.3 ps (base)
and 46.9 ps (shrunk), the top's registers at 435.1 to 482.8 ps and 438.9 to
476.5 ps. Hold buffers: 3,731 in the base top, 3,858 in the shrunk one.

Model correlation
-----------------

``make model_correlation`` failed 23 port groups, all outputs of the
partitions at the base top's SS corner: the compare partition's
``res_data``, ``res_valid`` and ``scan_out`` by about 15 ps, and the groups'
``scan_out`` by 6 to 20 ps, in both directions. The same models passed at
FF and in the shrunk top. A trace of ``u_compare/res_valid`` showed the
arrival through the model equal to the flat netlist's (709.42 against
709.10 ps), and the difference in the capture side:

.. code-block:: text

   model: g_group[2].u_ingress/pin_data[70]$_DFF_P_/CLK   clock reconvergence pessimism  9.34
   flat:  g_group[2].mis_stage_data[1][46]$_DFF_P_/CLK    clock reconvergence pessimism 24.11

The port budgets count from the register nearest the mean clock arrival,
and each session picked it again. The partitions' clock-pin loads move the
top's arrivals by fractions of a picosecond between the views, enough to
pick another register on another branch. The check was comparing two sets
of constraints, not two views. The flat session now reads the constraints
that the model session wrote (commit ``69755a4``), and on the same layouts
all 1,208 groups agree within the 5 ps limit, with only the two listed
``rpl_sop`` and ``rpl_cmd`` groups of the channel group over it.

Surviving mutants
-----------------

The compare partition's new survivor is bit 0 of the histogram's count of
dumps behind a codeword stuck at 0 in its limit test, so a 16th dump wraps
the count instead of being skipped. That takes dumps closer than rule 5
allows, which no run sent. The bench's ``dump_overrun`` (commit ``ee35662``)
sends such bursts and checks the skip rule, and catches it. The other
survivors are release 1.4's, for the reasons in the verification plan
(section Mutants).

Output budgets
--------------

The ``output_budgets`` row was tried again with ``--only slack,electrical``
on the same layouts (a build of the same sources in another folder, every
final DEF equal line for line) and the same command (1.6d). Sign-off's worst
output hold at SS is 154.3 ps, at ``res_data[61]`` of the base top; the flat
session of ``make model_correlation``, with the same reference register,
reads 100.9 ps there. The row stays.

Not done
--------

The release runs (``--release``) of release 1.5 were not run in R33.
