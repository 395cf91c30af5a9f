R07: partitions at 129.6 um, and the group's first whole sign-off run
=====================================================================

Both partitions were re-planned at 129.6 um tall (R06) and run from the
current RTL through routing to GDS with 4 threads; the compare partition was
run again after its output-stage change. Timing is at SS (setup) and FF
(hold); "routed" figures are from the extracted final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ede_group
     - ede_compare
   * - synthesis cells / flops
     - 26,392 / 7,664
     - 22,539 / 6,634
   * - outline (die)
     - 157.248 x 129.6 um
     - 118.368 x 129.6 um
   * - placed cells / utilization
     - 28,120 / 48.2%
     - 24,246 / 47.3%
   * - WNS at placement / global route
     - +31.0 / +44.7 ps
     - +35.0 / +70.4 ps
   * - routed WNS / hold
     - +43.8 / +2.5 ps
     - +74.4 / +8.9 ps
   * - hold buffers (tree, global route)
     - 2,060 + 872
     - 2,089 + 302
   * - scan chains, longest
     - 24, 320
     - 20, 332
   * - router violations
     - 0
     - 0

The first whole sign-off run of the group found five scan outputs driven by
logic with no buffer, because the flow buffers ports before the chains are
stitched; the stitching now puts a buffer on every scan output, and the
electrical check passes.

The second whole run of the group (``signoff run signoff/ede_group.toml``)
ended SIGNOFF FAIL with 23 checks passing, among them slack, clocks,
electrical, sdc, constrained, exceptions, equiv, rtl, structure, crossings,
placement, macros, grid, routing, drc, lvs, gatesim and coverage::

  figures: synth_cells=26388 die_area_um2=20323 cell_area_um2=5196.2
           setup_slack_ns=0.056496 hold_slack_ns=0.004647
  FAIL  bench   fail dut: ede_group must stand as ede_tb.dut.u_group0
  FAIL  mutants fail all: 76.667 % (at least 85), 23 of 30 caught
  ERROR power, ir: the workload test=workload fails on the final netlist: it is not in the bench
  ERROR record: runs/signoff.csv has no row for ede_group

The bench, power and drop failures had one cause: the design description
named the group's instance ``dut.u_group0``, while the top places it as
``dut.g_group[0].u_group``. That is corrected. The group's surviving mutants
went to the bench (R04). A hold slack of 4.6 ps is thin for the flat timing
of the top, where the closing notes report 4 to 6 ps worse hold inside a
block.

Not run: the compare partition's whole sign-off on its final outline (an
earlier whole run failed only rtl, since its RTL had changed after synthesis,
and record), IR drop and power of either partition.
