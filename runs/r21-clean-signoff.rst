R21: make signoff from a clean checkout of fee24ee
==================================================

``make signoff NUM_CORES=4 SIGNOFF_CORES=8`` in a clean clone of commit
``fee24ee``, with ``build/`` a link to an empty cache folder, started at
11:18:57 and ended at 14:11:28 (2 h 52 min, exit 2). The build of every level
of both revisions with the hand-off views took about 17 minutes. The tops'
databases at the tree stage, before the ECO and after it, came out identical
byte for byte to those of the trial build D of run R20, and the channel
group's and both compare partitions' recorded figures equal run R17 B's, so
the partitions' layouts did not change.

Each step, in the order ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - ``signoff_ede_group``
     - 858
     - SIGNOFF OPEN ede_group (27 passed; open: mutants, 25 of 30)
   * - ``signoff_ede_compare``
     - 696
     - SIGNOFF PASS ede_compare (28 passed)
   * - ``signoff_ede_top``
     - 3318
     - SIGNOFF OPEN ede_top (28 passed; open: levels)
   * - ``signoff_ede_compare_shrunk``
     - 634
     - SIGNOFF PASS ede_compare_shrunk (29 passed, frozen check included)
   * - ``signoff_ede_top_shrunk``
     - 3330
     - SIGNOFF OPEN ede_top_shrunk (29 passed, frozen check included; open: levels)
   * - ``floorplan_*`` (three)
     - 2 each
     - PASS
   * - ``scan_sim_*`` (three)
     - 3 to 5
     - PASS: every chain of the group, the compare partition and the shrunk compare partition shifts
   * - ``xcheck``
     - 1
     - PASS: no control output unknown in 900 cycles after reset
   * - ``check_targets``, ``check_targets_shrunk``
     - 10, 10
     - PASS
   * - ``top_pins``
     - 1
     - PASS: pins match
   * - ``flat_timing``, ``flat_timing_shrunk``
     - 24, 28
     - PASS
   * - ``clock_report``, ``clock_report_shrunk``
     - 37, 39
     - PASS
   * - ``model_correlation``
     - 56
     - PASS: 1,208 groups and checks compared, none failed
   * - ``clock_slew``
     - 74
     - PASS, no tree pin over 80 ps
   * - ``handoff_correlation``
     - 84
     - FAIL: 616 groups and checks compared, 3 failed (the scan inputs' setup in shift mode, see below)
   * - ``exit_checks``
     - 53
     - PASS: group GDS identical, both abstracts fit the slot
   * - ``hold_buffers``
     - 11
     - PASS: report written
   * - ``equiv_final``, ``equiv_final_shrunk``
     - 47, 24
     - PASS: 3 of 3 and 2 of 2 levels

``make signoff`` ended with ``not signed off: signoff_ede_group signoff_ede_top
signoff_ede_top_shrunk handoff_correlation``.

The hand-off model correlation failed on one port group, the top's scan
inputs, setup in shift mode: the model read 7.11 ps less slack than flat
timing at ``scan_in[128]`` of the base at SS, 6.07 ps at FF, and 5.76 ps
(9.37 ps at ``scan_in[105]``) in the shrunk revision at SS. Traced in full
(``HANDOFF_TRACE``), ``scan_in[128]`` feeds ten BUFx2 slew repeaters on its
way to a capture FIFO's scan input in group 0, a chain that the layout now
holds out of the repairs before routing with the other input ports (run
R20). The model takes the port's whole net as a lumped load, and the
parent's driver then reads 40.1 ps where flat timing, with the distributed
wire, reads 31.8 ps: the cause already listed for the partitions' models at
``rpl_sop``. These paths have over 5 ns of slack. The group was listed with
that cause in ``scripts/handoff_correlation_known.csv``, and ``make
handoff_correlation`` then passed on the same build (616 groups and checks,
none failed). In R17 B the same ports met the limit.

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
     - +26.0 / +5.9
     - 1.11 / 0.83
     - 805.518 x 196.02
     - 67.0
     - 32,482
     - 86.7%
     - 247.6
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
     - +18.7 / +9.9
     - 1.18 / 0.84
     - 786.078 x 196.02
     - 67.3
     - 38,703
     - 86.7%
     - 251.0

The base top's worst setup at SS is now a recovery path from ``rst_core_n``
(+26.0 ps); its worst data path is a replay input. Its worst hold at FF is a
capture input (``cap0_data[17]``, +5.9 ps), where the ECO aims at 5 ps. The
shrunk top's worst setup is ``res_ready`` (+18.7 ps). The tops' utilization
counts the partitions as macros. Power is sign-off's estimate over the
bench's sustained run at TT, with the macros at their Liberty views.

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
     - +34.86
     - +5.07
     - +348.16
     - +5.07
     - +183.79
   * - shrunk
     - +26.80
     - +6.30
     - +421.84
     - +6.30
     - +254.54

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
     - 89.0 / 56.1
     - 575 to 664
     - 309 to 361
     - 77.5 / 51.1 / 58.4
   * - ede_top shrunk with its partitions
     - 133.1 / 78.8
     - 588 to 720
     - 320 to 396
     - 74.4 / 66.6 / 68.3

Port registers at sign-off lie within 29.5 ps of the mean arrival (base,
``clk_cap`` at SS; 55.6 allowed) and 25.6 ps (shrunk, ``clk_core`` at SS;
47.1 allowed).

Hold buffers of the top (``make hold_buffers``), final layouts:

.. list-table::
   :header-rows: 1

   * - Class
     - Base, R17 B
     - Base, R21
     - Shrunk, R17 B
     - Shrunk, R21
   * - bus stages
     - 3,439
     - 1,994
     - 3,022
     - 2,720
   * - scan
     - 806
     - 922
     - 2,228
     - 2,462
   * - partition inputs
     - 3
     - 1
     - 9
     - 3
   * - capture FIFOs
     - 3,016
     - 1,611
     - 2,468
     - 1,738
   * - top outputs
     - 103
     - 183
     - 190
     - 258
   * - resets
     - 68
     - 46
     - 70
     - 42
   * - total
     - 7,435
     - 4,757
     - 7,987
     - 7,223

With more than 50 ps of hold left at every corner: 1,714 of the base's
4,757 (958 bus stages, 508 scan, 183 top outputs) and 4,043 of the shrunk
top's 7,223 (2,054 scan with a median of 155 ps left, and 1,663 bus stages,
1,224 of them on paths from the channel groups' mismatch outputs to the
top's bus registers). The capture inputs now keep a median of 26 ps.

Model correlation: the partitions' models agree with the flat netlists
within 4.9 ps on every unlisted port group (``rpl_sop`` hold at FF), single
pins within 8.7 ps; the listed groups reach 8.4 ps. The hand-off models of
both tops agree within 4.8 ps on every unlisted group (the shrunk top's
``scan_in`` setup in shift mode at FF), single pins within 8.9 ps
(``scan_in[105]`` of the shrunk top, hold at SS); the listed groups are the
resets and, from this run, the scan inputs' setup in shift mode.

Hand-off files, bytes, base / shrunk: merged GDS 157,655,824 /
166,481,542; abstract LEF 221,055 / 220,873; top SPEF 79,693,666 /
94,755,208; top netlist 4,283,339 / 4,781,483; functional models at SS
3,700,892 / 3,732,531. The channel group's netlist and SPEF are the same
files in both (6,045,479 and 37,581,615).
