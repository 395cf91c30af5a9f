R20: the top's data ports padded after routing, and the output budgets tried again
==================================================================================

Commit ``fee24ee`` (with ``f44170f`` in ``tools/``). Trials on the top alone,
from the tree stage of the R17 B build, which is unchanged below it; each
trial built both stages of the top's ECO again. The partitions are R17 B's.

Why
---

In run R17 B the base top held 7,435 hold buffers, and 5,920 of them had
more than 50 ps of hold left at every corner once routed (``make
hold_buffers``). 2,651 of them sat on paths from the replay inputs
(``rplN_data`` to ``pin_data``) and 2,991 on paths from the capture inputs
(``capN_data`` to the FIFOs' ``in_data``), with medians of 76 and 65 ps of
hold left. They were added at the tree stage (2,639 and 2,905) and at global
routing, where the estimates put the budgets' reference register up to
90 ps away from where the routed layout has it. The output ports had the
same fault before R16, and their nets already waited for the ECO.

Trials
------

Hold buffers of the base top, the flow's own slack after its last ECO
session (the router's extraction), in ps:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Setup at SS
     - Hold at FF
   * - R17 B
     - (as built)
     - 7,435
     - +26.5
     - +11.8
   * - A
     - the input port's net and its port buffer's output net held out of the repairs until the ECO
     - 5,756
     - +28.1
     - +10.9
   * - B
     - as A, with every net of the repeater chain that placement hangs on an input: in A, 1,876 buffers still went in at the tree stage behind a second repeater
     - 5,541
     - +27.7
     - +5.5
   * - C
     - as B, with the ECO's clock step before its timing repair instead of after it
     - 5,294
     - +36.2
     - +6.0
   * - D (committed)
     - as C, with the clock step aimed at 70 ps of slew at the register clock pins
     - 4,757
     - +38.4
     - +5.1

The shrunk top, in C and D:

* C: the clock step's round for ``clk_core`` reached 82.1 ps of slew at four
  pins, over the constraints' 80 ps, and was undone, as in R17 B, so that
  tree kept 170 ps of skew. Setup at SS +29.2, hold at FF +8.3 (flow).
* D: with ``-max_slew 70`` the round was kept (skew 170.4 to 159.5 ps, worst
  slew 71.5 ps); its second round lost setup and was undone. Setup at SS
  +27.2, hold at FF +9.1 (flow); 7,223 hold buffers, against 7,987 in R17 B.

Sign-off on trial D (``signoff run signoff/NAME.toml --only
slack,clocks,electrical -j 4``, own ``--out``), all passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Port skew, worst (limit)
     - Tree slew at TT
   * - ``ede_top``
     - +26.0 (a recovery path from ``rst_core_n``; +22.8 in R17 B)
     - +5.9 (``cap0_data[17]``; +11.5 in R17 B)
     - 29.5 ps, clk_cap at SS (55.6)
     - 45.7 ps
   * - ``ede_top_shrunk``
     - +18.7 (``res_ready``; +0.6 in R17 B)
     - +9.9 (``cap0_data[51]``; +12.5 in R17 B)
     - 25.6 ps, clk_core at SS (47.1)
     - 50.6 ps

Flat timing on trial D (``make flat_timing``): base func SS +34.86, func FF
hold +5.07; shrunk +26.80 and +6.30; TNS 0. ``make clock_slew`` passed;
worst at SS 77.47 ps on the base top's ``clk_core`` (limit 80).

What stays
----------

* The hold at the data inputs is now thin by design: the ECO aims at 5 ps,
  and sign-off reads +5.9 ps at the base top's capture inputs.
* The shrunk top's shift paths still carry about 2,000 hold buffers from the
  tree stage with a median of 155 ps left once routed (scan class of ``make
  hold_buffers``). A flop's output there feeds the next flop's data input and
  the scan input of another on one net, so the net can't be held out of the
  repairs as the ports' nets are: the repair pads the scan input's branch
  alone. This was found by the probe of a script that looked for nets read
  only by scan inputs (none in the shrunk top); it was not pursued.
* The shrunk top's ``clk_core`` keeps about 160 ps of skew after the ECO.

The output budgets, tried again
-------------------------------

The sign-off row ``output_budgets`` (tool) was tried again with ``signoff``
1.6d on 2026-12-26, as ``signoff run signoff/ede_top.toml --only slack -j 4``
on the R17 B build (commit ``33f31fb``). It gave the same figures as R17 B
(setup +22.848 ps, hold +11.521 ps), and at ``res_data[10]`` an output setup
slack of 237.5 ps and an output hold slack of 164.9 ps at SS, where flat
timing of the same build gives 171.8 and 110.2 ps at the partition pin that
drives it (``make model_correlation``, R17 B). The command still reads the
budgets from the reference register's own side of the clock, 55 to 66 ps
optimistic here, and the row stays.

The timing views of the partitions were looked at again against the
corrected trap that with several corners loaded the fast view gets the slow
delays: ``flow/common/views.tcl`` and ``scripts/handoff_views.tcl`` read one
corner's libraries a session, from constraints without ``set_driving_cell``.
In R17 B's channel group views, ``mis_data[0]``'s clock-to-output rise starts
at 394 ps (SS), 204 ps (FF) and 273 ps (TT), and the clock tree at 252, 139
and 179 ps, so each view holds its own corner.

A release run lost
------------------

``signoff run signoff/ede_top_shrunk.toml --release -j 6`` was started again
on the R17 B build, to replace the run that the full disk stopped in R19.
After 33 minutes, with 27 checks passed (mutants, lvs, ir and clocks among
them) and drc still running, it was ended by a
``pkill`` meant for two partial runs on the trial build, whose pattern also
matched it. It was not started again on that build, because the layouts of
both tops change with this commit; the release runs of the new build are
R22.
