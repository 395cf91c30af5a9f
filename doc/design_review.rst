Design review record
====================

The plan was reviewed before design work against the requirements alone, and
a second review of the plan followed. Each row gives the failing case that was
shown, its severity, the fix that the specification now carries, and the test
or run that covers it. The bench runs are those of the top's bench
(``tb/ede_tb.sv``) and, where marked "group", of the channel group's own bench
at its ports (``tb/ede_group_tb.sv``). The verification plan describes both.

At the last recorded sign-off runs (``runs/r13-top-signoff.rst``) every run of
the top's bench named below passed on the RTL and on the synthesized netlists,
with the parity-bound assertion live, and the sustained run gave 1000 words
per 1000 cycles with no FIFO overflow. The group bench's runs named below
passed on the group's RTL and netlists in run R23. The strip cuts of DR-7 and
DR-8 were measured at the routed top's global route
(``runs/r12-top-grid-and-eco.rst``, run D) with no overflow. The pin
comparison between revisions (DR-15) passes on the placed layouts of both
revisions (``runs/r14-shrunk-revision.rst``). DR-13's saturation is reached by
the bench's ``saturation`` run, which preloads bins of the histogram macro's
model near the top, on the RTL only (see the verification plan, section
Checkers inside the block).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the replay buffer full, credits came back one per freed word at the capture pace, so codeword k+4 arrived spread over about 150 cycles and its parity was ready after 171 cycles (197 with spare words), against 160.
     - serious
     - Credits return in whole replay units; the partner starts a unit only when it holds enough credits and sends it in consecutive cycles.
     - ``workload`` with the parity-bound assertion; ``spare``; group: the credit check of every run, ``limits`` (full buffer with zero credits)
   * - DR-2
     - An H-table packet followed at once by page 0 on all links applied after about 260 cycles through a shared decoder, while column 127 of codeword 0 was read at cycle 198.
     - serious
     - One decoder per link; group writes travel in their word's slot on the group's replay bus; the page format travels with the page in a descriptor queue; histogram commands travel as markers in the mismatch stream.
     - ``config``; group ``config``, ``limits`` (all 16 page-queue entries)
   * - DR-3
     - Four 65-word packets arriving together left about 195 words waiting in a shared decoder with no bounded queue.
     - serious
     - Per-link decoding at link rate, so no configuration word waits.
     - ``config`` (all four links in the same cycles)
   * - DR-4
     - In the snapshot cycle, the terms of the next codeword's word 0 went into the old sums and its rows were then marked empty.
     - serious
     - Rows that the incoming word hits are loaded with its terms; only the others are marked empty.
     - ``config`` (H tables whose column 0 hits rows that no later column hits), every run with back-to-back codewords; group ``config``
   * - DR-5
     - A capture reset in mid-page shifted the rest of the page by the dropped words; a lost start of page paired capture page k with replay page k-1 for good; a word could be taken at a pin and dropped before the FIFO.
     - serious
     - Gap markers in the FIFO, abort and resync rules, and one release signal for the capture input registers and the FIFO write side.
     - ``cap_reset``, ``lost_sop``, ``both_resets``; group ``abort``
   * - DR-6
     - After a core reset the engine granted 512 credits while the partner still held 412.
     - serious
     - rst_core_n zeroes the partner's count (interface rule); credits start a stated time after release; a word into a full buffer is dropped, counted and flagged.
     - ``core_reset``; group ``core_reset``, ``limits`` (overflow by one word and by a codeword)
   * - DR-7
     - The FIFO macros block M1 to M4, and a 32 um south strip gave about 350 tracks for at least 387 bits.
     - serious
     - FIFO pairs at each group's west end, mismatch pins east of them, strip of 42 um.
     - first global route of the top
   * - DR-8
     - A separate configuration bus brought the north strip's worst cut to about 600 bits.
     - serious
     - Configuration travels on the replay buses; about 536 bits remain.
     - first global route of the top
   * - DR-9
     - Capture delivers 847 words per 1,000 core cycles, so no port-level rate could show one word a cycle.
     - serious
     - Status records carry words compared and waiting cycles; the figure is words over words plus waits for the slowest group.
     - ``workload``; group ``workload``, and the status records of every group run with their waiting cycles
   * - DR-10
     - Giving writes priority on the parity store stalled the comparator up to R/2 cycles; giving reads priority cost the bound up to 10 cycles.
     - minor
     - Reads first; the bound's budget includes the held writes.
     - ``workload``, parity-bound assertion; group ``capture`` (pages that wait for their parity in every slot)
   * - DR-11
     - A gated register took its synchronous reset only while its gate was open.
     - minor
     - Reset is ORed into every gate's enable.
     - ``core_reset``; group ``core_reset`` (resets at user words 2, 70 and 127 and during the parity write-back)
   * - DR-12
     - With ready registered on both sides, up to four beats were in flight when res_ready fell.
     - minor
     - A skid buffer as deep as the round trip. ``res_ready`` reaches only the select of the output registers' next value, so the round trip is one cycle and a one-record skid serves.
     - ``stall``
   * - DR-13
     - Bin 0 wrapped after about 690 s at full rate.
     - minor
     - Bins saturate.
     - model self-test, ``saturation`` (RTL)
   * - DR-14
     - The fail count reaches 18,944 at R = 20, not 18,432.
     - minor
     - Corrected; still 15 bits.
     - specification
   * - DR-15
     - Clock pins at the middle of an edge moved in the shrunk revision.
     - minor
     - Every north and south pin at fixed coordinates.
     - pin comparison between revisions
   * - DR-16
     - A row costs about 650 cells, not 500, and hold and repair buffers add about 3,000.
     - minor
     - R is chosen against the expected placed count.
     - first synthesis and placement of the group
   * - DR-17
     - A 128 um partition row gave an aspect ratio of about 3.6.
     - minor
     - A row of about 112 um.
     - floorplan check
   * - DR-18
     - A skid that wrote its held words in order overflowed at the capture pace during a back-to-back fill.
     - minor
     - It writes whichever held word is in the free bank.
     - ``workload`` replay fill; group ``config`` (a command between every two units with capture pauses)
   * - DR-19
     - Pin counts were off (528 west pins, 521 parity-store pins).
     - minor
     - Corrected.
     - specification

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The snapshot waited for the next codeword's word 0, so with spare words after a codeword parity came 32 cycles late (180 against 160), and the last codeword of a read never got parity.
     - serious
     - The snapshot is taken in the cycle after column 127 accumulates, whatever follows.
     - ``spare`` (N = 1, S = 32, and the last page of a read); group ``spare``
   * - SR-2
     - With N = 1 and S = 32, sending after every credit split codeword 5 over about 246 cycles, so parity came after about 267.
     - serious
     - The partner starts a codeword only when it holds 128 credits and sends it without a break (interface rule 2).
     - ``workload`` and ``spare`` with S = 32
   * - SR-3
     - With the buffer full and the capture page cut short, the group returned no credits, and a resync needed one.
     - serious
     - Configuration packets take no credit, and a resync aborts a page in comparison.
     - ``resync_stuck``; group ``abort`` (a page cut short and aborted by a resync)
   * - SR-4
     - A gap bit on the first word after a write-side reset aborted the first good page after a resync, and the bit could not tell a loss before the resync from one after it.
     - serious
     - The gap is a FIFO entry of its own written at the first chance; the group starts in wait after a core reset; any gap read after the resync aborts.
     - ``cap_reset``, ``both_resets``, ``lost_sop``; group ``abort``
   * - SR-5
     - Failing bits in spare words had no defined place in the results.
     - serious
     - A page's spare words form a unit with its own fail record, flagged spare, and leave the histogram alone.
     - ``spare``; group ``spare``
   * - SR-6
     - During a stalled dump, a codeword after the command landed in the old or the new histogram depending on its fail count.
     - serious
     - Codeword updates wait until the dump has finished.
     - ``stall`` (dump under a results stall)

