R15: partition timing models against flat timing, and the results stream's budget
==================================================================================

At the R13 base top, sign-off gave ``res_data[10]`` +86.3 ps of setup where
flat timing gave +2.8 ps, and ``res_ready`` +16.2 against +21.9 ps; the
shrunk top missed setup at ``res_ready`` by 1.2 ps (R14). The partitions'
timing models go to the parent with the block, so we traced them against the
flat netlists before changing anything.

Where the 83 ps come from
-------------------------

All on the R13 base top, functional mode, SS:

.. list-table::
   :header-rows: 1

   * - Run
     - Timer
     - Top parasitics
     - ``res_data[10]`` setup / hold (ps)
     - ``res_ready`` setup (ps)
   * - sign-off R13
     - sign-off's
     - sign-off's extraction
     - +86.27 / +288.37
     - +16.21
   * - sign-off's timer on sign-off's database and SPEF
     - sign-off's
     - sign-off's extraction
     - +86.27 / +288.37
     - +16.21
   * - the router's timer, top netlist with the models
     - the router's
     - sign-off's extraction
     - +5.51 / +207.93
     - +14.90
   * - the router's timer, top netlist with the models
     - the router's
     - the flow's SPEF
     - +2.38 / +216.29
     - +22.00
   * - flat netlists (``make model_correlation``)
     - the router's
     - the flow's SPEF
     - +2.80 / +216.55
     - +21.93

The models are not at fault: through the same timer and parasitics they agree
with the flat netlists within 0.4 ps at ``res_data[10]``. The 80.8 ps step is
the timers' reading of an output budget. The top's output delays count from a
reference register's clock pin (``-reference_pin``, as the sign-off command's
own SDC helper sets it). The sign-off command takes that register's clock on
the same side as the data, late for setup (622.84 ps at
``g_group[3].u_ingress/stage_data[0][44]/CLK``) and early for hold
(529.91 ps), with no common-path credit. The router's timer takes it as the
capturing clock, early for setup (528.63 ps) with 13.63 ps of common-path
credit, and late for hold. That register's early and late arrivals lie 93 ps
apart at SS, so the sign-off command is about 80 ps optimistic at every
output budget of the top (``res_*``, ``rpl*_credit``, ``scan_out``), for
setup and for hold. This is a fault of the command; flat timing, which takes
the capturing side, stands in for the outputs and is part of ``make
signoff``. The 3.1 ps step is sign-off's own extraction against the flow's.

Inputs launch from the reference register's late clock in both timers, so
``res_ready`` agrees within 1.3 ps between them. In the shrunk top the model
asks 22.6 ps more setup at ``res_ready`` than the base one (79.2 against
56.5 ps at SS), because inside the shrunk compare partition the path to
``u_log/skid_valid`` ran through a weak inverter and buffer (87 and 93 ps of
slew). That partition was laid out with 470 ps outside ``res_ready``, so the
repair had no reason to do better.

What each view counts
---------------------

* Clock insertion is counted once, inside the model's arcs
  (``max_clock_tree_path`` 217 to 288 ps at SS).
* Derates are applied once. Delay arcs are written without derate and take
  the top's 5%; check arcs carry the partition's own derates, and the top
  sets none on checks.
* Common-path credit applies only over the top's shared tree, the same in
  both views (13.55 ps at SS for the compare partition, 45.39 ps for G0).
* The budgets' reference is the mean over the top's own registers in both
  views, and both pick the same reference registers in every session.
* The driving cell has no effect: views written with ``set_driving_cell``
  left in are byte-identical at SS and FF.
* The one model error is the port's load. The model lumps the wire from a
  pin to the first cell inside into the pin capacitance. Where the top drives
  a pin weakly (``rpl_sop``: a BUFx2 into 14.35 fF, 92 ps of slew at the pin)
  the top's driver comes out 7.9 ps slower than with the distributed wire, so
  the model is 7.5 ps pessimistic for setup and 5 to 7.5 ps optimistic for
  hold there. ``rpl_sop`` is listed with this cause in
  ``scripts/model_correlation_known.csv``; hold at those pins has over 80 ps.

Correlation table
-----------------

``make model_correlation`` times every partition pin through the models and
through the flat netlists (both revisions, both modes, SS and FF, setup and
hold; 1,208 port groups and checks) and fails on a difference over 5 ps that
is not listed. On the R13 and R14 layouts none failed and 50 were listed
(``rpl_sop``). Every group not below is within 0.6 ps:

.. list-table::
   :header-rows: 1

   * - Revision
     - Port group
     - Corner, check
     - Model (ps)
     - Flat (ps)
     - Difference
   * - base
     - group ``rpl_sop``
     - SS setup
     - 419.14
     - 426.42
     - -7.28 (listed)
   * - base
     - group ``rpl_sop``
     - FF hold
     - 86.88
     - 81.94
     - +4.94
   * - base
     - group ``rst_core_n``
     - SS setup
     - 492.87
     - 496.69
     - -3.82
   * - base
     - group ``scan_in``
     - FF hold
     - 9.00
     - 6.99
     - +2.01
   * - base
     - compare ``res_data``
     - SS setup
     - 2.38
     - 2.80
     - -0.42
   * - shrunk
     - group ``rpl_sop``
     - SS setup
     - 393.05
     - 400.44
     - -7.39 (listed)
   * - shrunk
     - compare ``scan_in``
     - FF hold
     - 26.70
     - 25.34
     - +1.36
   * - shrunk
     - compare ``res_ready``
     - SS setup
     - 8.30
     - 8.24
     - +0.06

Single pins differ by up to 7.3 ps (one ``scan_in`` of the shrunk compare
partition, SS hold, where the model is optimistic), within 5 ps at each
group's worst. The check compares the worst of each group, so such a pin
shows only in the per-pin list. TT is not covered.

The check was seen to fail on views written from the partition's tree-stage
database (140 of 604 groups over 5 ps, ``res_data`` setup -27.07 against
+2.80 ps), on a missing view folder, and on a listed line that matches
nothing.

Budget
------

The results stream's 941 ps were spent twice: 470 ps outside the block at
the top's east pins and 470 ps outside the compare partition's pins, so the
top's port buffers, its wires and the alignment of the partition's clock pin
lived on what the partition happened to leave. The specification (section
Timing) now gives the top 100 ps of it and puts 570 ps outside the partition's
``res_*`` pins. The partition kept +155 ps at ``res_ready`` and +222 ps at
``res_data`` in its own context with 470 ps (R13 layout, timed alone), so the
100 ps come out of its margin. Both revisions take the same constraints, so
the base compare partition is laid out again too, and the shrunk one's
frozen check compares against that base.
