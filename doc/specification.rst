Maewo-EDE specification
=======================

Maewo-EDE is the expected-data engine of a NAND tester. At readback the
pattern generator sends the user data of each page a second time, and we encode
it with the device's quasi-cyclic LDPC code as it arrives. The engine compares
every word of the raw page read (user data, parity and spare words) with the
word it should be, counts the failing bits and reports them. One engine serves
the tester ASIC's 16 NAND channels at 3.6 GT/s as four channel groups. The
ports, packets and records are specified in the interface specification
(``doc/interface.rst``); this document gives the structure, the sizes and how
they were derived.

The kit is ASAP7. Figures marked *estimate* rest on trial synthesis or on the
SRAMs' typical-only models, and name the run that gave them.

Throughput
----------

Sixteen channels at 3.6 GT/s of 8 bits carry 460.8 Gb/s, or 115.2 Gb/s for
each group of four channels. A capture stream delivers one 128-bit word per
900 MHz cycle, which is exactly 115.2 Gb/s. Each group compares one word per
941 ps core cycle (136 Gb/s), so it has 18% of headroom over its capture
stream: the comparator takes 847 capture words per 1,000 core cycles in the
sustained run and spends the rest of its cycles idle, not waiting.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Macros
   * - channel group partition
     - ``ede_group``
     - four times, all R0, one database
     - 2 x fakeram_256x128, fakeram7_128x64, fakeram7_64x256
   * - compare partition
     - ``ede_compare``
     - once, at the east end
     - 4 x fakeram7_256x32, 2 x fakeram_256x64
   * - top
     - ``ede_top``
     - the block
     - 8 x fakeregfile_64x64, and the five partitions

That is 30 SRAM macros. Every SRAM sits behind a wrapper (``ede_sram_*``,
``ede_regfile_64x64``), every clock gate behind ``ede_clock_gate`` and every
synchronizer behind ``ede_sync``. The macros' behavioral models in ``models/``
are our own, since the kit ships stubs or models with other ports for some of
them.

Every partition port is registered on both sides, except the results
stream, which runs straight between the compare partition and the top's east
pins: there ``res_ready`` only selects the next value of the compare
partition's output registers. The top adds pipeline
stages on the long buses, the same number for every group so that all groups
see the same latencies:

.. list-table::
   :header-rows: 1

   * - Path
     - Registers in the top
     - Placed in
   * - west pin to a group's replay input
     - 4 (pin sample, decode, two strip stages)
     - west column, north strip
   * - group credit to west pin
     - 3
     - north strip, west column
   * - group mismatch output to the compare partition
     - 2
     - south strip
   * - capture FIFO to a group, and ready back
     - 1 each way
     - south strip

Clocks, resets and modes
------------------------

``clk_core`` (941 ps) clocks everything except the capture input registers and
the capture FIFOs' write side, which run on ``clk_cap`` (1111 ps). The two are
asynchronous, and the only crossings are the FIFOs' Gray pointers and the
reset bridges, each through ``ede_sync``.

In scan shift both clocks run at 10 ns, ``scan_en`` opens every clock gate
through its test enable, and ``test_mode`` bypasses the reset synchronizers so
that the resets are controlled from their pins. Each scan chain stays inside
one clock domain, so no lockup latches are needed.

Every register except the synchronizers uses a synchronous reset, because
ASAP7's scan flops have no asynchronous reset. Reset is ORed into every clock
gate's enable inside ``ede_clock_gate``, so a gated register always sees its
reset (design review DR-11). The reset synchronizers assert asynchronously and
release through two flops. Either reset resets both sides of each capture FIFO
through a reset bridge, and the capture input registers and the FIFO write
side are released by one signal, the capture reset ORed with the core reset
after it has crossed into the capture domain. So no word is taken at a pin and
then dropped before the FIFO.

The minimum reset length of 16 cycles of both clocks covers the synchronizer
(2 cycles), the reset's own distribution register at the top and in each
partition (2 cycles), the bridge into the other domain (2 cycles of the slower
clock) and then one whole cycle with every register held, with margin for the
synchronizers' one cycle of uncertainty.

The channel group
-----------------