Review of the top's clock plan
------------------------------

The designed clock structure of the tops (specification, section Clock plan)
replaced the tree builder's own tree for release 1.2. Its plan was reviewed
against the requirements alone before the structure was built into the
release flow. The figures in Covered by are those of run R26.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - 80 ps at SS does not keep register clock pins within 60 ps at TT: at the plan's ratio of 1.185 it allows 67.5 ps there.
     - serious
     - The plan no longer claims it. The register pins at TT are held by sign-off's own clock check; the 80 ps bound stands for every tree pin, and the ECO aims its clock step at 70 ps on register pins.
     - sign-off ``clocks`` on both tops; ``make clock_slew``
   * - CR-2
     - The budget table's pin arrivals did not fit the stated register arrivals, the range was derived for the base revision only, and the compare node's own south tap could be later than the compare partition.
     - serious
     - The budgets are the routed figures of both revisions, and the range is derived from the latest item of either, taps of the end nodes included.
     - ``make clock_report`` insertion row at SS, both tops
   * - CR-3
     - Alignment, estimate error and a cluster's spread could put a port register 33 ps from the mean, over the 30 ps target; sign-off's window was stated two ways.
     - minor
     - Sign-off's window is stated once (5% of the period each way: 47 ps for ``clk_core``, 56 ps for ``clk_cap``); the project's 30 ps target is measured at every corner and mode.
     - ``make clock_report`` port-register rows
   * - CR-4
     - The ECO's skew aim of 60 ps cannot move registers that sit 54 ps early as a group.
     - serious
     - Port registers are placed by the alignment on cluster means at the tree stage, and measured against the mean at every corner after routing; the ECO's step is described as what it is, an evening of skew.
     - ``make clock_report`` port-register rows
   * - CR-5
     - The skew budget's parts summed to 64 ps, not 55, and left out OCV and per-item errors.
     - minor
     - The budget is given per item around the target, and the targets are stated as nominal arrivals (midway between early and late); OCV is carried by the timing budgets that sign-off checks.
     - ``make clock_report`` skew row; sign-off ``slack``
   * - CR-6
     - The top's 100 ps share of the results stream left out OCV on the spine (about 23 ps) and put the compare partition's alignment at 10 ps where the plan's own parts give 28.5 ps.
     - minor
     - The share is recomputed with both, which leaves about 22 ps of margin; the partition uses about 220 of its 343 ps.
     - sign-off ``slack`` at ``res_*``
   * - CR-7
     - ``make clock_report`` would read the SS insertion range at FF and the port window only at SS.
     - minor
     - Insertion and skew are read at SS, the port window at every corner, in both modes.
     - ``make clock_report``
   * - CR-8
     - Shift hold does not depend on the period, and scan hops between clusters need padding.
     - minor
     - Stated: the flow times hold with ``scan_en`` free, so the ECO's fast session pads shift hops, and sign-off checks shift mode at FF. The capture-domain chains (128 to 131) hold only ``clk_cap`` flops.
     - sign-off ``slack`` in shift mode; ``make scan_sim``
   * - CR-9
     - FF skew has no bound.
     - minor
     - None: hold is repaired and checked at FF against the real arrivals; the FF skew is measured and listed.
     - ``make clock_report``; sign-off ``slack`` at FF
   * - CR-10
     - Halving M6 and M7 resistance prices every wire on those layers, not only the spine's.
     - minor
     - The values are restored before any repair; the halving only serves the alignment's clock arrivals, and its error on the taps is measured.
     - ``make clock_diagnosis``
   * - CR-11
     - The hold cost per input bit left out the register's offset from the reference.
     - minor
     - Corrected.
     - specification
   * - CR-12
     - Tap count, merge direction, node spacing, the compare insertion and the trim of pins without delay buffers were stated wrongly or not at all.
     - minor
     - Corrected; a pin without delay buffers has no trim, and its residual is stated.
     - specification

