Maewo-EDE integration notes
===========================

Maewo-EDE is placed once in the tester ASIC as a hard block, ``ede_top``. It
ships in two revisions laid out from the same netlists. The base revision
fills the slot that the parent's floorplan reserves for it. The shrunk
revision is the late change: its compare partition, at the east end, is laid
out again 19.44 um narrower, and the block gives a full-height strip of that
width on its east side to the fail-memory controller. Everything west of the
compare partition is the same in both, down to the channel groups' GDS.

These notes are written for the team that places the block, powers it and
times the paths to its pins. The ports and their protocols are specified in
the interface specification, and the structure and floorplan in the
specification. Release 1.5 changes the compare partition's histogram dumps
and lays the compare partition and both tops out again; the release notes
give its runs and the open items. The figures below are those of the layouts
of run R27 (release 1.2), run R30 (release 1.3), run R31 (release 1.4) or run
R33 (release 1.5) where they name one.

Release 1.5
-----------

Against release 1.4, the parent sees these changes (run R33, the hand-off
files of ``make handoff`` compared file by file with those of run R32):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.5
   * - function
     - A histogram dump sends a bin record only for each bin that holds a
       codeword, and one for bin 255 in every case, which ends the dump; the
       dump number counts the dumps sent (interface specification, section
       Results stream). The fail-memory controller must therefore take a
       dump as complete at its bin 255, not after 256 records. Under the
       rules of section Replay links no record and no histogram update is
       lost while ``res_ready`` stays 1, also when the dumps of a group
       reach the compare partition together.
   * - GDS
     - New: the compare partition and both tops are laid out again. The
       channel group's layout is release 1.4's, final DEF line for line, and
       its GDS is the same in both revisions.
   * - abstract (LEF)
     - Unchanged in both revisions, byte for byte.
   * - timing models
     - New files, written from the new netlists and parasitics.
   * - constraints (SDC)
     - The same budgets in both revisions; the ``clk_cap`` and ``clk_core``
       budgets count from other reference registers at the mean clock
       arrival (base: ``g_group[2].u_fifo/tag_store[9][1]`` and
       ``g_group[2].u_ingress/pin_data[71]``; shrunk:
       ``g_group[3].u_fifo/in_data[102]`` and
       ``g_group[1].u_fifo/cap_data[1]``).
   * - netlists and SPEF
     - New for the compare partition and the tops; the channel group's are
       release 1.4's, byte for byte.

Release 1.4
-----------

