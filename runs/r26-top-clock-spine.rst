R26: a designed clock spine for the tops, and hold repair after routing
=======================================================================

Run R25 showed that the tree builder's own tree, not the partitions, set the
tops' insertion delay, and that the estimates before routing balanced the
partition pins 65 ps apart and padded hold for skew that routing removed.
These trials replaced it with a designed structure (specification, section
Clock plan) and moved hold repair after routing. Each trial ran the tops from
the floorplan to the final GDS on the partitions of release 1.1, in a build
folder of its own, and was judged with ``make flat_timing clock_report
clock_diagnosis hold_buffers``; the later ones also with ``make clock_slew``
and ``signoff run --only slack,clocks,electrical,power,ir``. Skew and
insertion are at SS, midway between early and late, over all ``clk_core``
registers, partitions' included.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew, base / shrunk (ps)
     - Hold buffers (over 50 ps left)
     - Flat setup, base / shrunk (ps)
   * - release 1.1
     - the builder's tree
     - 89.0 / 133.1
     - 4,757 (36%) / 7,223 (56%)
     - 34.9 / 26.8
   * - A
     - an H-tree of eight leaves along the north strip, a pin driver and a
       register tap at each leaf; tree stage only
     - (partitions' registers estimated at 600 to 625 ps)
     - -
     - -
   * - B
     - a chain of node buffers from the port above the partition pins, taps
       in both strips, alignment on the trial route
     - 62.5 / 47.6
     - 3,650 / 3,628
     - 37.3 / 31.9
   * - B2
     - the last delay buffer sized to the target
     - 59.3 / 45.9
     - 4,282 / 3,637
     - 32.0 / 46.7
   * - B3
     - the ECO aims at 40 ps of setup and 8 ps of hold
     - 59.3 / 47.6
     - 4,486 (23%) / 4,006 (19%)
     - 40.1 / 45.9
   * - C
     - no hold repair before routing
     - 60.4 / 50.8
     - 3,877 (6.1%) / 3,584 (5.5%)
     - 42.7 / 41.5
   * - C2
     - every delay buffer and the tap sized
     - 58.9 / 52.9
     - 3,498 (6.9%) / 3,516 (5.8%)
     - 38.2 / 43.9
   * - D
     - local buffers inside the chains; taps sized among strong cells only
     - 47.4 / 53.5
     - 3,403 / 3,544
     - 42.1 / 39.1
   * - E
     - a repeater on the west chain's outer segment
     - 47.8 / 55.3
     - 3,396 (7.5%) / 3,646 (6.7%)
     - 40.2 / 39.5
   * - F
     - the ECO aims at 12 ps of hold in every session
     - 47.9 / 55.3
     - 4,302 (10.8%) / 4,066 (26.7%)
     - 42.3 / 43.5
   * - G
     - the ECO aims at 12 ps of hold at FF and 5 ps at SS
     - 47.8 / 55.3
     - 3,776 (8.1%) / 4,028 (21.3%)
     - 40.8 / 43.5

A, the H-tree, gives every leaf the same path, but seven buffers from the
port to a partition pin at 50 to 65 ps each at SS. After alignment the
partitions' registers came to 600 to 625 ps at the tree stage, no lower than
release 1.1's, so it was not routed.

B puts a node buffer above each partition pin and chains them outwards from
the port, three stages to the far pins. Its alignment first chased the
latest item upwards (each 30 ps buffer overshot, and the overshooting item
became the new target); a fixed target taken before any buffer is added
mended that. The trial route priced the partition pins 14 to 35 ps later than
the routed layout: pricing M6 and M7 at half their resistance brought that
within 13 ps. Extraction gives the spine's M6 wire 13.4 ohm/um, the layer's
own value, so the halving is a calibration of the estimate. The trial's net
names also carried brackets from the partition names (``g_group[0]``), and
sign-off's parasitic reader stopped on them; names are now made of letters,
digits and underscores. B2's finer trim moved the base top's worst flat setup
down to 32.0 ps, below release 1.1's, on a replay input whose hold padding
the ECO had set against setup; B3's ECO aims of 40 ps of setup and 8 ps of
hold took it to 40.1 ps.

B3 still carried a fifth of its hold buffers with over 50 ps left, almost
all added at the tree stage and at global routing on register-to-register
paths. C leaves hold to the ECO on the routed database, apart from the
partitions' inputs: the share fell to 6%, and the buffers by 13% (base) and
11% (shrunk).

C2 failed ``make clock_slew``: the G0 node's input reached 83 ps (base) and
89 ps (shrunk), and the trim had sized a register tap down to a weak buffer, whose
cluster tree then reached 98 ps. D drives each inner node's own loads
through a local buffer, so the chain's nets carry only the next node, and
sizes taps only among BUFx8 to BUFx16f. The G0 node's input still came to 79
and 92 ps. Its 168 um segment carries 12 fF of coupling of 27 fF in all,
from the replay inputs' bus stages beside it in the north strip, where the
east segments, as long, carry under 1 fF and reach 62 ps. E adds a repeater
halfway along that segment, and passes.

E passed every own check, but sign-off read the base top's hold at FF at
+4.1 ps, below release 1.1's +5.9 ps, on ``rpl2_data[103]``. Its budget's
reference register was a capture FIFO register under G3's south tap, 41 ps
earlier at FF than the capturing replay register under G0's north tap; the
ECO's own timing had chosen another reference near the mean and read the
path above its 8 ps aim. At FF the top's registers spread over about 60 ps,
as the alignment is made at SS. F raised the ECO's hold aim to 12 ps: the
sign-off hold came to +14.3 and +13.0 ps, but the SS sessions added some 900
buffers that kept over 50 ps at FF, and the base top's power rose to
247.78 mW against release 1.1's 247.61 mW (partitions as in release 1.0).
G keeps 12 ps at FF and 5 ps at SS: sign-off reads +7.3 and +12.0 ps of hold,
+37.4 and +40.0 ps of setup, and 247.57 and 250.32 mW. In the shrunk top 21%
of the hold buffers keep over 50 ps, mostly on the replay inputs (667 of
1,492 bus-stage buffers, median 50 ps left), where the ECO's reference at FF
and this check's differ in the same way; ``scripts/hold_buffers_known.csv``
lists them with the cause.

A power recovery step after global routing was also tried on G; the
flow's stock step stops in its power report when both corners are loaded,
and was left out.

Trial G, the release flow
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrunk
   * - skew at SS (all ``clk_core`` registers)
     - 47.8 ps
     - 55.3 ps
   * - top's registers at SS
     - 435.1 to 475.0 ps
     - 446.1 to 483.6 ps
   * - partitions' registers at SS
     - 427.2 to 466.9 ps
     - 428.2 to 465.6 ps
   * - skew at FF
     - 61.0 ps
     - 64.0 ps
   * - registers on data-port paths, worst from the mean
     - 11.8 ps (``clk_core``, FF)
     - 15.4 ps (``clk_core``, SS)
   * - hold buffers, over 50 ps left
     - 3,776, 304 (8.1%)
     - 4,028, 859 (21.3%)
   * - flat timing, setup at SS / hold at FF
     - +40.8 / +6.3 ps
     - +43.5 / +6.3 ps
   * - sign-off, setup at SS / hold at FF
     - +37.4 / +7.3 ps
     - +40.0 / +12.0 ps
   * - power of the top's own cells at TT (sign-off, partitions at release
       1.0's activity)
     - 67.62 mW, clock tree 3.56 mW, hold buffers 1.14 mW (release 1.1:
       67.64, 3.31, 1.48)
     - 70.41 mW, clock tree 3.63 mW, hold buffers 1.28 mW (release 1.1:
       71.09, 3.47, 1.62)

Hold buffers by class after the change (base / shrunk): bus stages
1,194 / 1,492, capture FIFOs 2,025 / 1,944, scan 483 / 506, top outputs 56 /
69, resets 14 / 15, partition inputs 4 / 2. Of those with over 50 ps left,
most are bus stages (220 / 667), scan (15 / 108) and top outputs (56 / 69).
The top outputs are the ``res_data`` and scan-output buffers, all of which
keep over 50 ps (median 65 and 68 ps at FF), as in release 1.1; why the ECO
adds them was not traced.

The power figures above are the sign-off command's, with each partition at
the power of release 1.0's reports, so that they compare with release 1.1's
on the same partitions; the release figures follow in run R27. The clock
tree draws 0.25 and 0.16 mW more than the builder's, mostly in its leaf
buffers and the BUFx24 nodes, and the hold buffers 0.34 mW less in both, so
the base top's own power falls by only 0.02 mW and the shrunk top's by
0.68 mW.

Own checks on G
---------------

``make clock_slew``, ``make clock_report`` (every target met), ``make
model_correlation`` (1,208 groups and checks, none over 5 ps), ``make
handoff`` with ``make handoff_correlation`` (616, none over 5 ps), ``make
exit_checks`` and ``make top-pins`` pass on G. On E the model correlation had
found 23 port groups of the base top at SS up to 19.6 ps apart. The budgets'
reference register is the top register nearest the mean arrival, and the
model and flat views had picked different ones, whose clock paths shared
different lengths of the spine with the partitions' (the common-path credit
differed by that much). Those groups were listed with that cause, and on G,
whose hold buffers moved the mean a little, both views pick the same
register again and the list entries matched nothing, so they were taken out.
The check stays sensitive to that choice.

Not done
--------

- No structure other than the chain was routed; the H-tree was judged at
  the tree stage only.
- The estimate's calibration (half resistance on M6 and M7) also prices the
  strips' single-width M6 wires low during the alignment. The register taps
  came out about 10 ps earlier routed than estimated, within the skew budget.
- The compare node's few north sinks join G3's north tap, 166 um away.
