R16: the top's clock tree, its slew bound and its hold buffers
===============================================================

With the clock-path slew bound of 80 ps in the constraints (specification,
section Clock plan), ``make clock_slew`` failed on both tops of the first
build with the new constraints: the base top reached 110.95 ps at SS at the
input of ``clkbuf_leaf_70_clk_core``, the shrunk top 142.08 ps at
``clkbuf_7_6_0_clk_core``, and FF read nearly the same (102 and 137 ps), so
the cause was wire, not drive. The shrunk top's level-6 buffer stood in the
channel between G2 and G3 and drove the next one 120 um away in the south
strip, down the channel and along the strip on the lower layers. The
partitions' trees stayed below 69 ps.

Trunks
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst tree slew at SS (ps)
     - Hold buffers at the tree stage / global route
     - ECO result, setup at SS (ps)
   * - b2 base
     - slew bound only
     - 110.95
     - 6,223 / 1,607
     - +14.5
   * - b2 shrunk
     - slew bound only
     - 142.08
     - 6,176 / 1,465
     - -137.3 (see below)
   * - b3 shrunk
     - trunks routed on M5 to M7
     - 88.38 (a 129 um M6 trunk)
     - 3,839 / 429
     - +21.2
   * - b4 base
     - trunks on M5 to M7, a repeater every 100 um
     - 87.54
     - 5,676 / 2,083
     - +13.8
   * - b3 base
     - a repeater every 100 um, trunks on any layer
     - 70.66
     - 6,211 / 1,528
     - +16.5

With the trunks on M5 to M7 the estimates at the tree stage moved away from
the routed layout: the compare partition's pin, which the tree stage delays
until its registers meet the top's mean arrival, came out 134 ps earlier once
routed than estimated (427 against 561 ps), so ``res_ready`` missed setup by
15 ps in one base run. Repeaters on long trunks alone met the bound, so the
flow keeps those (``repair_clock_nets -max_wire_length 100`` after the tree)
and leaves the trunks' layers to the router.

Output ports
------------

In the shrunk top of b2 every ``res_data`` bit carried seven hold buffers and
missed setup at SS by 137 ps, which the ECO could not recover. At the tree
stage, with the trial global route, the fast corner showed ``res_data`` 7 ps
short of hold; after routing the same path had 155 ps of hold with the seven
buffers and about 50 ps without them. The budgets' reference register came
out about 90 ps earlier at FF once routed than estimated. The output ports'
nets are now kept out of the repairs before routing (``set_dont_touch`` in the
tree stage's hook) and freed in the ECO, which pads them on the extracted
routed database. In the shrunk top the ECO then started from -60.7 ps and
ended at +21.2 ps (b3 shrunk).

Padding at the partitions' inputs
---------------------------------

The tree stage padded ``res_ready`` and the compare partition's scan inputs to
40 ps of hold before the general repair. In the b3 base run that put four
BUFx2 on ``res_ready``, which then missed setup by 15 ps at SS with 51.7 ps of
hold at FF. The padding target is now 25 ps, as for the groups' scan inputs.

Structure probes at the tree stage
----------------------------------

On the placed base top (b1), the tree was built and timed with placement
estimates, without repair, to see what the structure can give
(``clock_tree_synthesis`` in a session of its own; hold counted over both
corners):

.. list-table::
   :header-rows: 1

   * - Probe
     - Latency of the top's registers (ps, SS)
     - Hold endpoints failing
     - Of these from input ports
   * - stock tree
     - 258 to 558 (partition pins from 258)
     - 1,122
     - 1,038
   * - skew bound 105 ps
     - 347 to 617
     - 1,063
     - 1,002
   * - input registers asked 30 ps early
     - 281 to 649
     - 1,281
     - 1,037
   * - input registers asked 45 ps early
     - 296 to 643
     - 935
     - 720
   * - partitions on a trunk of their own, top registers on another
     - 398 to 440 (partition pins 267 to 365 with their insertion)
     - 1,801
     - 990

Input paths dominate. Their budgets count from a reference register's clock
pin, which the timer treats as source latency, so no common-path credit
applies and the 5% derates act on the whole insertion delay. On a west input
the reference arrived at 493 ps early and the capturing register at 580 ps
late, and the path needed 61 ps of padding, against 36 ps of port buffer.
Asking the input registers for early clocks helps only at 45 ps, beyond the
30 ps window that sign-off allows around the mean, and costs setup elsewhere.
Two separate trees lowered the top's registers to about 420 ps but left the
partition ports unbalanced. The stock tree therefore stays; a balanced trunk
for the partitions is the next step, not done here.

Hold buffers by class
---------------------

``make hold_buffers`` on the R13 layouts (run ``hold3``), base top:

.. list-table::
   :header-rows: 1

   * - Class
     - Tree stage
     - Global route
     - Final
     - Cause
   * - bus stages
     - 2,829
     - 4,114
     - 4,126
     - 1,681 on the replay inputs into the ingress registers (input budgets, as
       above); 1,590 on the groups' mismatch outputs into the first mismatch
       stage (the group's registers and the stage's about 100 ps apart at FF);
       519 between stages
   * - capture FIFOs
     - 2,002
     - 2,105
     - 2,105
     - the capture inputs into the FIFOs' input registers, input budgets
   * - top outputs
     - 712
     - 919
     - 919
     - partition ``scan_out`` and ``res_data`` into output ports, padded on
       estimates; all had over 50 ps of hold left once routed
   * - scan
     - 504
     - 762
     - 862
     - shift paths between strip registers and into partition scan inputs
   * - resets
     - 42
     - 50
     - 50
     - ``rst_cap_n`` into the core-domain synchronizer (removal)

The top-output class is what the output ports' change removes. The same
report found that the ECO padded with cells that the flow bars (HB1xp67,
HB2xp67, INVxp67: 234 in the base top, 1,855 in the shrunk one); the ECO now
takes the flow's list. Figures of the final layouts are in the README.
