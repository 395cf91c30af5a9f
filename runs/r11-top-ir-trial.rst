R11: trial of a denser grid against the top's IR drop
=====================================================

The routed top (R10 X6) dropped 2.955% on VDD and 2.75% on VSS, against the
top's 1.5% share. Sign-off feeds each rail at all of its 75 to 77 M7 straps,
so M7 itself loses little; the current runs M7, M6, M5, stacked vias, then the
M2 rails. Over the partitions the top's M5 and M6 straps stop, so in the north
strip the lowest M6 pair sat at y = 177.2 um, and the rows just above group 0
(y = 169.8 um) hung on about 7 um of 0.12 um M5, up to 5.4 um along their rail
from the nearest M5 strap. The drop falls from 20.5 mV at y = 170.4 um to about
7 mV at 176.3 um, and from west to east along the strip.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Sign-off drop VDD / VSS
     - Flow's estimate VDD / VSS
     - Global-route overflow
     - Sign-off slack
   * - X6
     - M5 and M6 straps every 10.8 um
     - 2.955 / 2.75%
     - 2.30 / 2.22%
     - 991 gcell edges
     - met (setup +16.1 ps, hold +6.7 ps)
   * - A
     - M5 and M6 straps every 5.4 um
     - 1.26 / 1.26%
     - 1.19 / 1.37%
     - 1,389
     - setup -5.4 ps (group 0's mismatch bus), hold -3.3 ps (``res_ready``)
   * - B
     - M6 every 5.4 um only
     - not run
     - 2.10 / 1.96%
     - 971
     - not run
   * - C
     - M5 every 5.4 um only
     - not run
     - 1.85 / 1.80%
     - 644
     - not run

Halving the pitch of both layers brings the drop under the share; one layer
alone does not. On run A the doubled M6 straps took tracks from the strips'
buses: group 0's mismatch bus, a 10-buffer wire across the north strip,
missed setup by 5.4 ps, and the hold padding at the compare partition's
``res_ready`` was 3.3 ps short. Detailed routing of A was clean. Since A
trades the drop for timing misses, the grid change was not taken into the
flow; the next step is A's grid with a timing repair on those two paths.
DRC, LVS and the strip cuts were not run on A.