Against release 1.3, the parent sees these changes (run R31, the hand-off
files of ``make handoff`` compared file by file with those of release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.4
   * - function
     - A resync between two units of a page no longer loses the next capture
       page (interface specification, section The comparator). A group's
       records of events after a dump can leave between that dump's bin
       records, and none is lost while ``res_ready`` stays 1 as long as no
       third dump of the group waits (section Results stream, Order; mended
       in release 1.5). The replay ports open at the 8th, 9th or 10th
       ``clk_core`` edge after a core reset, so the link partner sends its
       first packet no earlier than its first credit pulse (section Resets).
       The histogram rule is release 1.3's.
   * - GDS
     - New in both revisions: every level is laid out again. The channel
       group's GDS is still the same in both revisions.
   * - abstract (LEF)
     - Unchanged in both revisions, byte for byte.
   * - timing models
     - New files, written from the new netlists and parasitics, checked
       against flat timing by ``make handoff_correlation``.
   * - constraints (SDC)
     - The same budgets in both revisions; the ``clk_cap`` and ``clk_core``
       budgets count from other reference registers at the mean clock
       arrival (base: ``g_group[1].u_fifo/in_data[46]`` and
       ``g_group[3].u_fifo/read_gray[4]``; shrunk:
       ``g_group[1].u_fifo/write_gray[0]`` and
       ``g_group[2].mis_stage_data[1][42]``).
   * - netlists and SPEF
     - New at every level.

Release 1.3
-----------

Against release 1.2, the parent sees these changes (run R30, the hand-off
files of ``make handoff`` compared file by file with those of run R27):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3
   * - function
     - The histogram rule: bin k counts codewords with 2k or 2k+1 failing
       bits, bin 255 those with 510 or more (interface specification, section
       Results stream). Nothing else at the ports changes.
   * - GDS
     - New in both revisions: spare cells in every level, and the compare
       partition's metal from M2 up. The channel group's GDS is still the
       same in both revisions.
   * - abstract (LEF)
     - Unchanged in both revisions: outline, pins, obstructions and supply
       pins are those of release 1.2.
   * - timing models
     - New files, written from the new netlists and parasitics; like release
       1.2's, they stay within 5 ps of flat timing at every port group
       (``make handoff_correlation``). The values were not compared table by
       table with release 1.2's, whose table shapes differ.
   * - constraints (SDC)
     - Shrunk revision unchanged. In the base revision the ``clk_core``
       budgets now count from ``g_group[0].u_ingress/stage_data[2][26]``
       instead of ``g_group[0].mis_stage_data[0][11]``, both registers at the
       mean clock arrival; the budgets' values are unchanged.
   * - netlists and SPEF
     - New: every level has its spare and tie cells, and the compare
       partition its rewired pins and 12 spare gates in use.

The block's pins, outline, supply pins and the shrunk revision's fit in the
parent's slot are unchanged (``make exit_checks``, ``make top-pins``).

Hand-off files
--------------

``make handoff`` writes each revision into ``build/handoff/base`` and
``build/handoff/shrunk``, from the routed databases of the top and of the
partitions of that revision:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``gds/ede_top.gds``
     - the merged layout, top cell ``ede_top``, with the four channel groups and the compare partition in place; checked to hold both partitions with their own geometry before it is copied
   * - ``lef/ede_top.lef``
     - abstract: outline, signal pins with layer and shape, supply pins, obstructions by layer
   * - ``lib/ede_top_func_SS.lib``, ``_FF``, ``_TT``
     - timing models of the functional mode, one corner each, with the clock pins' insertion delays
   * - ``lib/ede_top_shift_SS.lib``, ``_FF``
     - timing models of the scan shift mode
   * - ``sdc/ede_top_func.sdc``, ``ede_top_shift.sdc``
     - the block's constraints of each mode as written from the routed block, with the reference register of every port budget named, so nothing is sourced
   * - ``verilog/ede_top.v``, ``ede_group.v``, ``ede_compare.v``
     - final netlists of the top and of each partition
   * - ``spef/ede_top.spef``, ``ede_group.spef``, ``ede_compare.spef``
     - parasitics of each level; the kit's extraction rules have one corner, so one file serves every corner
   * - ``manifest.csv``
     - size and SHA-256 of every file, the file it was made from with its time, and the commit

The top's netlist instantiates ``ede_group`` four times
(``g_group[0].u_group`` to ``g_group[3].u_group``) and ``ede_compare`` once
(``u_compare``). For timing with netlists, each copy takes its level's SPEF
under its instance path.

Outline
-------

The origin is the lower left corner of the outline, and the block is placed
R0 (the abstract allows no other orientation).

.. list-table::
   :header-rows: 1

   * - Revision
     - Outline (um)
     - Core (um)
     - Compare partition (um)
   * - base
     - 805.518 x 196.020
     - 1.080 2.160 804.438 193.860
     - x 682.128 to 800.496
   * - shrunk
     - 786.078 x 196.020
     - 1.080 2.160 784.998 193.860
     - x 682.128 to 781.056

From south to north the block has a 38.88 um strip with the capture FIFOs
and the mismatch buses, the partition row (y 38.88 to 168.48) with the groups
at x 20.304, 185.760, 351.216 and 516.672, and a 27.54 um strip with the
replay buses. The parent's slot is the base outline. In the shrunk revision
the strip from x 786.078 to 805.518 (19.44 um wide, the full 196.02 um high)
belongs to the parent.

Pins
----

The block has 1,384 signal pins, each 24 nm wide and 84 nm deep, at the
outline. West and east pins stand on M4 (horizontal), south and north pins on
M5 (vertical), each centred on a track of its layer (offset 0.012 um, pitch
0.048 um). The parent reaches each pin from outside the outline on the pin's
own layer. No north or south pin lies above or below the compare partition:
the easternmost is at x 673.932 um, so the same pins serve both revisions.
The table is generated from the two abstracts by ``scripts/handoff_tables.py``
(``make handoff_tables``).

.. generated pins: begin

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Count
     - Centres (um)
     - Pitch (um)
   * - west
     - ``rpl0_credit``
     - M4
     - 1
     - y 193.836
     -
   * - west
     - ``rpl0_valid``
     - M4
     - 1
     - y 193.692
     -
   * - west
     - ``rpl0_sop``
     - M4
     - 1
     - y 193.548
     -
   * - west
     - ``rpl0_cfg``
     - M4
     - 1
     - y 193.404
     -
   * - west
     - ``rpl0_data[127:0]``
     - M4
     - 128
     - y 174.972 to 193.26 (bit 0 lowest)
     - 0.144
   * - west
     - ``rpl1_credit``
     - M4
     - 1
     - y 173.964
     -
   * - west
     - ``rpl1_valid``
     - M4
     - 1
     - y 173.82
     -
   * - west
     - ``rpl1_sop``
     - M4
     - 1
     - y 173.676
     -
   * - west
     - ``rpl1_cfg``
     - M4
     - 1
     - y 173.532
     -
   * - west
     - ``rpl1_data[127:0]``
     - M4
     - 128
     - y 155.1 to 173.388 (bit 0 lowest)
     - 0.144
   * - west
     - ``rpl2_credit``
     - M4
     - 1
     - y 154.092
     -
   * - west
     - ``rpl2_valid``
     - M4
     - 1
     - y 153.948
     -
   * - west
     - ``rpl2_sop``
     - M4
     - 1
     - y 153.804
     -
   * - west
     - ``rpl2_cfg``
     - M4
     - 1
     - y 153.66
     -
   * - west
     - ``rpl2_data[127:0]``
     - M4
     - 128
     - y 135.228 to 153.516 (bit 0 lowest)
     - 0.144
   * - west
     - ``rpl3_credit``
     - M4
     - 1
     - y 134.268
     -
   * - west
     - ``rpl3_valid``
     - M4
     - 1
     - y 134.124
     -
   * - west
     - ``rpl3_sop``
     - M4
     - 1
     - y 133.98
     -
   * - west
     - ``rpl3_cfg``
     - M4
     - 1
     - y 133.836
     -
   * - west
     - ``rpl3_data[127:0]``
     - M4
     - 128
     - y 115.356 to 133.644 (bit 0 lowest)
     - 0.144, 2 steps of 0.096 and 0.192
   * - south
     - ``cap0_valid``
     - M5
     - 1
     - x 47.292
     -
   * - south
     - ``cap0_sop``
     - M5
     - 1
     - x 47.484
     -
   * - south
     - ``cap0_data[127:0]``
     - M5
     - 128
     - x 47.676 to 72.06 (bit 0 westmost)
     - 0.192
   * - south
     - ``cap1_valid``
     - M5
     - 1
     - x 212.748
     -
   * - south
     - ``cap1_sop``
     - M5
     - 1
     - x 212.94
     -
   * - south
     - ``cap1_data[127:0]``
     - M5
     - 128
     - x 213.132 to 237.516 (bit 0 westmost)
     - 0.192
   * - south
     - ``clk_cap``
     - M5
     - 1
     - x 347.1
     -
   * - south
     - ``rst_cap_n``
     - M5
     - 1
     - x 348.108
     -
   * - south
     - ``cap2_valid``
     - M5
     - 1
     - x 378.204
     -
   * - south
     - ``cap2_sop``
     - M5
     - 1
     - x 378.396
     -
   * - south
     - ``cap2_data[127:0]``
     - M5
     - 128
     - x 378.588 to 402.972 (bit 0 westmost)
     - 0.192
   * - south
     - ``cap3_valid``
     - M5
     - 1
     - x 543.66
     -
   * - south
     - ``cap3_sop``
     - M5
     - 1
     - x 543.852
     -
   * - south
     - ``cap3_data[127:0]``
     - M5
     - 128
     - x 544.044 to 568.428 (bit 0 westmost)
     - 0.192
   * - north
     - ``scan_in[131:0]``
     - M5
     - 132
     - x 121.308 to 673.548 (bit 0 westmost)
     - varies, at least 0.384
   * - north
     - ``scan_out[131:0]``
     - M5
     - 132
     - x 130.524 to 673.932 (bit 0 westmost)
     - varies, at least 0.384
   * - north
     - ``test_mode``
     - M5
     - 1
     - x 345.084
     -
   * - north
     - ``scan_en``
     - M5
     - 1
     - x 346.092
     -
   * - north
     - ``clk_core``
     - M5
     - 1
     - x 347.1
     -
   * - north
     - ``rst_core_n``
     - M5
     - 1
     - x 348.108
     -
   * - east
     - ``res_ready``
     - M4
     - 1
     - y 55.356
     -
   * - east
     - ``res_data[63:0]``
     - M4
     - 64
     - y 43.068 to 55.164 (bit 0 lowest)
     - 0.192
   * - east
     - ``res_valid``
     - M4
     - 1
     - y 42.876
     -

East pins stand on the east edge of each revision, at x = 805.518 um (base) and 786.078 um (shrunk), at the same heights in both.

.. generated pins: end

Scan pins of a group's chains stand straight above that group's own scan
pins. Those of the compare partition and of the top's own chains stand in a
row just west of the compare partition, ``scan_out[k]`` east of
``scan_in[k]``.

Power
-----

The supply pins are the top's M7 straps, VDD and VSS in pairs:

.. list-table::
   :header-rows: 1

   * - Straps
     - Width (um)
     - Place (um)
     - Base
     - Shrunk
   * - regular pairs, VSS west of VDD with 0.128 um between them
     - 0.544
     - VSS from x 3.808, VDD from x 4.480, every 10.8 um; y 2.151 to 193.869
     - 76 pairs
     - 74 pairs
   * - one more pair over each capture FIFO, at the group pitch of 165.456 um
     - 0.544
     - over the FIFOs at the west end of each group
     - 8 pairs
     - 8 pairs

The parent joins them from M8 through V7 cuts. Each partition's M6 straps
join the top's M7 inside the block. The block's static IR limit is 3% per
rail from its M7 straps to any cell, shared as 1.5% within a partition and
1.5% in the top, and sign-off feeds each rail over the whole length of its
M7 straps. The parent's own drop to the straps comes on top, and its grid
must hold every strap at that supply.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run R27)
     - Base
     - Shrunk
   * - IR drop of the top, VDD / VSS
     - 1.00% / 0.84%
     - 0.86% / 0.84%
   * - IR drop within a partition, worst rail
     - group 0.51%, compare 0.68%
     - group 0.51%, compare 0.64%
   * - power of the block (the sustained runs, TT)
     - 264.7 mW
     - 267.4 mW