Review of the spare cells and the metal-only change
---------------------------------------------------

The spare-cell plan and the method of the late functional change
(specification, sections Spare cells and Late functional change) were
reviewed for release 1.3 by a reviewer with no part in them, against the
requirements, the scripts and the first layouts with spares and with the
change. The review read both revisions, the change near the compare
partition's SRAMs and at its far end, and FF hold on the new paths. The
figures in Covered by are those of runs R29 and R30.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The shrunk revision's first change overloaded an ``AND5x1`` with 16 loads: 56 pins over the slew limit (435 ps against 320 ps) and whole-design setup from +52.6 to +3.6 ps, while the stage passed, since it timed only paths through new or rewired pins.
     - serious
     - The ECO script times the whole design at SS and FF before and after, and fails on a slew, capacitance or fanout violation, a negative slack, or a fall of over 3 ps in setup at SS or hold at FF. The old patch fed through it fails (50 pins over the slew limit).
     - ``make eco`` whole-design table; sign-off ``electrical`` and ``slack`` on both changed partitions
   * - SR-2
     - The derivation moved the loads of repair buffers one by one (26 spares and 286 rewired pins in the shrunk revision, against 12 and 60 in the base).
     - serious
     - Buffer and inverter trees are fed at their root where every load wants the same signal, and no base net gains more than four loads. Both revisions now take 12 spares and 60 rewired pins.
     - ``make eco`` patch summaries
   * - SR-3
     - The shrunk partition's pitch was set after the change was known, the 1% rule was not derived from a change size, and the frozen base was not named.
     - serious
     - One rule for both revisions: the pitch follows from the reach, a cluster holds a lane's share of such a change, and the share of cells follows (1.0 to 1.9%). The spare-cell base is named as the frozen base of later changes; the reach of the spares still free is reported after a change.
     - specification, section Spare cells; ``make spare_report``
   * - SR-4
     - A change at an SRAM input, a clock-gate enable or an output cannot be made, and SRAM inputs need about 50 ps of hold padding.
     - serious
     - Not mended: stated as a limit of the method. The SRAM pins lie within 16 to 29 um of a spare of each type.
     - specification, section Late functional change
   * - SR-5
     - The plan put the cost of the reach at about 10 ps; a spare 62 um away cost 81.6 ps on an x1 driver.
     - minor
     - The plan budgets a detour of twice the reach at about 1 ps a micron, and the new gates of the change lie within 34.2 um of the middle of their pins.
     - specification; ``make eco`` report
   * - SR-6
     - New paths were checked at 0 ps, without the project's ECO aims.
     - minor
     - The new paths keep 40 ps of setup and 12 ps of hold at FF (5 ps at SS), with repair by spare buffers and gate moves; none was needed.
     - ``make eco`` report
   * - SR-7
     - The spare flop cannot be used by the derivation, and the plan for its clock was unsafe.
     - minor
     - Its clock must come from a leaf of the tree behind the same clock gate as its neighbours, and it joins no scan chain; the derivation not using it is a stated limit.
     - specification
   * - SR-8
     - The mix did not match the logic: no ``AO22``, ``OAI22`` or three-input gate, one ``AND2`` of each drive against 12 to 26 taken.
     - minor
     - The cluster holds 23 cells: ``NAND3``, ``AO22`` and ``OAI22`` added, ``AND2x2`` and ``OR2x2`` twice. The mapper uses them and makes a constant from a spare with tied inputs.
     - specification; ``make spare_report``
   * - SR-9
     - The reach check named a set that no longer existed, and the plan gave bounds instead of measured figures.
     - minor
     - ``LAYOUT_SET=spares``; the measured reach is in the plan's table.
     - ``make spare_report LAYOUT_SET=spares``
   * - SR-10
     - The change had no sign-off run, no scan flush and no record.
     - minor
     - The change's configurations, scan flushes and equivalence of both revisions are part of ``make signoff``.
     - runs R29, R30
   * - SR-11
     - The spare-cell base and the release had two histogram rules under one release name.
     - minor
     - The spare-cell base is named as such, is not handed off, and the interface specification says which rule each counts by.
     - interface specification; release notes
   * - SR-12
     - The derivation's limits were not written down.
     - minor
     - Listed in the plan.
     - specification
   * - SR-13
     - The tie cells and tie nets were not dont_touch.
     - minor
     - Both are marked; the ECO lifts the mark on a tie net only while it edits it.
     - ``flow/common/spares.tcl``
   * - SR-14
     - The masks that the change needs were not stated.
     - minor
     - Stated: every metal and via mask from M2 up (the change wrote M2 to M6 and V1 to V5).
     - specification
   * - SR-15
     - The spares' area and power were not stated.
     - minor
     - Area stated a cluster; power at TT against release 1.2 in the release notes (section Release 1.3).
     - specification; release notes
   * - SR-16
     - Some ``XOR2`` arcs are skipped at FF by the timer (STA-1122).
     - minor
     - Not mended: the change used no ``XOR2``; a change that does must check that sign-off reads those arcs.
     - open

