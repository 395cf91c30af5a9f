R01: first synthesis of the channel group, R = 16
=================================================

The group was synthesized whole at the slow corner (RVT and LVT, 941 ps,
partition ports at 350 ps) as soon as its RTL was complete, to set R.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Slack (synthesis estimate)
   * - ede_group, R = 16
     - 26,288
     - 8,465
     - +10 ps
   * - ede_encoder alone, R = 12
     - 14,229
     - 4,473
     - +33 ps
   * - ede_encoder alone, R = 16
     - 16,856
     - 5,513
     - +13 ps
   * - ede_encoder alone, R = 20
     - 19,727
     - 6,554
     - +25 ps

A row costs about 690 cells. With about 3,000 hold and repair buffers at
placement, the expected placed count is about 26,700 at R = 12, 29,300 at
R = 16 and 32,000 at R = 20, so R = 12 comes nearest to the planned 22,000
and was chosen (specification, section Sizing). The group remains about 20%
over the plan, mostly in the capture skid and the expected-word fetch.

The encoder's first netlist had its latest path on the snapshot strobe, which
selected about 2,300 bank multiplexer inputs (5.6 ps of slack, slews of 367
to 392 ps). The bank now shifts zeros in at its tail and ANDs the row sums
with the strobe per row, which gained 8 ps and saved 214 cells.

Not run: placement of the R = 16 netlist.