Sign-off counts each channel group with the power of its own bench's
sustained run, 35.6 mW at one capture word every cycle, and the rest of the
block with the top's bench at the real capture rate. With the groups at the
top's own run, the block took 247.6 mW (base) and 250.3 mW (shrunk, trial G
of run R26), so the figure above is an upper estimate. The requirements count
1.5 mW for each of the 22 single-port SRAMs (16 in
the groups, 6 in the compare partition) and 2.0 mW for each of the 8
two-clock FIFO register files, 49 mW of macro power in all.

Routing over the block
----------------------

The abstract blocks M1 to M7 over the whole outline, so the parent routes
over the block on M8 and M9 only, in both revisions. The block has no wire
or pin above M7. In the shrunk revision every layer is free in the strip
east of x 786.078.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift mode
   * - core
     - ``clk_core`` (north)
     - 941 ps
     - 10 ns
   * - capture
     - ``clk_cap`` (south)
     - 1111 ps, asynchronous to core
     - 10 ns

Both clocks have 28 ps of setup and 8 ps of hold uncertainty, and every
level is timed with 5% OCV, at SS for setup and at FF for hold. Each clock
pin feeds the block's own tree, which reaches registers in the top and in
every partition. The table gives the insertion delay that the models carry
(their fastest and slowest sink) and the budget reference: the mean clock
arrival at the top's own registers, early and late, against which every
port budget counts. The table is generated by ``scripts/handoff_tables.py``
from the models and from flat timing of the routed hierarchy (``make
handoff_correlation``), which does not time the typical corner; the figures
are those of run R27.

