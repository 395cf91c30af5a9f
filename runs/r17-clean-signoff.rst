R17: make signoff from a clean checkout
=======================================

``make signoff`` was run twice from a clean clone of the repository, with
``build/`` a link to an empty cache folder and the layout tools on four or
eight threads. The first run, of commit ``ced36a9``, was stopped during the
shrunk top's sign-off once the base top had failed; what it found led to the
ECO's clock-tree step (commit ``33f31fb``), and the second run is of that
commit. The README's figures come from the second run.

Run A: commit ced36a9
---------------------

``make signoff NUM_CORES=8``. The build of every level of both revisions,
with the hand-off views, took 10 min 38 s. The sign-off runs:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - ``signoff_ede_group``
     - 617
     - SIGNOFF OPEN: mutants 24 of 30 (26 needed)
   * - ``signoff_ede_compare``
     - 744
     - SIGNOFF PASS
   * - ``signoff_ede_top``
     - 2,881
     - SIGNOFF FAIL: clocks; levels open
   * - ``signoff_ede_compare_shrunk``
     - 462
     - SIGNOFF PASS, frozen check included
   * - ``signoff_ede_top_shrunk``
     - stopped after 5 min
     - none

The base top failed sign-off's window for the registers on port paths::

  FAIL  clocks       15 of 16 items passed, 937 s
        fail port_skew/func/SS/clk_core: 0.053851 ns (at most 0.04705),
        g_group[1].u_ingress/pin_sop$_DFF_P_/CLK at 0.5301, mean 0.584;
        14 of 528 port registers over

The top's own registers arrived between 0.52 and 0.63 ns at SS; the 14 replay
input registers of one leaf of G1's ingress were 54 ps before the mean. The
same layout passed at TT (42.3 ps) and FF (36.3 ps). Everything else of the
base top passed, with setup +16.1 ps at ``res_ready``, hold +12.7 ps at FF,
and IR drop 1.149% on VDD and 0.835% on VSS.

In a development build of the same commit the shrunk top missed setup by
9.0 ps at ``res_ready`` at sign-off while the flow's own extraction gave
+13.8 ps: sign-off times the top's tree about 3% slower. Both findings went
into the ECO (``runs/r16-top-clock.rst`` and the specification, section
Timing): after its first repair it evens the clock trees out to a 60 ps skew
aim on the routed database, and it aims at 25 ps of setup instead of 10. On
the development build both tops then passed sign-off's slack and clocks
checks (base +22.8 / +11.5 ps, shrunk +0.6 / +12.5 ps setup / hold).

The first run's own checks were not reached.

Run B: commit 33f31fb
---------------------

``make signoff NUM_CORES=4 SIGNOFF_CORES=8``, started at 07:10:57. The build
of every level of both revisions with the hand-off views took 11 min 52 s,
and the layouts came out identical to those of the development build of the
same scripts (the tops' ECO logs match to the last figure). Each step, in the
order ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - ``signoff_ede_group``
     - 668
     - SIGNOFF OPEN ede_group (27 passed; open: mutants, 25 of 30)
   * - ``signoff_ede_compare``
     - 574
     - SIGNOFF PASS ede_compare (28 passed)
   * - ``signoff_ede_top``
     - 2767
     - SIGNOFF OPEN ede_top (28 passed; open: levels)
   * - ``signoff_ede_compare_shrunk``
     - 551
     - SIGNOFF PASS ede_compare_shrunk (29 passed, frozen check included)
   * - ``signoff_ede_top_shrunk``
     - 3217
     - SIGNOFF OPEN ede_top_shrunk (29 passed, frozen check included; open: levels)
   * - ``floorplan_ede_group``
     - 1
     - PASS: ede_group: floorplan check passed
   * - ``scan_sim_ede_group``
     - 2
     - PASS: scan_sim: ede_group in 1123 ms
   * - ``floorplan_ede_compare``
     - 0
     - PASS: ede_compare: floorplan check passed
   * - ``scan_sim_ede_compare``
     - 2
     - PASS: scan_sim: ede_compare in 1133 ms
   * - ``floorplan_ede_compare_shrunk``
     - 1
     - PASS: ede_compare: floorplan check passed
   * - ``scan_sim_ede_compare_shrunk``
     - 2
     - PASS: scan_sim: ede_compare in 1020 ms
   * - ``xcheck``
     - 0
     - PASS: no control output unknown in 900 cycles after reset
   * - ``check_targets``
     - 8
     - PASS
   * - ``check_targets_shrunk``
     - 7
     - PASS
   * - ``top_pins``
     - 0
     - PASS: pins match
   * - ``flat_timing``
     - 14
     - PASS
   * - ``flat_timing_shrunk``
     - 13
     - PASS
   * - ``clock_report``
     - 17
     - PASS
   * - ``clock_report_shrunk``
     - 18
     - PASS
   * - ``model_correlation``
     - 29
     - FAIL: failed on the shrunk compare partition's scan inputs (see below)
   * - ``clock_slew``
     - 50
     - PASS, no tree pin over 80 ps
   * - ``handoff_correlation``
     - 0
     - PASS: 616 groups and checks compared, none failed; its results had been made on this build, at the same commit, by a call of the same target outside ``make signoff``, so make redid nothing
   * - ``exit_checks``
     - 32
     - PASS: group GDS identical, both abstracts fit the slot
   * - ``hold_buffers``
     - 7
     - PASS: report written
   * - ``equiv_final``
     - 28
     - PASS: equivalence: 3 of 3 levels pass
   * - ``equiv_final_shrunk``
     - 15
     - PASS: equivalence: 2 of 2 levels pass

``make signoff`` ended at 09:36:37, 2 h 26 min after it started, with
``not signed off: signoff_ede_group signoff_ede_top signoff_ede_top_shrunk
model_correlation``.

The base top's port registers now lie within 23.7 ps of the mean at SS (47.05
allowed); the ECO's clock step brought ``clk_core``'s skew from 192.5 to
112.8 ps on the base's routed database. On the shrunk top that step kept no
round for ``clk_core`` (each cost setup that was met), and its port registers
still met the window. The model correlation failed on one port group, the
shrunk compare partition's scan inputs (hold at SS: model 105.53 ps, flat
97.16 ps, 8.4 ps apart), which is the lumped pin wire already listed for
``rpl_sop``: the pin is driven by a BUFx2 hold buffer. The group was listed
with that cause (commit ``c9579e4``), and the check then passed on the same
build (1,208 groups and checks, none failed).

