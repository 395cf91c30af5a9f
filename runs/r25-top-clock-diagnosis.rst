R25: the top's clock trees of release 1.1, read sink by sink
============================================================

Before the tops' clock structure was changed, ``make clock_diagnosis`` read
the routed trees of release 1.1 (the databases of run R21, equal to run
R23's) with the partitions' routed netlists and SPEFs under their instance
paths. It writes every clock pin's early and late arrival at SS and FF,
places each sink by partition copy or by region of the top, traces the
buffers and wires from the port to each partition pin and to the earliest and
latest register of each region, and compares the arrival at each partition
pin at the tree stage, at global route and in the routed layout. Arrivals are
midway between early and late, as ``make clock_report`` takes them.

Where the time goes
-------------------

The tree builder laid an H-tree over the whole die from the port at
x = 347 um. Its trunk runs back and forth along the north strip: the base
top's path to G0 goes from the port east to x = 413, back west to 371, 273,
195, 146 and 68, eight buffers and 532 um of wire, each stage of 80 to 110 um
taking about 60 ps at SS. The partition pins sit seven to ten buffers deep
(thirteen at the shrunk top's compare pin, three of them the delay chain that
the tree stage adds), and the top's registers eleven to seventeen.

.. list-table:: Base top, ``clk_core`` at SS (ps)
   :header-rows: 1

   * - Place
     - Sinks
     - Min
     - Mean
     - Max
   * - G0 / G1 / G2 / G3
     - 7,668 each
     - 639.5 / 574.8 / 642.4 / 581.9
     - 650.3 / 585.6 / 653.3 / 592.7
     - 660.9 / 596.2 / 663.8 / 603.3
   * - compare
     - 6,640
     - 615.3
     - 621.1
     - 626.4
   * - top: north strip, south strip, channels, west column, FIFO macros
     - 3,877
     - 590.1
     - 632
     - 654.8

At SS the base top's skew of 89.0 ps lies between G1's registers (574.8 ps,
early) and G2's (663.8 ps, late): the builder brought G1's and G3's pins in
about 65 ps before G0's and G2's. In the shrunk top the skew of 133.1 ps lies
between G1 (588.1 ps) and the compare partition's fail-log macro (721.1 ps),
whose pin came in at the end of a thirteen-buffer path. At FF the skew is
56.1 ps (base, G1's FIFO macro against G0's parity SRAM) and 78.8 ps (shrunk).

.. list-table:: Shrunk top, ``clk_core`` at SS (ps)
   :header-rows: 1

   * - Place
     - Min
     - Mean
     - Max
   * - G0 / G1 / G2 / G3
     - 657.3 / 588.1 / 622.5 / 619.5
     - 668.1 / 598.9 / 633.4 / 630.4
     - 678.7 / 609.4 / 643.9 / 640.9
   * - compare
     - 710.9
     - 715.6
     - 721.1
   * - top's own registers
     - 619.9
     - 675
     - 710.1

The builder's estimate against the routed tree
----------------------------------------------

Late arrival at each partition pin at SS, with the timing models (ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - Base: tree stage / global route / routed
     - Shrunk: tree stage / global route / routed
   * - G0
     - 383.7 / 507.0 / 435.0
     - 413.1 / 525.1 / 456.4
   * - G1
     - 319.4 / 399.2 / 363.2
     - 356.7 / 423.4 / 383.2
   * - G2
     - 455.3 / 501.9 / 441.5
     - 379.9 / 460.2 / 416.9
   * - G3
     - 376.3 / 420.1 / 375.4
     - 370.5 / 427.5 / 415.4
   * - compare
     - 445.2 / 473.6 / 439.8
     - 496.8 / 541.7 / 524.0
   * - top's registers (min / max)
     - 579 to 704 / 652 to 802 / 645 to 699
     - 628 to 770 / 673 to 875 / 661 to 760

Placement estimates were up to 51 ps early at the pins and up to 14 ps late,
global routing 12 to 72 ps late, and the two errors differ from pin to pin,
so no stage's estimate could balance the pins. The spread of the top's own
registers was estimated at 125 to 142 ps at the tree stage and came out 53
to 99 ps routed.

Hold buffers by cause
---------------------

From ``make hold_buffers`` on the same layouts (base / shrunk):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Over 50 ps left
     - Cause
   * - bus stages
     - 1,994 / 2,720
     - 958 / 1,663
     - replay inputs: the input budget counts from the reference register
       at the mean, and the 5% derates act on the whole insertion (about 63 ps
       at SS); mismatch outputs of the partitions into the top's stage
       registers: early partitions (G1, G3) launching into later top
       registers; stage-to-stage paths between neighbouring clusters
   * - scan
     - 922 / 2,462
     - 508 / 2,054
     - shift paths between neighbouring top registers on different leaves,
       padded at the tree stage (693 / 2,004 added there) for skew that the
       estimate put at up to 140 ps and that routing halved; median 59 /
       155 ps of hold left
   * - capture FIFOs
     - 1,611 / 1,738
     - 25 / 31
     - capture inputs against the ``clk_cap`` budget and the derates on its
       300 ps of insertion; padded by the ECO on the routed database
   * - top outputs
     - 183 / 258
     - 183 / 258
     - ``res_data`` from the compare partition and the groups' scan outputs,
       padded by the ECO against the output budgets; every one keeps over
       50 ps (median 64 / 78 ps at FF), and why was not traced further
   * - resets, partition inputs
     - 47 / 45
     - 40 / 37
     - reset bridges; ``res_ready``

The buffers that keep over 50 ps once routed are those added before routing
on register-to-register paths (bus stages and scan): the tree stage and
global routing repaired hold against arrivals that the builder's estimate
placed 70 to 90 ps further apart than the routed trees. The port classes
were already padded only by the ECO (run R20), and keep little surplus.

What follows
------------

The insertion of 575 to 720 ps is not set by the partitions: their own
trees take 216 to 256 ps, and a path of three to four buffers on the upper
layers reaches the far partition pins. The tree's shape, not the die, costs
the extra 150 ps, and its balance rests on an estimate that misses by up to
70 ps per pin. Run R26 replaces it with a designed spine.