.. generated clocks: begin

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Clock
     - Insertion in the model (ps)
     - Budget reference, early / late (ps)
   * - base
     - SS
     - ``clk_core``
     - 394.6 to 459.7
     - 421.2 / 487.3
   * - base
     - SS
     - ``clk_cap``
     - 285.9 to 323.1
     - 295.2 / 340.8
   * - base
     - FF
     - ``clk_core``
     - 213.3 to 282.3
     - 237.1 / 272.8
   * - base
     - FF
     - ``clk_cap``
     - 160.1 to 180.7
     - 161.2 / 185.7
   * - base
     - TT
     - ``clk_core``
     - 279.9 to 349.1
     - not timed
   * - base
     - TT
     - ``clk_cap``
     - 206.4 to 232.4
     - not timed
   * - shrunk
     - SS
     - ``clk_core``
     - 395.6 to 468.8
     - 429.1 / 492.0
   * - shrunk
     - SS
     - ``clk_cap``
     - 242.9 to 268.1
     - 244.9 / 283.6
   * - shrunk
     - FF
     - ``clk_core``
     - 213.6 to 286.0
     - 239.9 / 274.9
   * - shrunk
     - FF
     - ``clk_cap``
     - 136.8 to 153.9
     - 140.2 / 161.7
   * - shrunk
     - TT
     - ``clk_core``
     - 280.3 to 354.6
     - not timed
   * - shrunk
     - TT
     - ``clk_cap``
     - 178.7 to 193.7
     - not timed

