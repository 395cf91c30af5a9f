R10: the top to GDS, and its first whole sign-off run
=====================================================

The base top ran from synthesis through routing and the GDS merge with the
partitions' R07 views and GDS, 4 threads (8 for routing in X5). In R08 the
tree had kept the compare partition's clock pin about 250 ps ahead of the top's
registers, which helped ``res_data`` while the port budgets still counted from
the ideal clock, and cost ``res_ready`` that margin once they moved to the
mean arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core at global route (flow's estimate)
   * - X1
     - tree built for balance only
     - -57 ps, TNS -1,614 ps, on west inputs
   * - X2
     - west input registers held in the north-west corner
     - -177 ps at the credit outputs; abandoned
   * - X3
     - compare clock pin delayed, aimed from placement estimates (2 buffers)
     - -54.8 ps at ``res_ready``
   * - X4
     - pin aimed on a trial global route (4 buffers)
     - +0.6 ps, TNS 0
   * - X6
     - X4 plus hold padding at the compare partition's ``res_ready`` and scan inputs
     - sign-off below

X4 met setup at sign-off but missed hold by 11.4 ps at ``res_ready`` at FF. A
hold buffer added in X5 was taken out again by the repair step, so X6 marks
its padding buffers don't-touch.

Sign-off of X6 (``signoff run signoff/ede_top.toml``)::

  PASS  slack        48 of 48 items passed      setup +16.1 ps (rpl3_data[6]), hold +6.7 ps
  FAIL  ir           drop/VDD: 2.955 % (at most 1.5), 20.7 mV at (83.214, 169.83)
                     drop/VSS: 2.7507 % (at most 1.5), 19.3 mV at (72.9, 170.1)

Lock, size, structure, placement, design, grid, equiv, rtl, crossings,
parasitics, electrical, corners, macros, power, bench, coverage, routing,
lvs, clocks, exceptions, constrained, sdc and gatesim passed. DRC, mutants,
levels and goals had not finished when this record was written, so they are
unchecked here. ``levels`` must fail while the group's own run is OPEN.

The worst drop lies at the south edge of the north strip above group 0, where
the top's M5 and M6 straps run every 10.8 um; the grid there needs denser
straps or more of the partitions' straps joined, which was not tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - X6
   * - top's own cells at placement / final
     - 19,293 / 33,688 (CTS 6,167 hold buffers; global route 8,913 repair and 676 hold buffers, 1,726 removed)
   * - global-route overflow
     - 859 gcell edges, none in the strip cuts
   * - north cut (M2 / M4 / M6)
     - 39 / 47 / 42% of usable tracks
   * - south cut over G3's FIFOs
     - 60 / 64 / 44%
   * - detailed route
     - 0 violations
   * - capture clock at global route
     - setup +97 ps, hold +12.7 ps

The flow's own final report reads -58 ps at ``res_ready`` and -50.9 ps at
``res_data`` where sign-off reads +31 ps and met: its reference register for
the port budgets differs from sign-off's. These ports are judged on sign-off's
figures.

Not run: the narrowed revision past global route, flat timing of the top with
the partitions' netlists and parasitics.