Review of the resync and dump-record mends
------------------------------------------

The two mends of release 1.4 (specification, section RTL freeze) were
reviewed against the requirements, the interface specification and the RTL
by a reviewer with no part in them. The review worked resyncs at every place
the documents allow (between pages, between two units of a page in compare,
of a page skipped in wait, in hunt, two in a row, with pages queued ahead),
dumps before and after a resync inside a page, gap markers and capture resets
meeting them, and dumps of one group close together, in simulation with
tests of its own in a copy of both benches.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - Dump packets 1,400 cycles apart on a link reach the compare partition together when the group's comparator lags the link (capture pages held back with the replay buffer full, or a group stuck on a page that the device cut short until the resync). A third dump of a group then waits at the head of its record queue for 512 to 1,024 cycles and records behind it are dropped with ``res_ready`` at 1: 5 lost-record reports with one group and four dumps, 19 with four groups and three dumps, where the histogram's queue of 16 also overflows (``histogram update lost``). Two dumps together lose nothing.
     - serious
     - Release 1.5: a dump sends only the bins that hold codewords, and bin 255, which ends it, and reads only the groups of 16 bins that codewords reached since the last dump, so dumps that arrive together take about 40 cycles each. Dumps take no place in the histogram's update queue (14 entries, each counting the dumps behind its update) nor in the record queue: bins leave only while the record queue is empty (interface specification, section Results stream).
     - the top bench's ``bunched_dumps``, in the sign-off run ``resync_stuck,bunched_dumps``: it fails on release 1.4 with 111 unexpected lost-record reports and 32 lost histogram updates
   * - MR-2
     - A resync that aborts a page in compare lets the first capture word come at n+19, where the documents said n+20 and a margin of 180 cycles.
     - minor
     - Comparator states and the capacities table give n+19 and 181 cycles.
     - the reviewer's ``review_abort_gap`` (18 fails, 19 passes)
   * - MR-3
     - A resync that finds the group in hunt: n+19, stated nowhere.
     - minor
     - Stated in Comparator states and the resync row.
     - the reviewer's ``review_hunt_gap``

