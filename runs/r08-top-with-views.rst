R08: the top at about 4 to 1, with the partitions' views
========================================================

The top was re-planned from partitions 129.6 um tall (R07) and run through
placement, its own scan stitching, clock tree and global route, with the
partitions' abstracts and timing views written from their placed databases
(one corner per session). The narrowed revision used a planned abstract of
the compare partition at 47/56 of its width, so its compare paths are untimed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (B4)
     - Narrowed (N4)
   * - die
     - 802.926 x 196.02 um (4.10 to 1)
     - 784.134 x 196.02 um (4.00 to 1)
   * - strip use at the north cut (M2 / M4 / M6)
     - 36 / 44 / 39%
     - 35 / 42 / 40%
   * - strip use at the south cut over G3's FIFOs
     - 71 / 74 / 45%
     - 68 / 74 / 45%
   * - router overflow in the cuts' gcells
     - none
     - none
   * - clk_core setup at placement
     - -54 ps, one endpoint (``res_ready``)
     - met
   * - clk_core setup at global route
     - -296 ps, TNS -332 ps, 16 endpoints
     - -11.7 ps, TNS -103 ps, 55 west inputs
   * - clk_cap setup, hold
     - met, met
     - met, met
   * - cells at placement / global route
     - 19,017 / 31,654
     - 18,954 / 33,107
   * - top's scan chains
     - core 12 (longest 318), capture 4 (longest 296)
     - as base

The first run with these constraints (B3) lost the crossing exceptions after
the scan flops were swapped, since they name the swapped flops; the swap now
reads the constraints again. Sign-off's early check on B4's placed DEF passed
lock, placement, exceptions, constrained and sdc, and the crossings check on
the placed netlist passed 7 of 7 once ``scan_in`` was listed as static.

The base miss is one port. ``res_ready`` goes from the top's east pin
straight into the compare partition, whose timing view asks 272 ps of setup
there, because the ready fans out into the results queue's pop and counters.
The compare partition's registers also sit about 180 ps early against the
top's, since its own insertion delay (218 to 233 ps) is shorter than a
group's (257 to 272 ps), and making its clock later would fail the
``res_data`` outputs. The fix is in the RTL: the compare partition's output
stage becomes a skid buffer in which ``res_ready`` only selects the output
registers' next value (R09).

Repair at global route added 8,313 buffers on the long nets into and over the
partitions, and hold repair 5,426, which takes the top from 19,000 to 31,700
cells. The narrowed revision's 55 west inputs miss by up to 11.7 ps, on the
ingress units' first stage.

The pin comparison of the two revisions' placed DEFs found the 528 west,
522 south and 268 north pins identical and the 66 east pins in the same order
at the same heights.

Not run: detailed routing, sign-off of the top.