Per level, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failing or open
     - Setup SS / hold FF (ps)
     - IR VDD / VSS (%)
     - Die (um)
     - Utilization (%)
     - Cells (final)
     - Mutants caught
     - Power (mW)
   * - ede_group
     - OPEN
     - mutants
     - +56.0 / +4.4
     - 0.47 / 0.51
     - 157.248 x 129.60
     - 49.9
     - 31,519
     - 83.3%
     - 31.3
   * - ede_compare
     - PASS
     - -
     - +100.0 / +2.0
     - 0.60 / 0.68
     - 118.368 x 129.60
     - 49.0
     - 26,653
     - 93.3%
     - 38.7
   * - ede_top
     - OPEN
     - levels
     - +22.8 / +11.5
     - 1.11 / 0.83
     - 805.518 x 196.02
     - 67.1
     - 35,329
     - 86.7%
     - 248.8
   * - ede_compare_shrunk
     - PASS
     - -
     - +57.5 / +9.2
     - 0.60 / 0.64
     - 98.928 x 129.60
     - 58.5
     - 26,469
     - 93.3%
     - 38.6
   * - ede_top_shrunk
     - OPEN
     - levels
     - +0.6 / +12.5
     - 1.22 / 0.84
     - 786.078 x 196.02
     - 67.4
     - 40,021
     - 86.7%
     - 252.5

The tops' utilization counts the partitions as macros. Power is sign-off's
estimate over the bench's sustained run at TT, with the macros at their
Liberty views.

Flat timing (``make flat_timing``), worst slack in ps, TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - Revision
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
     - capture clock, SS setup
   * - base
     - +27.07
     - +6.30
     - +444.92
     - +6.30
     - +178.06
   * - shrunk
     - +16.77
     - +6.30
     - +423.49
     - +6.30
     - +247.58

The worst hold in flat timing, +6.3 ps at FF, is inside a channel group (a
scan input of the back-substitution bank); the group alone gives +4.4 ps.

Clock trees (``make clock_report``, ``make clock_slew``), ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Level
     - Skew SS / FF (ps)
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Worst tree slew SS / FF / TT (ps)
   * - ede_group
     - 21.4 / 17.0
     - 237 to 258
     - 128 to 141
     - 64.5 / 50.1 / 54.1
   * - ede_compare
     - 11.1 / 10.4
     - 210 to 221
     - 122 to 131
     - 66.9 / 51.1 / 55.1
   * - ede_compare, shrunk
     - 10.2 / 12.2
     - 223 to 232
     - 123 to 134
     - 68.8 / 53.4 / 57.2
   * - ede_top with its partitions
     - 83.7 / 57.7
     - 599 to 683
     - 313 to 361
     - 79.2 / 51.1 / 56.8
   * - ede_top shrunk with its partitions
     - 141.6 / 86.9
     - 529 to 670
     - 296 to 380
     - 76.0 / 60.2 / 60.5

The capture clock's tree at the base top: skew 95.0 ps at SS, 295 to 353 ps,
worst slew 68.3 ps.

Hold buffers of the top (``make hold_buffers``), final layouts:

.. list-table::
   :header-rows: 1

   * - Class
     - Base, R13
     - Base, R17 B
     - Shrunk, R17 B
   * - bus stages
     - 4,126
     - 3,439
     - 3,022
   * - scan
     - 862
     - 806
     - 2,228
   * - partition inputs
     - 6
     - 3
     - 9
   * - capture FIFOs
     - 2,105
     - 3,016
     - 2,468
   * - top outputs
     - 919
     - 103
     - 190
   * - resets
     - 50
     - 68
     - 70
   * - total
     - 8,068
     - 7,435
     - 7,987

The top outputs lost their pre-route padding as intended. Of the base's
3,439 bus-stage buffers, 3,360 have over 50 ps of hold left at every corner
once routed, and so have 2,560 of the 3,016 capture-FIFO buffers: the input
ports are padded on the same pre-route estimates that over-padded the
outputs. Keeping the input ports' nets out of the pre-route repair as well
is the next step; it was not tried here, because the ECO would then add
some 6,000 buffers on a routed database.