.. generated clocks: end

The budgets split each path at a pin between the parent and the block. An
input delay is the time that the parent may take from the budget reference
of the launching edge to the pin, and an output delay is the time that the
parent needs after the pin before the budget reference of the capturing
edge. The parent therefore balances its interface registers to the budget
reference, which lies about 600 ps after the edge at ``clk_core`` at SS.

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins
     - Clock
     - Functional mode, max / min (ps)
     - Scan shift mode, max / min (ps)
   * - west, replay links
     - ``rplG_valid``, ``rplG_data``, ``rplG_sop``, ``rplG_cfg``
     - core
     - input 425 / 0
     - input 4000 / 0
   * - west, credits
     - ``rplG_credit``
     - core
     - output 470 / 0
     - output 4000 / 0
   * - south, capture streams
     - ``capG_valid``, ``capG_data``, ``capG_sop``
     - capture
     - input 445 / 0
     - input 4000 / 0
   * - east, results stream
     - ``res_valid``, ``res_data``
     - core
     - output 470 / 0
     - output 4000 / 0
   * - east, ready
     - ``res_ready``
     - core
     - input 470 / 0
     - input 4000 / 0
   * - north, test inputs
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[127]``
     - core
     - input 425 / 0, setup not timed
     - input 4000 / 0
   * - north, scan outputs
     - ``scan_out[0]`` to ``scan_out[127]``
     - core
     - output 470 / 0, setup not timed
     - output 4000 / 0
   * - north, capture chains
     - ``scan_in[128]`` to ``scan_in[131]``, ``scan_out[128]`` to ``scan_out[131]``
     - capture
     - input 425 / 0, output 470 / 0, setup not timed
     - 4000 / 0 both ways
   * - resets
     - ``rst_core_n`` (north), ``rst_cap_n`` (south)
     - core, capture
     - input 425 / 0, and every path from the pin within 1882 ps
     - input 4000 / 0, and every path from the pin within 10000 ps

The results stream has the least room: ``res_ready`` and ``res_data`` run
straight into the compare partition's registers, which share the 941 ps with
the parent at 470 ps each side.

Using the models
~~~~~~~~~~~~~~~~

Each model stands for the whole block at one corner and mode, written from
the routed top with the partitions' own timing models and the top's SPEF, and
with no driving cell on the pins. Four rules follow from the way they were
written:

* The parent derates the model's delays with its own OCV, 5% as ours. The
  models' setup and hold arcs already hold our derate, and their
  clock-to-output arcs hold none; a plain ``set_timing_derate -early 0.95
  -late 1.05`` touches delays and not checks, so it gives both what flat
  timing gives. Without it the outputs read 36 to 45 ps better than flat
  timing at SS.
* The reset pins need the bound of the table above. The models keep no path
  exception and check a reset pin's recovery at the next edge of either
  clock, which no reset path meets.
* In the functional mode ``scan_en`` and ``test_mode`` are held at 0, so the
  functional models have no arcs at them, and the scan inputs and outputs
  have hold arcs only. The shift models time them.
* The typical models are written like the others and have not been compared
  with flat timing.

