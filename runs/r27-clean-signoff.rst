R27: make signoff from a clean checkout, release 1.2
====================================================

``make signoff NUM_CORES=4 SIGNOFF_CORES=8`` in a clean clone of commit
``49de71f``, with ``build/`` a link to an empty cache folder, started at
08:15:37 and ended at 10:43:56 (2 h 28 min 19 s, exit 0): "signed off: every
level of both revisions SIGNOFF PASS, every own check passed". The build of
every level of both revisions with the hand-off views took about 19 minutes.
During the build the clone was fast-forwarded to commit ``a138c45``, whose
changes are records and one correlation list
(``scripts/model_correlation_known.csv``, whose five lines of trial E match
nothing on these layouts, run R26); no file that the build reads changed, and
the checks ran on ``a138c45``. An earlier clean run of commit ``138f655`` was
stopped in its top's sign-off, when trial E's base top read +4.1 ps of hold at
sign-off (run R26).

The channel group's and both compare partitions' final ODB, DEF, netlists and
SPEF are identical byte for byte to release 1.1's (runs R21 and R23), and
their GDS files by geometry (KLayout's layout comparison). The tops are those
of trial G of run R26, byte for byte.

Each step, in the order ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - ``signoff_ede_group``
     - 630
     - SIGNOFF PASS ede_group (28 passed)
   * - ``signoff_ede_compare``
     - 850
     - SIGNOFF PASS ede_compare (28 passed)
   * - ``signoff_ede_top``
     - 3335
     - SIGNOFF PASS ede_top (29 passed)
   * - ``signoff_ede_compare_shrunk``
     - 491
     - SIGNOFF PASS ede_compare_shrunk (29 passed, frozen check included)
   * - ``signoff_ede_top_shrunk``
     - 2666
     - SIGNOFF PASS ede_top_shrunk (30 passed, frozen check included)
   * - ``floorplan_*`` (three)
     - 1 each
     - PASS
   * - ``scan_sim_*`` (three)
     - 1 to 2
     - PASS
   * - ``xcheck``
     - 0
     - PASS: no control output unknown in 900 cycles after reset
   * - ``check_targets``, ``check_targets_shrunk``
     - 7, 6
     - PASS
   * - ``top_pins``
     - 1
     - PASS: pins match
   * - ``flat_timing``, ``flat_timing_shrunk``
     - 12, 11
     - PASS
   * - ``clock_report``, ``clock_report_shrunk``
     - 16, 17
     - PASS, every target of the clock plan met
   * - ``model_correlation``
     - 29
     - PASS: 1,208 groups and checks, none over 5 ps unlisted
   * - ``clock_slew``
     - 45
     - PASS
   * - ``handoff_correlation``
     - 32
     - PASS: 616 groups and checks, none over 5 ps unlisted
   * - ``exit_checks``
     - 26
     - PASS: the group's geometry identical in both merged GDS, both
       abstracts fit the slot
   * - ``hold_buffers``
     - 6
     - PASS: base 8.1% over 50 ps; shrunk 21.3%, every class with a surplus
       listed; shrunk 1.07 times the base
   * - ``equiv_final``, ``equiv_final_shrunk``
     - 22, 12
     - PASS: 3 of 3 and 2 of 2 levels

Figures of the tops (base / shrunk), against release 1.1 (runs R21 and
R23):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - R27
   * - sign-off setup at SS
     - +26.0 / +18.7 ps
     - +37.4 / +40.0 ps (``res_ready`` in the base top)
   * - sign-off hold at FF
     - +5.9 / +9.9 ps
     - +7.3 / +12.0 ps
   * - flat timing, setup at SS / hold at FF
     - +34.9 / +5.1, +26.8 / +6.3 ps
     - +40.8 / +6.3, +43.5 / +6.3 ps
   * - skew of all ``clk_core`` registers at SS
     - 89.0 / 133.1 ps
     - 47.8 / 55.3 ps
   * - insertion of the top's registers at SS
     - 575 to 664 / 588 to 720 ps
     - 435.1 to 475.0 / 446.1 to 483.6 ps
   * - registers on data-port paths, worst from the mean
     - 29.5 / 25.6 ps
     - 11.8 / 15.0 ps (sign-off's own port skew: 16.4 ps at FF in the base)
   * - clock-tree slew, worst at SS
     - 77.5 / 74.4 ps
     - 66.9 / 72.2 ps
   * - hold buffers (over 50 ps left)
     - 4,757 (1,714) / 7,223 (4,043)
     - 3,776 (304) / 4,028 (859)
   * - cells of the top
     - 32,482 / 38,703
     - 32,374 / 33,425
   * - cell area of the top (sign-off)
     - 4,073 / 4,638 um2
     - 4,018 / 4,158 um2
   * - power of the block at TT (sign-off)
     - 264.715 / 268.131 mW
     - 264.697 / 267.449 mW
   * - IR drop of the top, VDD / VSS
     - 1.11 / 0.83%, 1.18 / 0.84%
     - 1.00 / 0.84%, 0.86 / 0.84%

Hold buffers by class (base / shrunk): bus stages 1,194 / 1,492, capture
FIFOs 2,025 / 1,944, scan 483 / 506, top outputs 56 / 69, resets 14 / 15,
partition inputs 4 / 2. In release 1.1: bus stages 1,994 / 2,720, capture
FIFOs 1,611 / 1,738, scan 922 / 2,462, top outputs 183 / 258, resets 46 /
42, partition inputs 1 / 3.

The power is the sign-off command's at TT, each channel group counted with
the power of its own bench's run, as in release 1.1. Of the top's own cells,
the clock tree draws 3.56 / 3.63 mW (release 1.1: 3.31 / 3.47) and the hold
buffers 1.14 / 1.28 mW (1.48 / 1.62). The base top's power is lower by
0.018 mW only.

The ``output_budgets`` row was tried again: at ``res_data[10]`` of the base
top sign-off reads 239.9 ps of setup and 155.7 ps of hold at SS, where flat
timing reads 179.1 and 105.0 ps (``base_flat_func_SS.pins`` of ``make
model_correlation``), 60.8 and 50.7 ps less, and the row stays.

The figures were recorded in ``runs/signoff.csv`` (``--record``); only the
tops' changed. ``make images`` and ``make handoff_tables`` were run on this
build afterwards, for the pictures and the integration notes' tables.
