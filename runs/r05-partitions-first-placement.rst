R05: first placement of both partitions
=======================================

Both partitions ran from the R = 12 RTL through synthesis, floorplan (scan
flops swapped in, clock gates as instantiated), placement, clock tree and
global route, with 4 threads, at 112.32 um tall. Timing is at SS with the
derates and uncertainty of the constraints; at placement the clock is ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - ede_group
     - ede_compare
   * - synthesis cells / flops
     - 26,073 / 7,596
     - 22,286 / 6,569
   * - outline (die)
     - 181.008 x 112.32 um
     - 135.648 x 112.32 um
   * - placed cells / utilization
     - 27,875 / 48.3%
     - 24,101 / 47.6%
   * - WNS / TNS at placement
     - 0 / 0 (worst +48.4 ps)
     - -13.7 / -13.7 ps (one endpoint)
   * - setup / hold at global route
     - +48.4 / +11.9 ps
     - +71.7 ps / not recorded
   * - clock tree
     - 349 buffers, skew 11 ps, latency 260 to 271 ps
     - not recorded
   * - longest scan chain
     - 317 (24 chains)
     - 411 (16 chains)

The group's worst paths at placement run from the replay buffer's written
pointer into the credit counter (26 stages, +48.4 ps) and through the
expected-word fetch's counters (+77 to +99 ps). The compare partition's one
failing endpoint was the histogram's ``dump_index`` into ``op_full`` (17
stages), met after the repair that follows the clock tree. Hold repair after
the clock tree added 2,398 and 866 buffers in the group. Both partitions then
routed with no router marker, which is recorded for information only.

Two faults came out of this run. With 16 chains the compare partition's
longest chain holds 411 flops, so it now has 20. And four groups of 181 um
and a compare partition of 136 um make the top about 5.2 times as wide as
tall, against about four in the requirements (R06).

Not run: equivalence, IR drop, power and sign-off of these layouts.
