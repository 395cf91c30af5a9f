R23: make signoff from a clean checkout of 6ceea51
==================================================

``make signoff NUM_CORES=4 SIGNOFF_CORES=8`` in a clean clone of commit
``6ceea51``, with ``build/`` a link to an empty cache folder, started at
22:27:49 and ended at 00:53:35 (2 h 25 min 46 s, exit 0). Commit ``6ceea51``
differs from release 1.0 (``fee24ee``, run R21) in the channel group's bench,
its sign-off configuration and the pending list; the RTL, constraints and
flow are the same. The build of every level of both revisions with the
hand-off views took about 22 minutes, beside the sign-off run of run R24's
first step.

The databases equal R21's. The final ODB and DEF of the channel group, both
compare partitions and both tops, and the group's synthesized netlist, are
identical byte for byte. The final GDS files differ only in their time
stamps: their geometry is identical (KLayout's layout comparison) for the
group and the compare partition and for the merged hand-off GDS of both
revisions. In the hand-off manifests every other file (LEF, Liberty at SS,
FF and TT in both modes, SDC, SPEF and netlists) has the same checksum as in
R21.

Each step, in the order ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - ``signoff_ede_group``
     - 575
     - SIGNOFF PASS ede_group (28 passed)
   * - ``signoff_ede_compare``
     - 614
     - SIGNOFF PASS ede_compare (28 passed)
   * - ``signoff_ede_top``
     - 3155
     - SIGNOFF PASS ede_top (29 passed)
   * - ``signoff_ede_compare_shrunk``
     - 572
     - SIGNOFF PASS ede_compare_shrunk (29 passed, frozen check included)
   * - ``signoff_ede_top_shrunk``
     - 2722
     - SIGNOFF PASS ede_top_shrunk (30 passed, frozen check included)
   * - ``floorplan_*`` (three)
     - 1 each
     - PASS
   * - ``scan_sim_*`` (three)
     - 1 to 2
     - PASS: every chain of the group, the compare partition and the shrunk compare partition shifts
   * - ``xcheck``
     - 0
     - PASS: no control output unknown in 900 cycles after reset
   * - ``check_targets``, ``check_targets_shrunk``
     - 7, 7
     - PASS
   * - ``top_pins``
     - 0
     - PASS: pins match
   * - ``flat_timing``, ``flat_timing_shrunk``
     - 14, 13
     - PASS
   * - ``clock_report``, ``clock_report_shrunk``
     - 18, 19
     - PASS
   * - ``model_correlation``
     - 31
     - PASS: 1,208 groups and checks compared, none failed
   * - ``clock_slew``
     - 48
     - PASS, no tree pin over 80 ps
   * - ``handoff_correlation``
     - 36
     - PASS: 616 groups and checks compared, none failed
   * - ``exit_checks``
     - 34
     - PASS: group GDS identical, both abstracts fit the slot
   * - ``hold_buffers``
     - 9
     - PASS: report written
   * - ``equiv_final``, ``equiv_final_shrunk``
     - 32, 17
     - PASS: 3 of 3 and 2 of 2 levels

``make signoff`` ended with ``signed off: every level of both revisions
SIGNOFF PASS, every own check passed``.

The channel group now runs its own bench (``tb/ede_group_tb.sv``), with the
top's bench and its inner checkers as an extra bench:

.. list-table::
   :header-rows: 1

   * - Figure of ``ede_group``
     - R21 (the top's bench)
     - R23 (its own bench)
   * - mutants caught, all modules
     - 25 of 30 (24 by the design's bench)
     - 26 of 30, the same by its own bench alone
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - line / branch coverage
     - 96.1% / 96.0%
     - 98.7% / 98.7% (98.5% / 97.9% by its own bench alone)
   * - netlist runs (gatesim)
     - passed
     - 20 of 20 passed
   * - sustained run
     - 13,731 cycles, 1000 words per 1000 cycles
     - 9,536 cycles, 997 words per 1000 cycles
   * - power at TT
     - 31.3 mW
     - 35.6 mW
   * - IR drop, worst rail
     - 0.513% (3.589 mV)
     - 0.513% (3.591 mV)

The group's survivors are mutants 14 (``parity_done`` of slot 0), 15
(``dropped_sum`` without saturation), 19 (``status_pending`` in the abort
logic), 22 (``stage3_hit`` without reset) and, in control logic, 91 (sign
term of ``spare_unit_here``), each with its reason in the verification plan.
The group bench's sustained run sends a capture word in every cycle, above
the real stream's rate, so its power is higher than the top's run gave. The
tops count each group copy with its own run's power, so their power rose
from 247.6 to 264.7 mW (base) and from 251.0 to 268.1 mW (shrunk). Every
other figure of the compare partitions and the tops equals R21's, and the
new figures were recorded in ``runs/signoff.csv``.

The ``output_budgets`` row was tried again on this build. At
``res_data[10]`` sign-off reads 206.8 ps of setup and 190.6 ps of hold at
SS, where flat timing of the same layout reads 143.3 and 130.6 ps
(``base_flat_func_SS.pins`` of ``make model_correlation``), 63.5 and 60.0 ps
less. The command still times the budgets from the reference register's own
side of the clock, and the row stays.

``make group_faults`` was run afterwards in a checkout of commit
``3916702``, which adds it: every run passed on the unmodified RTL, and the
group bench failed on all 29 planted faults (853 s, three builds at a time,
beside this run's sign-off of the base top).
