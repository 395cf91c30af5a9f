R06: trial floorplan and global route of the top
================================================

The top's own netlist (12,718 cells, 5,098 registers) was placed with the five
partitions as fixed blocks, from abstracts that the floorplan generator writes
from the partition plan, and routed globally up to M7 with 4 threads. The
partitions had no timing views yet, so paths into them were not timed.

.. list-table::
   :header-rows: 1

   * - Run
     - West pins
     - Global route
     - North cut (x = 22.3 um)
     - South cut (over G3's FIFO pair)
   * - T1, stub netlist
     - full-height bands
     - no overflow
     - only 274 of 536 replay bits crossed; 254 ran along the south strip
     - not measured
   * - T2, stub netlist
     - placement regions for the replay stages
     - failed: 1,193 nets through the G0/G1 channel
     -
     -
   * - T3, real RTL
     - bands at the north end of the edge
     - 31 tracks over on 31 gcell edges
     - M2 35%, M4 44%, M6 43% of free tracks, no overflow
     - M2 54%, M4 59%, M6 19%, no overflow
   * - T4, east edge moved in (late change)
     - as T3
     - 29 tracks over on 29 gcell edges
     - M2 42%, M4 45%, M6 40%, no overflow
     - M2 56%, M4 54%, M6 21%, no overflow

T1 showed that with the west pins spread over the whole edge, half of the
replay buses took the south strip and the channels, which is as short as
climbing the west column. Placement regions (T2) made it worse, since the
placer keeps every other cell out of a region and the buses then crowded one
channel. T3 packs each link's 132 pins at the north end of the west edge,
next to the north strip, and both cuts then stay under 60% of their free
tracks. Its hottest gcell (98%) is where the mismatch buses turn into the
compare partition's south pins. T3 gave setup +88.7 ps and hold +10.1 ps at
global route for the top's own paths, with 994 hold buffers.

In T4 the 1,310 west, south and north signal pins were identical to T3's, and
the 66 east pins moved with the edge in the same order and at the same
heights.

T3's outline was 954.1 x 183.6 um, 5.2 to 1. Solving for the partition
height that gives about 4 to 1 with these strips and the partitions' areas
gives about 129.6 um; the partitions were re-planned at that height (R07).
