R34: release 1.5 judged whole after the model-correlation fix
===============================================================

Run R33 had failed one own check, the model correlation, on a fault of the
check (``r33-release-1.5.rst``). After its fix (commit ``69755a4``) and the
bench's ``dump_overrun`` (commit ``ee35662``) we ran ``make signoff_checks``
at commit ``69755a4`` on R33's build, in the same clean clone, with the
locked limits beside it. No input of a layout changed between ``16529d4``
and ``69755a4`` (only the bench, the reference model, the design
descriptions' run lists and the correlation check), so R33's build is the
build of this commit. ``NUM_CORES=6``, ``SIGNOFF_PARTITION_CORES=4``,
``SIGNOFF_TOP_CORES=6``.

.. code-block:: text

   PASS  signoff_ede_compare  1139 s  SIGNOFF PASS ede_compare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  signoff_ede_compare_shrunk  1170 s  SIGNOFF PASS ede_compare_shrunk: 29 passed; ...
   PASS  signoff_ede_group  1241 s  SIGNOFF PASS ede_group: 29 passed; ...
   PASS  signoff_ede_top  3786 s  SIGNOFF PASS ede_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  signoff_ede_top_shrunk  3839 s  SIGNOFF PASS ede_top_shrunk: 30 passed; ...
   PASS  frozen_ede_compare_late_change  31 s
   PASS  frozen_ede_top_late_change  40 s
   ...
   PASS  model_correlation  22 s  1208 groups and checks compared, limit 5 ps, 0 failed
   PASS  handoff_correlation  1 s  616 groups and checks compared, limit 5 ps, 0 failed
   PASS  exit_checks  29 s  FITS THE SLOT
   PASS  hold_buffers  6 s  target shrunk: 3858 hold buffers against 3731 in base (1.03), at most 1.10 met
   PASS  equiv_final  24 s  equivalence: 3 of 3 levels pass
   PASS  equiv_final_shrunk  13 s  equivalence: 2 of 2 levels pass
   signed off: every level of both revisions SIGNOFF PASS, every own check passed

The run took 5,383 s. Every level of both revisions gave SIGNOFF PASS, with
the ``lock`` check run this time (0 of 3 locked files missing or changed),
and every own check passed. The figures are R33's, since the layouts are the
same: setup at SS +81.8 (group), +84.0 / +41.1 (compare, base / shrunk) and
+22.8 / +10.1 ps (top); hold at FF +2.4, +6.4 / +10.8 and +5.9 / +15.1 ps;
flat timing +24.72 / +3.39 ps (base) and +17.05 / +3.39 ps (shrunk). The
runs recorded their figures with ``--record``, and ``runs/signoff.csv`` came
out equal to R33's. Mutants: group 27 of 30 and 19 of 20, compare and
shrunk compare 30 of 30 and 19 of 20 (the lost-record flag's mutant, which
the bench of ``38ae7a0`` catches, below), tops 26 of 30 and 20 of 20.

Release runs
------------

``signoff run --release`` of both compare partitions at commit ``38ae7a0``
(the bench with the check of the lost-record rule's exception), in a clone
whose ``build/`` is a second build of the same sources (every final DEF equal
to R33's line for line) and whose ``runs/signoff.csv`` holds R33's records,
at ``-j 2`` side by side while R34's tops ran:

.. code-block:: text

   SIGNOFF PASS ede_compare: 30 passed; not applicable: antenna, rebuilt, levels, faults          2,092 s
   SIGNOFF PASS ede_compare_shrunk: 30 passed; not applicable: antenna, rebuilt, levels, faults   2,089 s
   mutants  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   record   16 of 16 items passed

The release runs of the channel group and of both tops were not run for
release 1.5. The group's design, bench and layout are release 1.4's, whose
release run passed (run R32, at ``7006a47``); only its extra bench, the top's
bench on the new compare RTL, changed, and R34 runs it. The tops' release
runs take about 5,300 s each, which did not fit beside R34 before this
release landed.