The encoder is pipelined as follows (cycles after a user word enters the
group's input register):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - input register; the H table is read at column j
   * - 1
     - H entry: four fields of valid, row and shift
   * - 2, 3
     - four 128-bit rotators, each a barrel rotate split over two stages
   * - 4
     - rotator k XORs into one of its R/4 rows (loads it on the row's first term)
   * - after column 127
     - snapshot: all R rows copy into the snapshot bank
   * - R/2 cycles
     - back-substitution, two rows a cycle with a running XOR, one 256-bit entry a cycle into the parity store

The snapshot is taken in the cycle after column 127 has accumulated, whatever
follows it. If the next codeword's word 0 accumulates in that same cycle, the
rows that it hits are loaded with its terms and the others are marked empty
(design review DR-4); otherwise every row is marked empty. A codeword followed
by spare words, or the last codeword of a read, therefore gets its parity
without waiting for another codeword.

Each rotator drives a quarter of the 2,048 accumulator bits every cycle, and
the snapshot bank shifts two rows a cycle toward the parity store, so the
gather is local wiring next to the parity store's pin edge.

**Parity bound.** Parity must be ready at most 160 core cycles after the
codeword's first user word is at the west pins. The link-partner rules of the
interface specification make the 128 user words arrive in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles (R = 12)
     - Cycles (R = 20)
   * - pin to the group's input register (pin sample, decode, two strip stages, group input)
     - 5
     - 5
   * - word 0 to the last parity write, no held writes (encoder's own test bench)
     - 141
     - 143
   * - writes held by comparator reads, worst case R/2
     - 6
     - 10
   * - marking the slot ready
     - 1
     - 1
   * - total
     - 153
     - 159

The encoder alone was measured at 141 to 145 cycles at R = 12 and 143 to 153
at R = 20 with random held writes, in its unit test bench before integration.

The parity store's single port gives comparator reads priority, and a held
write waits in the snapshot bank. A codeword's reads number R/2, and one
codeword's parity is read in at most R/2 cycles of any window of R cycles, so
the writes are held at most R/2 cycles (design review DR-10). The group
asserts the bound in every simulation.

**Replay buffer and credits.** The two single-port 256x128 macros are
interleaved by word address bit 0 and form one 512-word circular buffer, which
holds four codewords of user data. Comparator reads have priority. Writes go
through a two-word skid that writes whichever held word lies in the bank that
the read is not using (DR-18), so one read and one write happen in every
cycle. Credits are returned in whole replay units (DR-1). The credit loop
(group credit register to pin, 3 cycles; partner; pin to group, 5 cycles) is
about 9 cycles, far below the 128 cycles that a codeword takes to compare, so
the replay side stays at least three codewords ahead in the sustained run.

**Parity store.** The 64x256 macro holds R/2 entries per codeword, which is
ten codeword slots at R = 12 (60 of the 64 entries). At most five codewords are live at once (four
in the replay buffer and one whose parity words are being compared), so slots
never throttle the link.

**Descriptor queue.** The page format in force when a replay page starts is
stored with the page in a 16-entry queue, with histogram dump and resync
commands in their places between pages. At most five pages are live, so the
queue holds them and 11 commands, the most that the link partner may have
waiting (rule 5 of the interface specification).

**Capture FIFO depth.** A FIFO of 64 words fills at 0.847 words per core cycle
while its comparator waits, less the words in flight in the pointer
synchronizers and the read pipeline (about 8). It absorbs a wait of about 65
core cycles, against a worst wait in the sustained run of R/2 cycles for
parity, so it does not overflow while the engine keeps its rate.

Sizing
------

R, the number of accumulator rows, is a multiple of four so that each rotator
owns R/4 rows, and the requirements accept 12 to 20. The first synthesis of
the group at R = 16 gave 26,288 cells (8,465 flops), of which the encoder took
about 16,900; the encoder alone gave 14,229 cells at R = 12 and 19,727 at
R = 20, so a row costs about 690 cells. Hold and repair buffers add about
3,000 cells at placement. The expected placed count is therefore about 26,700
at R = 12, 29,300 at R = 16 and 32,000 at R = 20, and R = 12 comes nearest to
the planned 22,000. We chose R = 12: a codeword is 140 words, the parity
overhead is 9.4%, and the fail count of a codeword is at most
140 x 128 = 17,920. The group is still about 20% over the plan's estimate,
mostly in the 8-entry capture skid (about 2,900 cells) and the expected-word
fetch (about 2,900 cells).

Measured at R = 12, the block has these standard-cell counts (taps, fill and
macros not counted), from the synthesis report, the placed database and the
final database of run R21, and for the top's final count run R27 (release
1.2; 32,482 in release 1.1):

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Synthesis
     - Placed
     - Final
   * - ``ede_group`` (each of four)
     - 22,000
     - 26,388
     - 28,069
     - 31,519
   * - ``ede_compare``
     - 19,000
     - 22,455
     - 24,264
     - 26,653
   * - ``ede_top`` (own cells)
     - 12,000
     - 12,921
     - 19,321
     - 32,374
   * - block
     - 119,000
     - 140,928
     - 155,861
     - 185,103

We plan with these counts and pad or cut nothing to meet the estimates. The
group is over for the capture skid and the expected-word fetch named above.
The compare partition's four 128-bit popcount pipelines and the per-group
fail-count adders are larger than the estimate allowed for. The top's own
logic is close to its estimate after synthesis. Placement adds the buffers
of its long buses (the replay and mismatch buses run up to 700 um along the
strips), and the clock tree and hold repair add the rest: the final top holds
3,776 hold buffers (``make hold_buffers``, run R27; 4,757 in release 1.1). Scan flops replace plain flops one
for one, so scan adds no cells.

The compare partition
---------------------

For each group it counts the failing bits of each mismatch word in a
pipelined 128-bit popcount, adds them up over the codeword (at most
140 x 128 = 17,920 at R = 12, and 18,944 at R = 20, so 15 bits, DR-14) and increments the
codeword's bin in the group's 256x32 histogram. Bins saturate (DR-13). It
records the first failing bit of each codeword and writes one 64-bit fail
record for each failing codeword or spare unit into the shared fail log (two
256x64 macros interleaved like the replay buffer), which drains to the east
results stream with the page status and histogram records. A dump clears
the histogram and sends only the bins that hold codewords, and bin 255, which
ends it. Codewords that complete during a dump wait in a queue of 14 and are
added after it, so no codeword falls between two histograms.

Dumps that a lagging group brings together must not cost a dump's full 256
slots and 256 records each, because with 11 dumps waiting in a group (rule 5
of the interface specification) that would be over 11,000 cycles of the
results stream while codewords keep coming. So we keep one flag for each
group of 16 bins, set by an update, and a dump reads only the flagged groups
and bin 255, each in a read-modify-write slot of two cycles. A dump whose
interval held one codeword then takes 17 slots, about 40 cycles. The update
queue needs no place for a dump: each entry counts the dumps behind its
update. The longest dump is one of 256 bins while all four groups dump. With
``res_ready`` at 1 each group gets a quarter of the fail log's writes, less
the turns of its own records (three per 141 cycles at most), so the 256 bins
take 1,024 / (1 - 3/141 x 4), about 1,120 cycles, in which at most nine
codewords complete. A stalled stream that leaves the log room in one cycle of
five moves a group's bins at one in five cycles, about 1,430 cycles with its
records, in which at most 11 codewords complete. The queue of 14 keeps a
margin of five and of three. A dump's bins leave the lane only when its record queue is empty,
which keeps them after every record of earlier events without a place in
that queue. The flags, counters and deeper update queue cost about 60 flops
a lane, and the bin queue went from four entries to two, which pays for most
of them: the partition synthesizes to 6,357 um\ :sup:`2` against 6,392
before (run R33). A dump waits until the histogram's clear after a core reset
has ended.

Floorplan
---------

The outline is about four times as wide as tall. From south to north it has
three bands, and a column on the west:

* the south strip: each group's two capture FIFOs against the south edge at
  that group's west end, the capture-domain logic next to the south pins, and
  the four mismatch buses running east to the compare partition with their
  pipeline stages;
* the partition row: G0, G1, G2, G3 and the compare partition from west to
  east, with channels of at most 10 um;
* the north strip: the four replay buses running east to each group, and the
  credit returns, with their pipeline stages;
* the west column: the four ingress units, next to the 528 west pins.

The top routes up to M7, which is vertical and can't carry a bus east over a
partition, so every east-west bus runs in a strip on M4 (48 nm pitch) and M6
(64 nm pitch). The strips are sized from their worst cuts at 60% track use:

.. list-table::
   :header-rows: 1

   * - Cut
     - Bits
     - Tracks at 60%
   * - north strip, just east of the west column (27.54 um)
     - 4 x 134 replay and credit: 536
     - M4 344, M6 258 before straps: 602
   * - south strip, over G3's FIFO pair (38.88 um, FIFOs 28 um tall block M1 to M4)
     - 3 x 132 mismatch: 396
     - M4 above the FIFOs 135, M6 364: 499

At the routed top's global route the north cut used 38% of M2, 45% of M4 and
41% of M6's free tracks, and the south cut 59%, 66% and 44%, with no overflow
in either (``runs/r12-top-grid-and-eco.rst``, run D).

The outline comes from the partitions. Their areas at 48% and 47% are fixed
by their cells and macros, so the partition row's height sets the aspect
ratio. With a west column of 20.3 um, five channels of 8.2 um and strips of
38.9 and 27.5 um, a row of 129.6 um (480 rows of 0.27 um) gives a die of
805.5 x 196.0 um, 4.1 times as wide as tall; a row of 112 um gave 5.2
(``runs/r06-top-trial.rst``). Each link's 132 west pins are packed at the north
end of the west edge, next to the north strip, since with pins spread over
the whole edge half of the replay buses took the south strip.

Each partition's outline follows from its utilization, 48% in each group and
47% in the compare partition (cells, taps and macros over the core). Inside a
group the replay banks are flush with the west edge (MY, pins facing east)
and the east edge (R0, pins facing west), and the encoder fills the middle.
The parity store, whose 521 signal pins lie on one 46.8 um edge, faces a wide
logic area holding the snapshot bank. The comparator sits in the south part,
near the capture and mismatch pins.

The late change takes a full-height strip off the east edge, sized so that the
compare partition rises from 47% to 56%, so its width shrinks by 16%, from
118.4 to 98.9 um, and the die from 805.5 x 196.0 um to 786.1 x 196.0 um. No north
or south pin of the top lies above or below the compare partition, every pin
is placed at fixed coordinates, and the floorplan scripts take the east edge
as a parameter.

Power
-----

Partitions route signals up to M6 and put their supply pins on M6 straps. The
top's grid reaches M7 and joins the partitions on M7 in a macro grid. The
static IR limit of 3% per rail is shared as 1.5% within a partition and 1.5%
from the top's pins to the partition pins, since the two drops add. Macros
count 1.5 mW each (single port) and 2.0 mW (the two-clock FIFOs).

In the top's strips, M5 pairs run every 5.4 um and M6 pairs every 10.8 um,
because the strips' buses need M6. One more M6 pair runs along the partition
row's north edge, since the rows just above it otherwise hang on 7 um of M5.
Each capture FIFO gets 0.6 um M5 straps and an M7 pair right over it, placed
from the FIFOs' positions, because the register files draw about 5.5 mW each
in their Liberty view and no regular M7 pair crossed them. The rows stop
0.5 um beside a macro, exactly where the core grid's straps stop, so that
every strap beside a FIFO stands over rows; with rows 1 um away, an M5 strap
in the gap ran a FIFO's length without touching a rail. The routed base top
drops 1.11% on VDD and 0.83% on VSS (run R21, ``runs/r21-clean-signoff.rst``;
1.13% and 1.06% before the change). The worst VDD point now lies in the 8 um
gap between the two FIFOs of G2, at a clock buffer of the capture tree.

Clock plan
----------

``clk_core`` enters on the north edge at x = 347.1 um, between G1 and G2,
and ``clk_cap`` right below it on the south edge. Each partition takes its
clock on its own north edge, 48 um from its west edge, so its pin faces the
north strip. The top's ``clk_core`` tree is a designed structure, laid down
by ``flow/ede_top/clock_spine.tcl`` before the tree builder runs and aligned
with the partitions' timing models by ``flow/ede_top/post_cts.tcl`` right
after it. ``clk_cap`` keeps the builder's own tree in the south strip.

Structure
~~~~~~~~~

The spine runs along the middle of the north strip. A root buffer stands at
the clock port, and one node buffer (BUFx24) stands above each partition's
clock pin. The nodes west of the port form one chain and those east of it
another, each node driving the next one out::

    port -> root -> G1 node -> repeater -> G0 node
                 -> G2 node -> G3 node -> compare node

The root is 114 um from the G1 node and 52 um from the G2 node, and the
nodes are 166 um apart. A node inside a chain drives its own loads through a
local buffer, so the chain's net carries only the next node and one input.
The west chain's outer segment has a repeater halfway, because it runs past
the replay inputs' bus stages, whose wires put 12 fF of coupling on its
168 um (of 27 fF) and took the G0 node's input to 79 to 92 ps of slew; the
east segments couple under 1 fF and stay near 62 ps.

Each node drives its partition's clock pin straight below it and up to two
register taps. The north tap stands beside the node and takes the top's
registers north of the partition row's middle whose x is nearest that node.
The south tap stands in the south strip and takes the rest, FIFO read clocks
included. It is fed by a drop driver beside the node, so the 160 um drop
across the row on M7 does not load the spine. A cluster of fewer than 16
sinks joins the nearest cluster on its own side (by node, the first found on
a tie). In both revisions this leaves nine taps: the compare node's few
north sinks join G3's north tap. The tree builder then builds a tree under
each tap, without timing-driven skew and with at most 20 ps of skew in each.

The spine's nets run on M6 and M7 only, under a rule of double width and
spacing. The script finds the port, the partitions, their pins, the strips
and the sinks by query, so both outlines take the same script.

Alignment
~~~~~~~~~

Nodes nearer the port arrive earlier, and each cluster's tree takes its own
time, so the items below the spine do not arrive together by themselves.
After the tree is built, a trial global route prices every item at SS,
midway between early and late: a partition as its pin's arrival plus the
insertion delay of its timing model, a register tap as the mean arrival over
every fifth register below it. The latest item sets the target. Each other
item takes BUFx4 delay buffers in front of its pin or tap (about 30 ps each)
while it is more than half a buffer short. Then its delay buffers, and a
register tap itself, are sized one at a time to bring the item nearest the
target (BUFx2 to BUFx12 for delay buffers, BUFx8 to BUFx16f for a tap, which
drives a whole cluster). A pin that took no delay buffer keeps its residual,
up to half a buffer. The compare partition's pin is an item like the groups',
so its alignment with the top's registers is part of the tree.

The trial route's estimate put the partition pins 14 to 35 ps later than the
routed layout did. Pricing M6 and M7 at half their resistance brought it
within 13 ps, so the alignment uses that, and restores the layers' values
before any repair. Extraction gives the spine's M6 wires 13.4 ohm/um, about
the layer's own value, so the halving calibrates the estimate; it is not a
property of the wire. It prices every M6 and M7 wire alike, and the register
taps' estimate came out about 10 ps later than routed (run R26).

Budgets
~~~~~~~

Late arrivals at SS in the routed layouts of run R26 (ps, base / shrunk):

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival
     - Reason
   * - root input
     - 14 / 14
     - the port's driver
   * - G2 and G1 node inputs
     - 63, 70 / 64, 72
     - one BUFx24 driving 166 um of M6
   * - west repeater, G3 node
     - 127, 124 / 132, 126
     - second stage
   * - G0 node, compare node
     - 180, 197 / 187, 199
     - chains' ends
   * - partition pins, delay buffers included
     - 213 to 275 / 214 to 253
     - each pin meets the latest item
   * - register taps' inputs
     - 289 to 378 / 303 to 384
     - each tap meets the latest item

Midway between early and late, the partitions' registers then sit at 427 to
467 ps (base) and 428 to 465 ps (shrunk), and the top's registers at 435 to
475 ps and 446 to 484 ps. The latest item without delay is a chain's end: the
compare partition (its pin at the third stage plus 216 or 232 ps of its own
tree) or the G0 partition behind the repeater. Both come to about 450 ps in
either revision, and every other item is delayed to them. The top's
registers spread around that target by the alignment's residual and their
clusters' own skew, so the target range for their insertion is 400 to
500 ps at SS.

The skew of 60 ps between any partition's registers and the top's is shared
as follows. Each part is a register's distance from the common target.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - half the spread inside a group's own tree (compare: 11 ps)
     - 11 ps
   * - half the spread inside a cluster tree
     - 10 ps
   * - an item's mean against the target after the trim
     - 5 ps, 15 ps at a pin without delay buffers
   * - the estimate against the routed tree
     - 13 ps

The worst pair of registers, one on each side of the target, thus lies up to
2 x (11 + 5 + 13) = 58 ps apart, or 60 ps where a cluster's spread stands for
a group's. These are nominal arrivals, midway between early and late, as
``make clock_report`` takes them. OCV acts on the paths between the
registers, and the timing budgets carry it: the partitions' ports keep 213 ps
at SS between their two 350 ps budgets, which covers 60 ps of skew and
0.1 x 390 = 39 ps of OCV on the spine's branches.

At FF the same structure gives 220 to 290 ps, and the skew comes out 61 to
64 ps, a little over the SS figure, because the spine's wire delay scales
less from SS to FF than the cells' delay. Hold is repaired at FF against the
real arrivals and checked there by sign-off, so the FF skew is measured and
listed but has no bound. In scan shift the same tree runs at 10 ns. Setup has
no concern at that period, but hold does not depend on it: the flow times
hold with ``scan_en`` free, so the shift hops between clusters are padded by
the ECO's fast session, and sign-off checks shift mode at FF. The
capture-domain chains (128 to 131) hold only ``clk_cap`` flops, so no chain
crosses between the two trees.

Input budgets count from a reference register's clock pin, which the timer
treats as source latency, so no common-path credit applies and the 5% early
and late derates act on the whole insertion delay: about 45 ps at SS and
25 ps at FF on every input bit, where release 1.1's tree, at 575 to 720 ps,
gave about 63 and 35 ps. Each bit also pays its capturing register's offset
from the reference, up to 15 ps here. Release 1.1's larger hold counts came
mostly from padding added on estimates before routing (run R25), and hold
is now repaired on the routed database only.

The results stream's budget counts from the mean arrival of the top's
registers. The compare partition's registers meet that mean within the
parts above (5 + 13 + 5.5 = 23.5 ps at most), and the spine's branch to its
pin carries 0.1 x 234 = 23 ps of OCV against the mean, so the top's 100 ps
of the 941 ps (section Timing) keeps about 8 ps of margin once its port
buffer and wire are counted. The partition itself uses about 220 of its
343 ps, so its side keeps about 120 ps.

The ECO's first session evens the routed trees out to a skew aim of 60 ps
and a slew aim of 70 ps at register clock pins. With the designed tree this
moves the items by a few picoseconds at most; it does not recentre a
cluster, and the registers on port paths are placed by the alignment.

Targets and checks
~~~~~~~~~~~~~~~~~~

The constraints bound the slew on every clock path to 80 ps, at every tree
pin, corner and mode, which ``make clock_slew`` reads on the final layouts
and fails where one is over. This bounds the buffers' inputs, which sign-off
does not. Sign-off holds the register clock pins to 60 ps at TT in its own
clock check; the SS to TT ratio of this library (about 1.2) lets a pin at
80 ps at SS reach 67 ps at TT, so the 80 ps bound alone does not keep that,
and the ECO aims the register pins at 70 ps at SS.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Reason
   * - clock-path slew
     - at most 80 ps at every tree pin, every corner and mode
     - as above
   * - registers on data-port paths
     - within 30 ps of the mean arrival of the top's registers, every corner
       and mode
     - sign-off allows 5% of the period each way (47 ps for ``clk_core``,
       56 ps for ``clk_cap``); 30 ps keeps margin for the ECO
   * - skew between a partition's registers and the top's
     - at most 60 ps at SS
     - the partition ports are registered on both sides with 350 ps each,
       so skew comes out of the port paths' margin
   * - insertion delay of the top's registers
     - 400 to 500 ps at SS
     - the chains' ends plus the partitions' own trees

``make clock_report`` reads the skew of all ``clk_core`` registers and the
insertion of the top's own registers at SS in both modes of both tops, and
the registers on the replay, capture and results ports' paths against the
mean at SS and FF in both modes, and fails where a target is missed.

Release 1.1 used the builder's own tree from the port, with the partition
pins as sinks carrying their models' insertion and a delay chain added to
the compare pin afterwards. Its insertion reached 575 to 720 ps, with 89 and
133 ps of skew, because the builder laid an H-tree over the whole die that
took seven to ten buffers to the partition pins and balanced them 65 ps
apart (``runs/r25-top-clock-diagnosis.rst``).

Timing
------

Every level is timed at SS (0.63 V, 100 C) for setup and at FF for hold, with
setup uncertainty 28 ps, hold uncertainty 8 ps and 5% OCV. Macros have a
single typical view and get a 10% derate. Cells are RVT and LVT, with SLVT
only where repair needs it, for at most 32% of cells.

At the top, the compare partition's registers are aligned with the top's own
registers by the clock tree (section Clock plan). Its insertion delay (216 ps
in the base revision, 232 ps in the shrunk one) is shorter than a group's
(256 ps), and without the alignment
``res_ready``, whose budget counts from the mean arrival of the top's
registers, missed by 296 ps (``runs/r08-top-with-views.rst``,
``runs/r10-top-to-gds.rst``).

Port budgets count from the mean clock arrival of the top's own registers.
In the top's sign-off the partitions are timing models, so their registers
are not in that mean. Flat timing of the top (``make flat_timing``) leaves
them out of it too. Counted with them, the mean lay 17 ps later at SS in run
R12 B, and a west input then missed setup by 1.8 ps in flat timing.

Hold is repaired on the routed database only. The tree stage pads just the
partitions' inputs (``res_ready`` and the scan inputs), and everything else is
padded by the ECO step, which times the extracted
layout against budgets taken again from the routed clock arrivals. The ECO
times one corner a session (slow, fast, slow), as sign-off does, because the
register nearest the mean arrival differs when both corners are loaded. It
aims at 40 ps of setup, since sign-off's extraction times the top's clock
tree about 3% slower than the flow's and release 1.1's flat timing of the
base top had 34.9 ps. It aims at 12 ps of hold at FF and 5 ps at SS. At FF
the top's registers spread over about 60 ps, and the budgets' reference
register, the one nearest the mean, is chosen by each timer on its own
extraction: with an aim of 8 ps, sign-off read a replay input of the base top
at 4.1 ps, its reference 41 ps earlier than the capturing register (run R26).
The same aim at SS added some 900 buffers that kept over 50 ps at FF. Its first session
begins by evening the clock trees out on the routed database (section Clock
plan), and the timing repair comes after it, so that hold padding is sized
against the trees that stay. Until release 1.1 the tree stage and global
routing also repaired hold, against estimates that put the builder's
clusters up to 90 ps further apart than the routed trees, and over a third
of those buffers kept more than 50 ps of hold once routed
(``runs/r25-top-clock-diagnosis.rst``).

The data ports' nets, with the repeater chains that placement hangs on the
inputs, wait for the ECO before any hold padding. The estimates before
routing put the budgets' reference register up to 90 ps away from where the
routed layout has it, and the padding that they asked for was not needed:
in run R17 B the base top carried 5,642 hold buffers on paths from its replay
and capture inputs, whose worst hold paths had a median of 65 to 76 ps left
once routed, and the shrunk top carried seven buffers on each ``res_data``
bit (``runs/r16-top-clock.rst``, ``runs/r20-port-padding.rst``).

The results stream runs straight between the compare partition and the
top's east pins, so its 941 ps are shared three ways. The block's
specification gives 470 ps outside the east pins, for ``res_ready`` in and
``res_valid`` and ``res_data`` out. The top keeps 100 ps for its port buffer
(about 25 ps at SS), its wires between the east edge and the partition's
pins (up to 60 um, about 20 ps), the alignment of the partition's registers with
the top's (up to 23.5 ps) and the OCV on the spine's branch to the
partition's pin (about 23 ps); the rest, about 8 ps, is margin for hold
padding and the ECO. The compare
partition's constraints therefore put 570 ps outside its ``res_*`` pins, and
it keeps 941 - 28 - 570 = 343 ps for its own path from the pin to a register
or from a register to the pin. Its ``res_ready`` path drives the enables of
the 65 output registers, which takes about 215 ps at SS; the output registers
reach ``res_valid`` and ``res_data`` within about 220 ps of the clock pin.
Until run R14 the partition was laid out with 470 ps outside, so it used the
top's share as well, and the shrunk top missed setup at ``res_ready`` by
1.2 ps (``runs/r14-shrunk-revision.rst``).

Spare cells
-----------

Every level carries spare cells, so that a late functional change can go in
on new metal masks only. They sit in clusters of 23 cells:

.. list-table::
   :header-rows: 1

   * - Type
     - Cells in a cluster
     - Used for
   * - ``INV``, ``BUF``
     - x1 and x2, x2 and x4
     - polarity, fanout, hold delay
   * - ``NAND2``, ``NOR2``
     - x1 and x2
     - enables and decodes
   * - ``AND2``, ``OR2``
     - two x2 and one x4 each
     - terms of control logic, which most changes touch
   * - ``NAND3``
     - x1
     - a three-input term, or a constant 1 with its inputs tied
   * - ``AO21``, ``AO22``, ``OAI22``
     - x1 and x2, x1 and x2, x1
     - selects (``AO22`` with an ``INV`` is a two-way mux) and and-or terms
   * - ``XOR2``
     - x1 and x2
     - compares and parity
   * - ``SDFHx1``
     - one
     - a new register or a pipeline stage

All are RVT, to keep their leakage low. Every input is tied low through
``TIELOx1`` cells of 16 loads at most (four a cluster), and every output is
left open. The flop's clock, scan input and scan enable are tied too, so a
spare flop is off the clock tree (it costs no clock power and no skew) and off
the scan chains. A change that uses it must connect its clock pin to a leaf
net of the tree that clocks the registers around it, behind the same clock
gate, and it joins no scan chain, so that register is not tested by scan. The
design has no asynchronous resets, so a reset is an ``AND2`` in front of the
flop's D. Spares, tie cells and tie nets are dont_touch.

Clusters lie on a square grid over each level's rows. A grid point that falls
on a block or a macro, within 2 um of one, or off the rows moves to the
nearest free point within half a pitch, on rings a micron apart, or is
dropped. The cells of a cluster then take the nearest free sites, with every
cell of the layout held where it is, and the fill is taken out before and put
back after (``flow/common/spares.tcl``).

The pitch follows from the reach: every point of a partition's rows must lie
within 42 um (Manhattan) of a spare of each type, and every point of a top's
rows within 85 um, leaving out the blocks' halos and pieces of a row shorter
than 10 um (the 2 um strip east of the compare partition at the top, say). A
patch gate on a spare at the reach adds a detour of up to twice the reach to
its path. With an x1 driver that costs about 1 ps a micron at SS (design
review SR-5), so a change on a path with less than about 90 ps of slack in a
partition needs a nearer spare or a stronger driver. The same rule holds in both
revisions, so the shrunk compare partition has fewer clusters only because it
is smaller. A cluster holds what the histogram change took in one lane, with
room to spare, so that any point has two clusters' worth of gates within
about twice the reach. The share of cells follows (run R31):

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch
     - Clusters
     - Spare cells (tie cells)
     - Share of the level's cells
     - Largest reach
   * - ``ede_group``
     - 32 um
     - 19
     - 437 (76)
     - 1.4%
     - 34.2 um
   * - ``ede_compare``
     - 30 um
     - 16
     - 368 (64)
     - 1.4%
     - 38.8 um
   * - ``ede_compare`` (shrunk)
     - 30 um
     - 12
     - 276 (48)
     - 1.0%
     - 40.6 um
   * - ``ede_top``
     - 72 um
     - 27
     - 621 (108)
     - 1.9%
     - 81.7 um
   * - ``ede_top`` (shrunk)
     - 72 um
     - 28
     - 644 (112)
     - 1.9%
     - 71.7 um

The tops take a coarser grid, since their rows are strips round the
partitions and 72 um is the pitch that still puts clusters into both strips
and the channels. ``make spare_report`` measures the reach and fails on a
miss; after a change it also gives the reach of the spares still free. A
cluster takes 3.0 um2 of cells with its tie cells, and the spares' leakage is
part of each level's power at TT.

The spares go into each level's finished layout. The stage takes the level's
final database, and its result goes to the level's ``spares/`` folder with
the flow's final report and GDS, while the level's own results stay as they
were built. The tops are laid out against the partitions' views without
spares, and the merged GDS of each top takes the partitions with their
spares. Sign-off's frozen check compares each level's placement, pins,
outline and ports with its own database before the spares went in. The
layouts with spares are the release, and the frozen base of every later
metal-only change.

Late functional change
----------------------

A change that comes after sign-off is made in metal on the spares. The
change to the sources stands as a patch in ``eco/``, which ``make
eco-source`` applies to a copy of ``rtl/``, ``tb/``, ``model/`` and
``designs/``, so that the sources of the base layouts stay as they are. The
copy is synthesized with the base's script and settings (``make eco-synth``).
These steps and their scripts (``flow/eco.mk``, ``scripts/eco_patch.py``,
``flow/common/eco_spares.tcl`` and the ``*_eco`` sign-off configurations)
run at commit ``2025e80``, where release 1.3 made the histogram change this
way. The current sources carry that change, so ``make`` no longer reaches
them; they stay for the next metal-only change.

``scripts/eco_patch.py`` derives the patch. It simulates the base layout's
netlist and the new netlist from the same random words on the cut points
(ports, registers by name, macro outputs), with the test pins held at 0, and
a register whose next state differs has changed. Cones that hold a net
without a counterpart in the other netlist are compared again one by one,
over every input combination up to 20 inputs. From each changed register it
walks the new cone back. A net proved equal to a base net over all its inputs
is reused (a load takes the equal net with the nearest pin), a base gate
whose every load wants the same new signal gets new inputs, a repair buffer
tree whose every load wants it is fed at its root, and what is left becomes
new gates, factored onto the spare types. No base net may gain more than four
loads; above that a spare buffer takes them. Before it writes anything it
simulates the patched base again, and it fails if any register still
differs.

``flow/common/eco_spares.tcl`` puts each new gate on the nearest free spare of
its type, measured to the middle of the pins that it joins, rewires the
spares and base pins inside an incremental global route, routes the touched
nets in detail and checks the wiring. Cells do not move, appear or go: only
metal and vias change, which sign-off's frozen check (``base_layers``) holds
the compare configurations of the change to. The new paths must keep the
ECO's aims of 40 ps of setup and 12 ps of hold at FF (5 ps at SS), the same
as the top's timing ECO. A gate on a new path short of setup moves once to a
nearer or stronger free spare of its type, and a register short of hold gets
the nearest free ``BUF`` spare in front of its data pin, in up to three
rounds. The script also times the whole design at SS and FF, before and after,
and fails on any slew, capacitance or fanout violation, any negative slack,
or a fall of more than 3 ps in the worst setup at SS or hold at FF. The
flow's final report and GDS follow, and the routed netlist is compared once
more with the new netlist. The same scripts serve both revisions, each from
its own base.

The method has limits. It patches only the D pins of registers that carry the
same name in both netlists, so a change at a macro input, a clock-gate enable
or an output port stops with an error, and so does a change that adds,
removes or renames a register: the spare flop is never used by it. It
compares in functional mode, with the test pins at 0, so scan paths through
the patch are not compared. Equality is proved at the cut points over every
input combination only for cones of up to 20 inputs and on random words
above that, so sign-off's equivalence check of the routed netlist closes the
proof. It searches for a pin to rewire only through gates with a single
load, up to four levels deep. Its only electrical rule is the bound of four
added loads, and the wire that a rewire adds is seen only when the routed
result is timed. Spares are chosen greedily, gate by gate from the outputs
back, by distance, not by slack. A change at an SRAM input would also need
about 50 ps of hold padding an input, which a cluster's two ``BUF`` spares
cannot give.

The first such change is the histogram rule of release 1.3 (interface
specification, section Results stream). In each lane the old bin is a row of
``AND2`` gates on the fail count, with a saturation term. The patch gives
those gates new inputs and builds the new saturation term on ``AND2`` spares.
It writes new wires on M2 to M6 and new vias V1 to V5, so every metal and via
mask from M2 up is new, while the base layers, M1 and the cells stay. Both
revisions take the same patch shape (run R30):

.. list-table::
   :header-rows: 1

   * - Revision
     - Changed registers
     - Spares used
     - Rewired pins
     - Nets rerouted
     - Farthest spare
     - New paths: setup SS, hold FF
     - Whole design: setup SS, hold FF (base)
   * - base
     - 512
     - 12 (8 ``AND2x2``, 4 ``AND2x4``)
     - 60
     - 75
     - 31.1 um
     - +453.2, +50.5 ps
     - +93.4, +4.2 ps (+93.4, +4.2)
   * - shrunk
     - 512
     - 12 (8 ``AND2x2``, 4 ``AND2x4``)
     - 60
     - 75
     - 34.2 um
     - +280.2, +72.3 ps
     - +52.6, +11.2 ps (+52.6, +11.2)

The whole-design figures are the ECO script's own timing; sign-off's are in
the release notes (section Release 1.3). A first derivation moved the loads of repair buffers one by one
in the shrunk revision (26 spares and 286 rewired pins), overloaded an
``AND5x1`` there with 16 loads (435 ps of slew against the 320 ps limit) and
took whole-design setup from +52.6 to +3.6 ps, while its new paths all met
their aims. The bound on added loads, the feeding of buffer trees at their
root and the whole-design check came from that (design review SR-1, SR-2).

RTL freeze
----------

The RTL of release 1.5 is frozen at commit ``88c06c5``. A change of
``rtl/`` needs a reason from a report, a review finding or a failing test, and
the run record that follows it names that reason. The netlists of both
revisions are synthesized from this RTL. Against the first freeze (commit
``558234f``, releases 1.1 to 1.3) it holds three changes, each with its test:

- The histogram rule of release 1.3: bin k counts codewords with 2k or 2k+1
  failing bits, and bin 255 those with 510 or more, because the next
  stepping's worn devices fail more bits per codeword than 256 bins resolved
  one by one. Release 1.3 made it in metal on the spares, from the patch
  ``eco/histogram_bins.patch`` (section Late functional change); the sources
  now carry it.
- A resync between two units of a page: its page-queue entry is taken as soon
  as it is at the head with the comparator in wait, while the rest of the
  page that it cut is still being freed, and hunt holds a capture start of
  page until that page is gone. Before, the group stayed in wait until the
  cut page's last unit had arrived and dropped the next capture page if it
  started within that time, which the tester's 200-cycle rule allows
  (interface specification, section The comparator).
- Records and dumps that a lagging group brings together: a dump's bin
  records leave only while the group's record queue is empty, and a dump
  sends only the bins that hold codewords, and bin 255. It reads only the
  groups of 16 bins that codewords reached since the last dump, and the
  histogram's update queue counts the dumps behind each update instead of
  giving each a place. Before, a dump sent all 256 bins, a third dump of a
  group held its records back, and with rule 5's 11 waiting dumps records
  and histogram updates were lost with the results stream running
  (interface specification, section Results stream; design review MR-1).