Review of the sparse histogram dump
-----------------------------------

The dump of release 1.5 (MR-1) was reviewed against the requirements, the
interface specification and the specification alone, by a reviewer with no
part in it. The review recomputed the bounds of section Results stream (the
longest dump, the codewords and dumps held meanwhile, the record queue and the
page queue) and looked for legal traffic that loses a record or an update,
overflows a counter or breaks the order rules. With ``res_ready`` at 1 it
found none.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HR-1
     - A dump sent as the first packet after a core reset reaches the histogram about 20 cycles after the release, while the clear runs until cycle 256. The documents did not say whether it waits, so bin 255 could report a count from before the reset.
     - minor
     - The dump waits until the clear has ended, as the design does; stated in section Results stream and in the table Where requests meet.
     - the top bench's ``reset_dump`` (run ``core_reset,reset_dump``), which fails on a copy whose dump does not wait
   * - HR-2
     - The bound held only with ``res_ready`` at 1. A stalled stream that leaves the full log one free cycle in five moves each group's bins at one in five cycles, so a 256-bin dump takes about 1,430 cycles and 11 codewords complete, one short of the queue of 12 then planned.
     - minor
     - The update queue has 14 entries; the stall case and its margin of three are derived in the specification and stated in section Results stream.
     - the top bench's ``stalled_dumps`` (run ``stall,stalled_dumps``): a peak of 8 of 14 codewords waiting; it fails with a queue of 7
   * - HR-3
     - If a stall drops bin 255, the fail-memory controller can't tell that its dump has ended until the group's next bin record.
     - minor
     - Not mended: it happens only while records are lost, which a lost-record report shows; stated in section Results stream.
     - interface specification
   * - HR-4
     - The specification's section RTL freeze listed the new dump under the freeze of release 1.4.
     - minor
     - Release 1.5 has its own freeze.
     - specification
   * - HR-5
     - Six sentences still described the old dump or overstated the bound (a dump that reads every bin, a dump number that counts every dump, the reason for rule 5's spacing, and the descriptor queue's room for commands).
     - minor
     - Corrected.
     - interface specification; specification