``make handoff_correlation`` places each model in a wrapper, applies at every
port the times that the budgets give in flat timing of all the routed
netlists and SPEF, and compares the two slacks port group by port group
(each bus, each single pin) at SS and FF in both modes, setup and hold. On
the layouts of run R27 it compared 616 groups and checks. Apart from the
resets, the worst slack of every group agreed within 4.7 ps (shrunk,
``scan_in`` setup in shift mode at SS).
Single pins differed by up to 8.4 ps: the scan inputs (``scan_in[105]`` in
the shrunk revision, which runs straight into a partition, where the model
carries the partition's own timing model and its error,
``runs/r15-model-correlation.rst``). The model lumps the wire of a port's
first net into the pin capacitance, so that it reads the parent's driver
slower than flat timing does where that wire is long. The
SRAMs and FIFO register files have a typical view only, which every corner
takes, so slacks and insertion delays that rest on them are estimates.

Resets
------

``rst_core_n`` and ``rst_cap_n`` are active low and asserted asynchronously,
and each is released through synchronizers inside the block, so the parent
may release them on any edge. Each must be held low for at least 16 cycles
of both clocks, 18 ns. The interface specification, section Resets, gives
what each does and when the ports accept traffic again.

Test
----

In scan shift both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are
1; in the functional mode both are 0. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, stays in one clock domain and inverts on every flop, as the
interface specification, section Ports of ``ede_top``, states.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops
     - Length
   * - 0 to 95, 24 a group
     - channel groups
     - core
     - 7,664 a group
     - 319 or 320
   * - 96 to 115
     - compare partition
     - core
     - 6,634
     - 331 or 332
   * - 116 to 131
     - top
     - core (116 to 127), capture (128 to 131)
     - 4,990
     - at most 318

The chain lengths are those of the routed layouts of run R27
(``make scan_chains``, ``make check_targets``); the shrunk compare partition
keeps the base chains.

The late change
---------------

The shrunk revision keeps the netlists, the constraints and the channel
groups' databases. Only the compare partition and the top are laid out again.

.. list-table::
   :header-rows: 1

   * - What
     - Base
     - Shrunk
   * - outline
     - 805.518 x 196.020 um
     - 786.078 x 196.020 um
   * - west, south and north pins
     - as tabled
     - the same places
   * - east pins
     - x 805.518 um
     - x 786.078 um, same heights and order
   * - M7 strap pairs
     - 76 regular
     - 74 regular
   * - compare partition
     - 118.368 um wide, at 47%
     - 98.928 um wide, at 56%
   * - timing models, SDC, SPEF, GDS
     - base files
     - new files; the channel groups' parts are unchanged

When the parent takes the shrunk revision it must check again: its routes
to the east pins, which end 19.44 um further west; its timing at the east
pins with the shrunk models, since the results stream has the least margin;
its power grid over the strip, where the block has no straps any more; and
its DRC, LVS and IR drop with the new GDS. The west, south and north
connections and the channel groups' layout carry over.

Checks of the late change
~~~~~~~~~~~~~~~~~~~~~~~~~

``make exit_checks`` runs the two checks of our own, on the hand-off files:

* the ``ede_group`` cell of both merged GDS files, flattened and compared
  layer by layer, with its pin labels (``scripts/handoff_same_cell.py``);
* each revision's abstract placed in the base outline
  (``scripts/handoff_parent_fit.py``): same height and west edge, west,
  south and north pins in the same places, east pins at the same heights and
  in the same order on the new edge, every signal pin on its edge's layer
  and track, supply pins on M7, and no obstruction outside the outline or
  above M7. It states the freed strip's place and width.

The other exit criteria have checks of their own: sign-off's frozen check
of the shrunk levels and ``make equiv_final`` for the netlists, ``make
top-pins`` for the pins of the placed layouts, and the sustained run of the
bench for the word rate, the FIFOs and the parity bound.

Limitations
-----------

* The kit has no layout for its SRAMs and register files: their cells in the
  GDS are empty, and the parent's DRC, LVS and fill see them as their LEF
  abstracts only.
* In the abstract the clock pins are marked ``USE SIGNAL``; the timing models
  mark them as clocks.
* The M7 obstruction covers the M7 supply pins; the parent's grid connects
  to them from above.
