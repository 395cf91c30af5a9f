Verification
============

We verify Maewo-EDE at its top level, through the ports of ``ede_top``, and
the channel group also at its own ports. Two pieces were written from the
interface specification, not from the RTL: a Python reference model
(``model/ede_model.py``) and a self-checking testbench (``tb/ede_tb.sv`` with
its package ``tb/ede_tb_pkg.sv``). The channel group has a bench of its own,
written from the specification's port contract of the group (section Bench of
the channel group), and the compare partition has none. The top's bench runs
in Verilator (``--binary --timing``) and in the simulator, and uses no DPI and
writes no files. A second build of the same bench adds checkers on the buses
between the partitions (section Checkers inside the block). It runs on the RTL
only.

Reference model
---------------

The model encodes a codeword with a given H table exactly as the interface
specification (section The code) defines it, and follows one group through a
scenario in link order: H-table and format packets, resyncs, dumps, core
resets and pages with their bit errors and the way each page ends (clean, no
start of page, misplaced start of page, cut short by the device). It lists the
fail, page status and histogram bin records that the group must send.

The model takes R, the number of accumulator rows, from ``--rows`` (12 when
it is not given). ``python3 model/ede_model.py --selftest`` checks it against
cases worked by hand: rotation direction, the dual-diagonal chain of parity
words, cancelling terms, invalid fields, the record layouts, an aborted and a
skipped page, the bin of each fail count on both sides of the bin boundaries,
saturation, and the dump number, all at R = 16, and
the row numbering, the invalid row field 3 and the codeword length at R = 12.
``--rows 12 --write-cases tests/cases`` writes the bench's inputs, each with a
first line naming that command:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kat_htable.hex``, ``kat_user.hex``
     - known answer: a table of five columns and a codeword with five nonzero user words
   * - ``kat_parity_r12.hex``, ``kat_parity_r16.hex``, ``kat_parity_r20.hex``
     - the known answer's parity words at R = 12, 16 and 20 (row field 3 is invalid at R = 12, so the three differ)
   * - ``htable_dr4.hex``
     - column 0 hits one row in each quarter that no later column hits
   * - ``htable_dense.hex``
     - four terms in every column
   * - ``htable_sparse.hex``
     - the top row of each quarter gets no term; fields made invalid by a clear valid bit or a row of 3 or above, and junk in the ignored bits

The tables are drawn for R = 12 and use rows 0 to 2 of each quarter. They are
valid codes at R = 16 and 20 as well, where the rows above 2 get no term,
except that the fields of ``htable_sparse.hex`` with a row below R/4 but above
2 become valid terms there.

The model leaves out two things. The wait field of a status record depends on
timing, so it is predicted as zero. Lost records (a full fail log) are outside
it, since it assumes that the results stream drains.

Testbench
---------

The bench takes R from ``ede_pkg::ROWS``. That constant is the only thing it
imports from the design's package, and it picks the known answer's parity file
of that R. The bench drives ``clk_core`` at 941 ps and ``clk_cap`` at 1111 ps. A run can
set the core period with ``+period_ns=X``. A period above 941 ps stretches the
capture clock in proportion, because at a slower core the capture streams
would outrun the comparator and every sustained run would overflow. Every
input is driven with nonblocking assignments on its clock's rising edge, and
inputs that are not valid carry random data.

Each group has three models:

* A **link partner** that keeps the credit rules of the interface
  specification (section Replay links). It zeroes its count while
  ``rst_core_n`` is low, starts a codeword only with 128 credits and the spare
  words only with S, sends each unit in consecutive cycles, and sends packets
  only between units. Packets can be pinned to a clock edge after a reset,
  held, or made to wait until the capture stream has been idle for 200 cycles
  (the resync rule). The partner never holds more than 512 credits.
* A **capture device** that sends each capture page in page order at
  900 MHz. A page starts at the earliest 24 core cycles after its first replay
  word and 210 cycles after the resync before it. A page can be cut short,
  held, pinned to a clk_cap edge, or have its start of page moved, and a
  stream can be made idle at one clk_cap edge after a reset.
* A **scoreboard** that holds the group's state as the link's word order sets
  it: the H table, the format in force, the page and dump numbers, the
  histogram, and whether the comparator is live (after a resync) or waiting
  (after an error or a core reset).

A test builds pages unit by unit, so packets can go between codewords. Each
codeword is encoded by the bench's own encoder with the table in force when the
codeword is built. The encoder is checked against the known answer from
``tests/cases`` before any traffic. Bit errors are injected per unit: none, a
few bits, up to 80, 200 to 320, or three pairs of neighbouring inverted words
(mostly 768 bits). The expected records
are appended to the group's queue as the page is built:

* a fail record for each finished unit with failing bits, with the failing
  count and the first failing bit (lowest bit of the first failing word);
* a histogram update for each finished codeword, never for a spare unit or an
  aborted codeword;
* a status record, with the flags that the page's end gives, and the words
  compared as an exact value or as a window where timing sets it (a capture
  reset or a FIFO overflow);
* a bin record for each bin of the histogram since the last dump that holds a
  codeword, and one for bin 255 in every case, at each dump.

A unit is finished when it ends before the earliest point at which the page can
stop. The bench refuses a window that holds a unit boundary, so no expected
record depends on timing.

The results monitor drives ``res_ready`` in one of four patterns (always
high, random, toggling every cycle, or long low stretches with short high
ones). It checks that ``res_data`` and ``res_valid`` hold while a record waits,
and compares each record with the records due for its group. Each group
keeps two queues: its bin records in dump order, and every other record in
event order, and each bin carries the number of other records that must have
left before it. A record must be the head of one of the two queues, and a bin
may leave only once those records have, which is the interface
specification's order rule: records of events after a dump may come between
its bins, and nothing else moves. Groups interleave freely. Status records are
compared in every field but the wait count, which is summed for the throughput
figure. A record that nobody expects is an error, and so is a lost-record
report outside the run that provokes one. In that run a report of n lost
records is matched against every split of the n between the two queues that
the rule allows, and later records decide which split it was, so every record
that does come must still be one that is due, and at the end the delivered
and the lost records of each group must add up to exactly those that the
pages gave. This is the rule that a lost record stands in place of the
records it counts, which holds while no record finds its group's queue of
eight full, and no run lets one do so. The model's ``check_order`` applies the
same rule to a captured record list.

Reset rules are checked at the ports on every reset. Clock edges are counted
from the first rising edge after the reset rises. An input is "at edge k" when
that edge samples it. A credit is "granted at edge k" when the partner samples
it at that edge. The simulation has no delay on the reset paths, so every
synchronizer takes the release at the first edge and the ports open at the
earliest edge of the interface specification's ranges (8 for ``clk_core``, 12
for ``clk_cap``); the later edges that the ranges allow are not simulated.

.. list-table::
   :header-rows: 1

   * - Check
     - Edge
   * - no credit and ``res_valid`` low while ``rst_core_n`` is low
     - from the 8th clk_core edge after it falls
   * - no credit after ``rst_core_n`` rises
     - clk_core edges 1 to 7
   * - a packet at edge 7 is ignored, one at edge 8 is taken
     - clk_core
   * - 512 credits granted
     - by clk_core edge 600
   * - a capture start of page is taken
     - 12th clk_cap edge after the later reset rises

The design's own assertions are switched off at time 0 (``$assertoff``) and on
again 20 core cycles after the power-up reset is released (``$asserton``).
Before the reset has reached the partitions, the registers hold Verilator's
random start state or the simulator's unknowns, and several assertions fire on
them at the first edges. Every later reset runs with the assertions on. An
assertion that fails after that fails the run through its ``$error``, although
the bench's last line can then still read ``BENCH PASS``.

A run ends when every queue is empty. At the end every expected record must
have come, all stimulus must have been sent, and each partner must again hold
exactly 512 credits, so any credit that the engine lost or granted twice shows.
A phase that does not drain within 60,000 core cycles, or a run that passes
400 us, stops with a watchdog error. Every mismatch raises ``$error``, and
the run's last line is ``BENCH PASS`` or ``BENCH FAIL``. Verilator stops at the
first ``$error`` unless the run is given ``+verilator+error+limit+N``, so the
bench prints ``BENCH FAIL`` before its first error too. ``+verbose`` lists
every fail and status record as it is checked.

Checkers inside the block
-------------------------

The ports of ``ede_top`` can't show everything that the partitions exchange.
An abort marker that the comparator sends with no unit in progress, for
example, closes nothing in the compare partition, so no record changes. We
therefore check the buses between the partitions as well. The checkers are in
``tb/ede_tb_inner.svh``, which ``tb/ede_tb.sv`` includes when
``EDE_INNER_CHECKS`` is defined. They read the groups' ports, the compare
partition's inputs and one histogram macro by hierarchical name. Those names
exist only in the RTL, and the sign-off command keeps the design's own bench
from reaching inside the design, because that bench also runs on the
netlists. So the checkers run as an extra bench of the channel group's
sign-off configuration (``[[extra_bench]]`` in ``signoff/ede_group.toml``, with
the define). That bench counts for coverage and mutants of the channel group,
on the RTL, and is not run on netlists, at the top's level or at a release.
The inner buses' encodings are taken from ``rtl/ede_pkg.sv``, which the
interface specification names for them. Every expectation is the one that the
scoreboard already builds from the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bus
     - Check
   * - replay bus, pins to each group
     - Every word sampled at the west pins is on the group's replay bus exactly 4 clk_core edges later (the specification's four registers). A page word keeps its start of page and data, and a known packet arrives as its command with its fields: column and entry of an H-table write, and N-1 and the effective S (at most 32) of a format. Unknown packets, words sampled while ``rst_core_n`` is low and packets sampled before the 8th edge after it rises never reach the group. A word on its way when a reset falls is not judged.
   * - credits, each group to its pin
     - Each credit pulse of a group appears at its ``rplG_credit`` pin exactly 3 edges later, and no other pulse does.
   * - mismatch bus, each group to the compare partition
     - Valid, kind and data at the compare partition's input are the group's, exactly 2 edges later.
   * - mismatch stream of each group
     - The stream is compared item by item with the group's expected stream, which the scoreboard builds with the records: every XOR word of every unit in order (the injected error mask of its capture word), the unit's kind (codeword or spare) and its end on its last word, each dump marker in its place, and each page's status record in every field but the wait count. Units that a page's stop window leaves open may come as a prefix or not at all. An abort marker must come exactly when a unit is in progress, and the aborted page's record exactly two cycles after the abort, with nothing between. A completed page's record must leave in the first cycle after its last word that carries no plain word, and only plain words may pass it. The words compared in a record must equal the words that the stream carried for the page. A dump marker never comes inside a unit, and an aborted page's dumps whose place lies after the abort leave after its record. At the end of the run every expected item must have come.

The extra bench runs every test of the design's bench once, and one more,
``saturation``, which needs the histogram's macro:

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - What it does and checks
     - Covers
   * - ``saturation``
     - Packets with unknown opcodes 0 and 9 and a format with S = 50 on every link. After the reset has cleared the histograms, bins 0, 7, 200 and 255 of groups 0 to 3 are loaded with 2^32 - 3 in the macro model, and five one-codeword pages follow on each group with 0, 15, 400 and 510 failing bits, which land in those bins. The dump must show 2^32 - 1 in those bins. Two more such pages and a second dump must show 2 in them, so the dump cleared the full bins.
     - DR-13, section Results stream (saturation), section Replay links (unknown packets)

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - What it does and checks
     - Covers
   * - ``random``
     - Pages with N from 1 to 8 and S from 0 to 32, random formats (some with S above 32), H-table writes between pages, four different tables and then a new random table per group, idle cycles on both streams, 70% ``res_ready``. A second run uses ``+seed=2``.
     - the code, pages, records, order
   * - ``config``
     - All four links in lockstep: a full table, format and resync, then page words in the next cycle; H-table writes and a format packet between the codewords of a page; a dump between two codewords of a page on group 0; tables whose column 0 has private rows; codewords back to back across pages. Last, codeword 1 of a page comes 100 cycles after the last word of codeword 0, so the comparator runs out of replay words inside the page and must wait for the next one to arrive. Then three pages of N = 8, S = 5 per group with one packet between every two units (a rewrite of a table entry with its own value, or the format in force), while the capture streams pause in 15% of their cycles. The replay buffer is then read and written in the same cycles with single-cycle gaps on both sides, so its skid holds words of either bank when a read comes.
     - DR-2, DR-3, DR-4, DR-18
   * - ``core_reset``
     - ``rst_core_n`` alone for 18 ns in codeword 1 of a page. An H-table packet at edge 7 must be ignored and a format packet at edge 8 taken. Credits are checked from zero, then full-rate traffic follows, ending with N = 6, S = 32 pages. Then three more resets while user words of a codeword enter the encoder (after words 2, 70 and 127 of group 0, the other links within a few cycles), each with a format packet at edge 8, a resync and three pages right after, whose parity would show a stale encoder pipeline or a held replay word.
     - DR-6, DR-11, section Resets
   * - ``cap_reset``
     - ``rst_cap_n`` alone for 18 ns in codeword 1 of a three-codeword page on all groups: codeword 0 counts, the page ends on the reset's gap marker, the next page is skipped, and a resync recovers. Streams 0 and 1 are idle at the 12th clk_cap edge and send on every other edge, streams 2 and 3 send on every edge. The reset's marker is written on its own ahead of the first word taken, so the aborted page must show 0 dropped words on every stream. Then a capture reset of a live group with no page, and a capture page whose start of page comes at the 12th clk_cap edge. The marker must send the group to wait with no record, and the page's replay words, sent only after the capture page, must give a skipped page. A resync and two pages follow.
     - DR-5, section Capture streams
   * - ``both_resets``
     - Both resets together at the minimum length, twelve times, with the start swept in steps of 347 ps over about four core cycles from a capture word's write edge while a page is in flight. Each round checks the credit grant, a resync, a compared page and the histogram cleared by the reset. Runs from Verilator's random start state (``+verilator+rand+reset+2``).
     - DR-5, DR-6, section Resets
   * - ``lost_sop``
     - A page with its start of page removed (aborted at word 0, the next page of equal length skipped), a start of page inside codeword 1 and one on the boundary of codeword 1, each followed by a resync. Then four rounds of a 283-word capture page sent before its replay words on all four streams, starting in the same clk_cap cycle, which fills every FIFO: the page ends on a gap marker that carries the count of dropped words. Nothing is read while the page arrives, so in each round the words compared plus the words dropped must be 283, and all four groups must have compared the same number. A page of 141 to 156 words between the rounds moves the FIFO pointers. Then a whole 1152-word page (N = 8, S = 32) is sent before its replay words, so more than 1023 words are dropped before the marker, and the status record must show 1023. Last, twelve one-codeword pages (S = 3) whose capture words start together with their replay words or 12, 30 and 50 core cycles before them, in turn. The comparator then reaches the parity words before they are written, and every record must still be right. Twelve codewords go round every parity slot of the group at R = 12 to 20, so a slot freed with a stale ready flag is met again.
     - DR-5, section Capture streams, section The comparator
   * - ``stall``
     - ``res_ready`` toggling every cycle with most codewords failing, then low for 1500 cycles and high for 40, with a dump on group 1 issued during a low stretch between pages, then low 200 and high 20 during a dump on group 2.
     - DR-12, section Results stream
   * - ``spare``
     - N = 1, S = 32 pages back to back, a format packet with S = 45 (taken as 32), S = 1, bit errors in spare words, and dumps that must not count spare units. The last page has no page after it. With release 1.3's patch, it then checks the histogram's bin boundaries (section Histogram bins from release 1.3).
     - DR-1 (parity bound assertion), spare units, histogram bins
   * - ``lost_records``
     - ``res_ready`` low for 9,000 cycles and high for 300, over about 40,000 cycles, while every codeword and spare unit fails: 130 pages of N = 1, S = 1 on groups 0 to 2 and 45 pages of N = 2, S = 0 on group 3. Each group must lose records and report them (about 90 on groups 0 to 2 and 18 on group 3 at seed 1), the reported counts must match the records that did not come, and a final dump with ``res_ready`` high must show every codeword. Then two rounds, 1,400 cycles apart: two groups dump with ``res_ready`` low, which fills the log, and the other two dump 700 cycles later into the full log. ``res_ready`` then goes high in 20% of the cycles. The bins of the second pair keep coming while the log frees one place at a time, so each lost-record report must come before the next bin delivered and count exactly the bins dropped before it. Each group of the pair must send at least two reports (42 to 52 at seed 1). Groups 2 and 3 lose bins in the first round, groups 0 and 1 in the second. Last, with ``res_ready`` high throughout, all four links send a dump packet in the same cycle, each right behind a page whose records are still queued, followed at once by eight pages with failing bits in every codeword and spare unit and capture pages 0 to 30 cycles behind their replay. At least three pages of each group must end while its bins leave, and no record may be lost. Every codeword of those eight pages has 6 or 7 failing bits, so the updates held during each dump all fall into bin 3 and run back to back after it, and the second dump must report exactly 8 in bin 3; with the histogram's forwarding disabled every group reports 5 or 6 there instead. A second dump 1,400 cycles later and one more page end the run. On the sources before the lane's mend this part lost 18 records in 13 reports; the last bin now leaves 1,367 to 1,395 cycles after the dump packets (seeds 1 to 8).
     - section Results stream (lost records, order)
   * - ``resync_stuck``
     - The device cuts a four-codeword page short at word 300, so the engine holds every credit. The bench checks that the partner holds none, then sends the resync without credits: the page is aborted, the next page is skipped, and traffic recovers. Then the partner breaks the credit rule into a full buffer: the page ends with ``replay_overflow``, and a core reset puts the credits right. Last, the partner breaks the rule by exactly one word: a page of four codewords fills the buffer while its capture page is held, and its single spare word comes without a credit. The page must end with ``replay_overflow``, and the partner must hold 512 credits again once the page is freed, with no reset.
     - section The comparator, section Replay links
   * - ``bunched_dumps`` (run ``resync_stuck,bunched_dumps``)
     - In all four groups with ``res_ready`` high throughout. First every bin of every group gets a codeword (fail counts 0 to 1,023) and all four dump in one cycle, while twelve pages of N = 1, S = 1 captured ahead of their replay complete behind the dump; at least six must end during it. Then a page whose capture is held, 12 dumps 1,405 cycles apart with one page after the first, the capture released 600 cycles after the 11th dump so that the 12th arrives behind the same codeword while the 256-bin dump runs, and 16 pages with 1 to 12 failing bits per codeword captured 0 to 30 cycles behind their replay. Then every bin filled again, a four-codeword page held with no credits left, ten dumps 1,405 cycles apart, the device cutting the page after 300 words, the resync after 212 idle capture cycles (11 dump and resync packets waiting in each group) and 16 pages. Last, a dump on all links in one cycle and one page. No record may be lost and every dump's counts must be exact. On the sources of release 1.4 it lost records in 111 unexpected lost-record reports and 32 histogram updates.
     - design review MR-1, section Results stream, rule 5 of section Replay links
   * - ``stalled_dumps`` (run ``stall,stalled_dumps``)
     - The same 256-bin dumps and backlog with the log full at the start and ``res_ready`` at 1, 1, 1, 1, 0 while they run (about 1,370 cycles), then high: the lost-record reports must account for every record that did not come (about 420 a group in 260 reports), and a dump after the stall must give exact counts.
     - design review HR-2, section Results stream
   * - ``reset_dump`` (run ``core_reset,reset_dump``)
     - Codewords in bins 1, 20, 150 and 255 of every group, a core reset, and a dump as the first packet at edge 8, during the histogram's clear: it must send bin 255 alone with 0 and dump number 0. Then a resync, six pages and a dump with exact counts.
     - design review HR-1, section Results stream
   * - ``dump_overrun`` (run ``spare,dump_overrun``)
     - Outside the link rules on purpose: while every group's 256-bin dump runs, bursts of 32 to 40 dump packets in consecutive link slots with no codeword waiting, then a page, then bursts of 16 to 24 behind its codeword, so that the histogram's limits of 31 and 15 dumps are passed. Each skipped dump must send nothing, use no dump number and count one lost record (6, 3, 7 and 18 in groups 0 to 3), each report must come before any record of a later event and before the long dump's last bin, and the next dump must hold the skipped dump's interval too. Inside the long dumps, where a bin is always waiting at a group's turn, a group's report may not follow its previous report with none of its records between, and every group must show a report one record after the previous one. The design's assertions are off in the burst windows, since ``histogram dump skipped`` fires there as intended.
     - section Results stream (the skip rule)
   * - ``workload``
     - All four capture streams at 900 MHz with no gaps, nine pages back to back per group (N = 8, S = 32 every third page), bit errors, ``res_ready`` always high, about 8,800 capture words per group. No status record may show a gap or a dropped word. Prints ``FIGURE words_per_kcycle N``, 1000 times words compared over words compared plus waiting cycles, for the slowest group. Every expected word is ready before its capture word here (each capture page starts 40 cycles after its replay page), so the run fails when any group's status records show a waiting cycle or the figure is below 1000.
     - DR-1, DR-9, DR-10, DR-18

The parity bound is not visible at the ports. The RTL asserts it in every run.

Results
-------

At the last recorded run (run R34, the whole sign-off of release 1.5), all
twelve runs passed in Verilator on the RTL with R = 12, and the group bench's
eleven. The top bench's runs together take about 9 s, plus about 60 s to
build, and ``lost_records`` and ``resync_stuck,bunched_dumps`` are the
longest at about 2.5 s each. No design assertion fired in any run, except
``histogram dump skipped`` inside the windows of ``dump_overrun`` in which
the bench switches the design's assertions off. The twelve runs also passed
in the simulator. Earlier versions passed at R = 16 too, and ``both_resets`` also
passed from four more Verilator seeds (``+verilator+seed+N``) and in the
simulator from a random two-state start of ``ede_top``.

.. list-table::
   :header-rows: 1

   * - R
     - Passing runs
     - ``words_per_kcycle``
   * - 12
     - 12 of 12
     - 1000

To check that a design assertion still fails a run once it is switched on, we
built a copy of the RTL with the parity bound cut to 60 cycles. Its
``random`` run stops at 251 ns with ``parity of slot 0 not ready within 60
cycles`` and exit status 1 in Verilator, and exits with status 1 and that
message in the simulator. A second copy, whose capture FIFO writes no marker
after a reset, fails ``cap_reset`` at the first reset with fail records of
about 4,000 bits where the aborted pages' status records were due. With that
first reset taken out of the bench, the same copy still fails the second
reset: the page after it is compared and aborted by a FIFO overflow instead
of being skipped.

The newest checks were each seen to fail once on a copy of the RTL with one
fault, built without the design's assertions:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and message
   * - replay buffer full at 516 words instead of 512
     - ``resync_stuck``: the one-word page's status record comes without ``aborted`` and ``replay_overflow``, with 561 words compared
   * - waiting-cycle count inverted
     - ``workload``: ``group 0: 9727 waiting cycles in the sustained run``
   * - FIFO drop count not saturating
     - ``lost_sop``: the 1152-word page shows 58 dropped words (1082 modulo 1024) where 1023 is due
   * - fetch takes a replay word as written when the read pointer equals the written pointer
     - ``config``: in the page whose codeword 1 comes late, codeword 1's fail record shows 448 bits from word 0, where 384 bits from word 33 are due
   * - slot 0 of group 0's replay skid held in every cycle
     - ``config``: at 5588 ns, in the pages with a packet between every two units, group 0's fail record of page 8, codeword 2 shows 72 bits where 3 are due
   * - group 3's lost-record flag never cleared once set
     - ``lost_records``: at 41201 ns, in the first round of dumps into the full log, group 3 delivers bin 30 of dump 1 where bin 28 is due
   * - group 0's lost-record flag never cleared once set
     - ``lost_records``: at 47861 ns, in the second round, group 0 delivers bin 30 of dump 2 where bin 29 is due

The copy with group 0's flag fault kept the design's assertions, and none of
them fired. The check that the partner holds 512 credits again after the
one-word page has not yet been seen to fail, since we built no faulty copy for
it. The check that a group sends at least two lost-record reports during its
dump into the full log in ``lost_records`` was seen to fail on a copy of the
bench that holds ``res_ready`` high there: ``group 2: 0 lost-record reports
during its dump``.

The extra bench of the inner checkers passed all twelve of its runs in
Verilator on the RTL, with no fault in any checker, and its coverage run gave
the same 96.1% of lines and 96.0% of branches as the top's bench without
them. Every inner checker was seen to fail on a copy of the RTL with one
fault. The top's bench without the checkers passed on each copy, except where
the table says otherwise:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and message
   * - ``unit_active`` set after every word, the last one of a unit too
     - ``lost_sop``: at 711 ns, ``group 0 mismatch stream: abort marker with no unit in progress``
   * - five registers from the west pins to each group instead of four
     - ``random``: at 53 ns, ``group 0 replay bus: valid 0 where the pin word packet is due``
   * - four credit registers instead of three
     - ``random``: at 38 ns, ``group 0 credit pin is 0, the group's credit 3 edges earlier was 1``
   * - three mismatch bus registers instead of two
     - ``random``: at 399 ns, ``group 0 mismatch bus``, the group's first word missing at the compare partition two edges later
   * - a completed page's record held while no token waits
     - ``random``: at 1730 ns, ``group 1 mismatch stream: completed page's record held past a free cycle (nothing sent)``; the top's bench without the checkers stops only on its watchdog at 56509 ns, when the last page's record never comes
   * - bits 126 and 127 of every mismatch word swapped
     - ``random``: at 813 ns, ``group 2 mismatch stream: page 1 word 79 is 80000000000000000000000000000000, 40000000000000000000000000000000 due``
   * - an aborted page's record three cycles after the abort instead of two
     - ``lost_sop``: at 2672 ns, ``group 0 mismatch stream: no aborted page's record two cycles after the abort``; the top's bench without the checkers was not run on this copy
   * - histogram bins that wrap instead of saturating
     - ``saturation``: at 1504 ns, group 0 delivers bin 0 of dump 0 with a count of 2 where 4294967295 is due

Bench of the channel group
--------------------------

The channel group has a self-checking bench of its own at its ports,
``tb/ede_group_tb.sv`` with its package ``tb/ede_group_tb_pkg.sv``, written
from the interface specification's section Ports of the channel group. It is
the group's design bench, so sign-off runs it on the RTL and on the group's
synthesized and final netlists. The top's bench with its inner checkers stays
an extra bench of the group on the RTL. The group bench drives one
``ede_group`` with no parameter override, reaches nothing inside it, uses no
DPI and writes no files. From the top's package it takes only the word type,
the random word, the rotation and the size constants, and ``clk_core`` runs
at 941 ps.

Two drivers act at the falling edge of each core cycle. The replay partner
counts its credits from each reset, starts a codeword only with 128 credits
and the spare words only with S, sends each unit in consecutive cycles, and
puts commands only between units or pages. The capture sender puts an item on
the port in cycle n only if ``cap_ready`` was 1 in cycle n-d, where the delay
d (0 to 4) changes only while the port is idle. Either side can be held or
paused, and the partner can break a rule on purpose, for example with a page
word sent without a credit or outside a page. As it builds the stimulus, the
package also builds the mismatch stream that the group must send: every XOR
word (the error mask put on the capture word), every unit end, the abort and
dump markers, and each page's status record.

Checks
~~~~~~

Every output is checked in every cycle once the reset has acted:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Check
   * - ``mis_valid``, ``mis_kind``, ``mis_data``
     - Items in order, with their kind and every data bit. Abort and dump markers carry zero data, a status record is zero above bit 58, and kind 7 never comes. While ``mis_valid`` is 0, kind and data are zero (cycle F2 of a reset excepted). Every status field is exact: page, N, S, words compared and dropped, every flag, and the waiting cycles of every completed page that the skid model covers. A held record must leave in the first free cycle and an aborted page's record exactly 2 cycles after the abort. An XOR word comes at least 3 cycles after its capture word, the first word after hunt exactly 4 cycles after it, aborts 3 cycles and records 5 cycles after their cause unless another item went first.
   * - ``rpl_credit``
     - 0 in cycle 1 and 1 in cycles 2 to 513 after a release. After that the credits granted must stay below a bound set by the earliest cycle in which each unit can be freed, and above one set by the units known to be freed. An outside word's credit comes exactly 3 cycles after its cycle.
   * - ``cap_ready``
     - Equal to an exact model of the skid's occupancy whenever every item in the skid is one that will be compared. That covers over 97% of the cycles in most runs and 58 to 70% in ``limits`` and ``abort``.
   * - every output, in reset
     - ``rpl_credit``, ``cap_ready`` and ``mis_valid`` are 0 from cycle F2, ``mis_kind`` and ``mis_data`` zero from F3.
   * - ``scan_out``
     - Not checked. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Each run has a watchdog of 200 us and a limit of 40,000 cycles for each drain,
and prints ``FIGURE cycles``. A run's last line is ``BENCH PASS`` or ``BENCH
FAIL``, as in the top's bench.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it does and reaches
   * - ``random``
     - Random pages with N from 1 to 8 and S from 0 to 63 (so S above 32 is clamped), four H tables, commands between units including the ignored commands 5 to 7, ``rpl_sop`` set inside pages, ``cap_tag`` 3, replay gaps, capture pauses and a random delay d. A second run uses ``+seed=2``.
   * - ``config``
     - H-table and format writes and a dump between codewords, the table of DR-4, pages back to back, a codeword held back for 100 cycles, one command between every two units while the capture pauses, and the sparse and dense tables.
   * - ``limits``
     - 512 words held with zero credits for 600 cycles. All 16 page-queue entries, with a dump inside a page at the head. Overflow by one word, then by a whole codeword, whose page is skipped with the flag. Words outside a page.
   * - ``abort``
     - Missing and misplaced start of page, inside a unit and at unit boundaries. Gap markers with counts 0, 1, 9, 517 and 1023, one right after a unit's end. Dumps before, at and after an error. A page cut short by the device and aborted by a resync. Gap markers in hunt and in compare with no page, the resync timing boundary, and a dump and a second resync during hunt.
   * - ``capture``
     - Capture ahead of replay by 0 to 400 cycles at every d from 0 to 4, which fills the skid to exactly 8. Twelve one-codeword pages that wait for their parity in every slot. Capture 700 cycles behind replay, and pauses in 40% of the cycles.
   * - ``core_reset``
     - Resets of 6 low edges in mid compare, at user words 2, 70 and 127, during the parity write-back and during the credit grant, and two in a row. An H-table write at edge 1 must be ignored and a format at edge 2 taken.
   * - ``spare``
     - Pages with S = 32 back to back, formats of S = 45 and 63 (both taken as 32), 1, 5 and 6, a page with N = 8 and S = 32, and dumps.
   * - ``pages``
     - 270 short pages, so the page number, the replay buffer and the parity slots wrap.
   * - ``workload``
     - 9 pages back to back with one capture word every cycle at d = 3. Prints ``FIGURE words_per_kcycle``.
   * - ``resync_inside``
     - A page of N = 8, S = 32 whose capture the device cuts after 1 to 127 words, a resync after the capture has been idle 212 cycles, the page's remaining units right behind it, and two pages of N = 1 whose capture pages start 0 to 20 cycles behind their replay, about 930 cycles after the resync. Six more rounds put the resync after codeword 0 to 3 of pages of 3 to 8 codewords, once just before the spare words. Two rounds put a resync and a dump between two units of a page that is skipped in wait, and require the dump's marker before the page's record. Every credit must be back after each round. The waits of the first page after such a resync are checked as a range (5 to 9 in the first round), since its start of page can wait uncounted in hunt while the cut page is freed; every later wait is exact. Last, 16 rounds send a gap marker that reaches the comparator in hunt while a cut page is still being freed, one cycle later in each round (from 4 cycles before to 11 after the cut page's last word at the port), so that it falls before the next page starts, while that page waits for the cut page's status token, in the cycle in which the comparator takes it over, or after. In every round that page must be skipped (0 words compared, no wait, no drop), the gap marker's count must be counted nowhere, and a normal page after a recovery resync is checked in full.

The limits of the contract and the runs that reach them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Limit
     - Run
   * - replay buffer full, partner with zero credits
     - ``limits`` (600 cycles)
   * - page queue full, 16 entries
     - ``limits``
   * - units and pages back to back
     - ``config``, ``spare``, ``workload``
   * - H-table, format and dump commands between units
     - ``config``, ``random``
   * - capture ahead of replay, skid full at d = 4
     - ``capture``
   * - capture behind replay, buffer full
     - ``capture``, ``limits``
   * - aborts and gap markers, counts up to 1023
     - ``abort``
   * - first capture word after a resync (n+18 from wait, n+19 from compare)
     - ``abort``
   * - resets of the minimum 6 edges, mid page and back to back
     - ``core_reset``
   * - replay overflow, by one word and by a whole codeword
     - ``limits``
   * - page words outside a page
     - ``limits``
   * - S above 32
     - ``random``, ``spare``
   * - page number wrap at 256
     - ``pages``

``workload`` gives 997 words per 1000 cycles, not 1000. It sends a capture
word in every cycle, faster than the real stream's 0.847 words per core cycle.
A page's status record then takes a cycle of its own when no idle cycle is
free, which lifts the skid to 3 items and drops ``cap_ready`` long enough to
leave a 3-cycle bubble about every other page. The top's figure counts only
waiting cycles at the real 900 MHz capture rate, and reads 1000.

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The credit lower bound tightens only at a unit's last word on the stream and
  at a skipped page's record, so a credit that comes late can go unnoticed for
  a while.
* The waiting cycles of aborted pages, and ``cap_ready`` in the cycles in which
  the skid holds an item that will be dropped.
* A skipped page's record is timed only against the arrival of its last unit.
* Outputs in cycle F1 of a reset are not modelled.
* Only the 941 ps period is run.
* In Verilator the message for a status record that differs prints both
  records' fields wrongly, because its format string is a concatenation, so
  it does not show which field differs.

The bench also keeps away from three cases that the contract leaves open: a
unit shorter than 6 words has no stated bound on when it is freed, a resync
in hunt after a page has been taken over, and a gap marker after a page has
started but before its first word is compared. The overflow rules should also
bound the excess below 512 words.

What the bench found in the contract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The contract first let the first capture word come 18 cycles after a resync
in every case. That holds only when the resync finds the group in wait. After
a completed page the group needs one more cycle to reach wait, so a first word
at n+18 is dropped. A test of exactly that failed at 8126 ns with ``cap_ready
is 1 with 3 items in the skid``, and n+19 worked. The contract now gives n+19
from compare, and ``abort`` tests n+18 and n+17 (dropped) from wait and n+19
from compare.

The bench also relied on five facts of the RTL that the contract did not
state, and which it now states: a capture item is counted in the skid from
cycle n+2, the cycle that leaves hunt is not a wait, units are freed in link
order, no unit is freed earlier than 3 cycles after its last word was on the
port, and d changes only while the port is idle.

Results of the group bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

All ten runs pass on the RTL, in 0.39 s together in Verilator, and the whole
bench check with its build takes 29 s. In run R23 they passed on the
synthesized and final netlists (20 of 20, from three random starts and from
all ones), and the bench alone reached 98.5% of the group's lines and 97.9% of
its branches. What it leaves uncovered is a status token that reaches the
comparator in compare, the violations counter that only the assertions read,
the unknown queue entry type, one branch of a dump inside a page with the token
FIFO full, and both skid slots blocked in one cycle, which looks unreachable.
The runs also passed from Verilator seeds 2 to 16 with a random start state.

``make group_faults`` plants each fault of ``tests/cases/ede_group_faults.txt`` alone
in a copy of the RTL, builds the bench without the design's assertions, and
runs all ten runs. It first requires every run to pass on the unmodified RTL,
and fails unless every fault fails at least one run. Its last run caught all
29:

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Fault
     - Runs that fail
     - First failure
   * - bit 0 of every XOR word taken from the capture word alone
     - all
     - ``random`` at 232 ns: ``page 0 word 2 is 00000000000000000000000000000001, 00000000000000000000000000000000 due``
   * - a codeword's last parity word sent as kind 0
     - all
     - ``random`` at 365 ns: ``kind 0 at word 139 of a codeword unit of page 0 with 140 words due``
   * - the last spare word sent as kind 2
     - all
     - ``random`` at 1212 ns: ``kind 2 at word 17 of a spare unit of page 0 with 18 words due``
   * - no abort marker ever sent
     - ``limits``, ``abort``
     - ``limits`` at 4439 ns: ``status record inside a unit``
   * - dump marker one unit boundary late
     - ``random``, ``random +seed=2``, ``config``, ``limits``, ``abort``
     - ``random`` at 1352 ns: ``dump marker where codeword unit of page 1 at word 0 of 140 is due``
   * - words compared one too many in every record
     - all
     - ``random`` at 1219 ns: ``status record``
   * - ``skipped`` flag never set
     - ``limits``, ``abort``
     - ``limits`` at 4448 ns: ``status record``
   * - ``gap`` flag never set
     - ``limits``, ``abort``
     - ``limits`` at 4439 ns: ``status record``
   * - bit 0 of the dropped count lost
     - ``limits``, ``abort``
     - ``limits`` at 4439 ns: ``status record``
   * - bit 0 of the record's S inverted
     - all
     - ``random`` at 1219 ns: ``status record``
   * - each waiting cycle counted twice
     - all
     - ``random`` at 2195 ns: ``status record``
   * - a completed page's record held while no capture item waits
     - all
     - ``random`` at 1219 ns: ``completed page's record held past a free cycle (nothing sent)``
   * - ``mis_kind`` 1 whenever ``mis_valid`` is 0
     - all
     - ``random`` at 3 ns: ``mis_kind or mis_data not zero in reset``
   * - one credit lost from every freed unit
     - all
     - ``random`` at 1462 ns: ``no credit with 1545 credits granted and 1554 due``
   * - 513 credits granted after a reset
     - all
     - ``random`` at 1470 ns: ``credit 1555 after the release, with 1042 words freed at most``
   * - no credit for a word outside a page
     - ``limits``
     - ``limits`` at 5111 ns: ``no credit with 2563 credits granted and 2566 due``
   * - ``cap_ready`` threshold at 3 items in the skid instead of 2
     - all but ``random +seed=2``
     - ``random`` at 17847 ns: ``cap_ready is 1 with 3 items in the skid``
   * - even parity words without the running sum of the chain
     - all
     - ``random`` at 354 ns: ``page 0 word 130 is 6b680e95769e153dbdf4540fa4c3b7d4, 00000000000000000000000000000000 due``
   * - bit 6 of the H-table column inverted
     - all
     - ``random`` at 352 ns: ``page 0 word 128 is ff6c2e68fb6d9345b818d4972af98fd7, 00000000000000000000000000000000 due``
   * - S above 32 taken as 31
     - ``random``, ``random +seed=2``, ``spare``
     - ``random`` at 2728 ns: ``credit 2725 after the release, with 2212 words freed at most``
   * - hunt entered after 15 empty cycles instead of 16
     - ``abort``
     - ``abort`` at 8197 ns: ``XOR word with no capture word sent for it``
   * - a resync that does not abort the page in comparison
     - ``abort``
     - ``abort`` at 6155 ns: ``status record inside a unit``
   * - ``mis_valid`` set during reset
     - ``core_reset``
     - ``core_reset`` at 1306 ns: ``mis_valid is not 0 in reset``
   * - replay words taken during reset
     - ``core_reset``
     - ``core_reset`` at 1594 ns: ``page 0 word 129 is 041b72d13e4bd7839fad6a27d10d1f02, 00000000000000000000000000000000 due``
   * - page number wrapping at 128
     - ``pages``
     - ``pages`` at 17928 ns: ``status record``
   * - dump commands ignored
     - ``random``, ``random +seed=2``, ``config``, ``limits``, ``abort``, ``spare``, ``pages``
     - ``random`` at 1489 ns: ``word of kind 0 00000000000000000000000000000000 where dump marker before page 2 is due``
   * - ``cap_ready`` ignoring the pop of its cycle
     - all
     - ``random`` at 230 ns: ``cap_ready is 0 with 2 items in the skid``
   * - an extra credit pulse for every word outside a page
     - ``limits``
     - ``limits`` at 5229 ns: ``credit 2567 after the release, with 2054 words freed at most``
   * - no waiting cycles counted while a record is held
     - all but ``random +seed=2`` and ``abort``
     - ``random`` at 18837 ns: ``status record``


Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The compare partition's
configuration runs the top's bench through the top, and the channel group's
runs its own bench, so each level draws its own mutants. The draw follows the
RTL's text alone: two runs of the channel group's check on the same RTL drew
the same mutants and gave the same verdicts. In run R23, the whole sign-off
run of each level (the channel group's with the top's bench and its inner
checkers as an extra bench) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - By the design's own bench alone
   * - ``ede_top``
     - 26 of 30
     - 20 of 20
     - the same
   * - ``ede_compare``
     - 28 of 30
     - 19 of 20
     - the same
   * - ``ede_group``
     - 26 of 30
     - 19 of 20
     - the same

Every level meets its bars. Earlier, the last parts of ``config`` and
``lost_records`` caught these mutants of the top:

* Slot 0 of group 0's replay skid marked as holding a word in every cycle.
  The slot then writes its last word again whenever its bank is free, and so
  a stale word can sit in the skid beside a real word of the same bank. When
  a read takes that bank and a new word arrives in the same cycle, the new
  word overwrites the real one, which is lost. This needs single-cycle gaps
  in the writes and in the reads at once, which the packets between units
  and the capture pauses of ``config`` give.
* Lost-record flag (``lost_last``) of group 3 never cleared after its first
  report. The group's waiting record then goes ahead of every later report,
  so a bin is delivered before the report of the bins dropped ahead of it.
  The second round of that part gives groups 0 and 1 the same test.

The channel group's figures come from its own bench, which catches every
mutant of the group that the top's bench caught. The extra bench adds none.
The group bench catches two more, both in its ``limits`` run:

* ``unit_active`` set after a unit's last word (the spare-kind term stuck at
  1). The comparator then sends an abort marker for an error right after a
  unit's end, which the bench sees as an abort marker with no unit in
  progress. Before, only the inner checkers of the top's bench caught it.
* Page-queue ``entry_in_page`` written in every cycle, not only on a push.
  This rewrites the entry at the tail, which is in use only when the queue
  holds all 16 entries. ``limits`` fills the queue with a dump inside a page
  at its head, and the dump's marker then comes at the wrong place.

On a copy of the RTL with each of these changes, ``limits`` failed first
(``abort marker with no unit in progress`` and ``word of kind 0 ... where dump
marker before page 2 is due``), and ``abort`` also failed on the first.

One survivor of the group's release 1.4 runs was reachable after all. The
ready flag of parity slot 0 set in every cycle in which slot 0 is the slot
written last (``parity_done`` stuck at 1 for that slot) lets the walk read a
codeword's parity before the encoder has written it, which needs the walk to
reach the parity words within a few cycles of user word 127. ``core_reset``
now ends with such a codeword: the first one after a reset, its capture
already waiting at the comparator's input and the capture-ready delay at 0,
which the contract allows. On the mutant the page's parity words then come
from an old slot (``page 0 word 128 is 40db0604..., 00000000... due``), and
the group's mutant check catches 27 of 30. Earlier runs had capture at most
59 cycles ahead with a ready delay of 4, where the write always came first.

The other survivors of the group can't be reached by a stimulus that keeps
the contract of the interface specification's section Ports of the channel
group:

* Status record's dropped sum without saturation. A page takes the count of
  only the one gap marker that aborts it, so the sum is never above that
  marker's own 10-bit count of at most 1023.
* ``status_pending`` stuck at 0 in the abort logic. In the cycle where it
  counts, the comparator is in wait, where no abort is raised.
* ``stage3_hit`` of the encoder without its reset. It is clear by the third
  edge of a reset, and the contract requires 6 low edges.
* ``spare_unit_here`` without its sign term (``!unit_gap[10]`` stuck at 1),
  in control logic. The sign bit would need more than 1024 words sent without
  credits, more than the 11-bit pointers can hold.

The survivors of the top, none of which breaks a rule of the interface
specification at the ports:

* Reset term of the stage-1 clock gate in group 3's encoder stuck at 0. The
  gate clocks only the stage-1 data register, which has no reset and is read
  only behind a valid bit that does reset.
* ``stage2_hit`` of group 0's encoder without its reset. During reset it loads
  hits gated by ``stage1_valid``, which is reset, so it is clear after the
  second reset cycle. Every reset allowed by the specification lasts at least
  16 cycles, and in functional mode the synchronizer stretches even a short
  pulse on ``rst_core_n`` to two cycles, so the stale hit never outlives the
  reset.
* H-table write data bit 13 of group 3 inverted. Bit 13 of a field is
  ignored.
* Write clock of one FIFO register file of group 0 inverted. Without delays
  the same word goes to the same entry half a clk_cap cycle early, before the
  write pointer that announces it has moved.

Two mutants of the compare partition survived every run under the link
rules, since both need dumps closer than rule 5 allows, and ``dump_overrun``
catches both:

* A 16th dump behind one codeword not skipped (bit 0 of the count stuck at
  0 in the limit test), so the count wraps: ``ahead of the lost-record report
  of a dump skipped before it``.
* Group 2's lost-record flag cleared in every cycle but the one after a
  report, which drops the exception of the lost-record rule: while the
  group's 256-bin dump runs a bin is always waiting at its turn, and a second
  report then comes right behind the first (``a second lost-record report in
  a row, ahead of the bin that its dump had waiting``).

The partition's mutation check catches 30 of 30 and 20 of 20.

Histogram bins from release 1.3
-------------------------------

From release 1.3 each histogram bin counts two fail counts (interface
specification, section Results stream). The change is made in metal on the
base layouts of the compare partition, so the base RTL and bench stay as they
are. The change to the RTL, the bench and the model stands in one patch that
``make eco-source`` applies to a copy of the sources, and the change's own
sign-off configurations (``signoff/ede_top_eco.toml`` and
``signoff/ede_compare_eco.toml``) run the patched bench on the patched RTL.

The patch changes the bench in four places:

* The scoreboard and the reference model put a codeword with b failing bits
  in bin b / 2, and in bin 255 from 510 bits on.
* The heaviest errors of the random traffic invert three pairs of neighbouring
  words, mostly 768 bits, where they inverted three words. Three words (384
  bits) now land in bin 192, and the random runs would never reach bin 255.
  The pairs take the same random draws as the single words did, so every
  other part of the stimulus is as before. This matters because the top's
  mutant that holds slot 0 of group 0's replay skid (section Mutants) is
  caught by the exact gaps of ``config`` alone. A first try with five single
  words moved the draws, that mutant survived, and the top fell to 25 of 30.
* ``spare`` ends with the bin boundaries below. The design's bench already has
  the twelve runs that sign-off allows, and ``spare`` is the run about what the
  histogram counts.
* ``saturation`` fills bins 0, 7, 200 and 255 with codewords of 0, 15, 400 and
  510 failing bits. The 300 bits that it used for bin 255 now land in bin 150.

For the bin boundaries, each group sends one page of one codeword with an
exact number of failing bits (distinct bits at random places), and then every
group dumps its histogram, in four rounds. Each codeword is therefore alone in
its dump, and all 256 bin records of the dump are compared in every field.
Before each dump the bench also checks that its own histogram holds the
codeword in the bin of this table, which is typed in from the specification:

.. list-table::
   :header-rows: 1

   * - Failing bits
     - Bin
   * - 0, 1
     - 0
   * - 2, 3
     - 1
   * - 254, 255
     - 127
   * - 256
     - 128
   * - 509
     - 254
   * - 510, 511, 512
     - 255
   * - 1024, 2048, 4096, 8192, 16384
     - 255

Bins 0, 127, 128 and 254 give every bit of the bin number both values, and the
odd counts show that the lowest bit of the count is ignored. The counts from
512 up are powers of two, so each one sets a single bit of the count above
bit 8 and leaves bits 1 to 8 at zero. A design that misses any one of those
bits in its test for bin 255 puts that codeword in bin 0.

Seen to fail
~~~~~~~~~~~~

We built the design's bench with the patch's bench and model changes on the
unchanged base RTL, in Verilator, seed 1. All twelve runs fail, between 32
(``both_resets``) and 125 (``config``) record mismatches each with errors let
through, because random codewords with 1 to 4 failing bits already land in
other bins at the first dump. ``spare`` stops first at 2411 ns with ``group 0
record mismatch``, ``bin 0 dump 0 count 3`` where ``count 4`` is due. Let run
on, its bin boundaries differ in 7 of the 16 cases (1, 2, 3, 254, 255, 256 and
509 failing bits). The other nine give the same bin under both rules. The
model's self-test, run with the old rule, fails 10 of its cases, for example
``FAIL 256 failing bits in bin 128: got 0xff, want 0x80``.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check drew no mutant on the changed line in either
configuration. The draw follows each expression's text, and the top drew the
same 50 mutants as the base top's last sign-off run. So we planted twelve
faults of the new line ourselves, each chosen at run time in one build of a
scratch copy of the patched RTL, and ran ``spare`` on each, with errors let
through to see what the bin boundaries catch alone. Every fault failed the run, and every one
also failed in the bin boundaries:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Fault on the ``hist_bin`` line
     - First failure of ``spare``
     - Bin-boundary cases that fail
   * - the old rule
     - 2411 ns, first dump
     - 7 (1 to 509 bits)
   * - the test for bin 255 always false
     - 3209 ns, first dump
     - 6 (512 to 16384 bits)
   * - the test for bin 255 always true
     - 2411 ns, first dump
     - 8 (every count below 510)
   * - bit 9 of the count left out of the test
     - 3209 ns, first dump
     - 1 (512 bits)
   * - bit 14 of the count left out of the test
     - 14959 ns, bin boundaries
     - 1 (16384 bits)
   * - bits 9 and 10 left out of the test
     - 3209 ns, first dump
     - 2 (512 and 1024 bits)
   * - bit 7 of the bin stuck at 0
     - 2458 ns, first dump
     - 4 (256 to 511 bits)
   * - bit 0 of the bin stuck at 0
     - 2411 ns, first dump
     - 6
   * - bit 4 of the bin inverted
     - 2411 ns, first dump
     - 10
   * - bin taken from count bits 9 to 2
     - 2411 ns, first dump
     - 8
   * - bit 0 of the bin taken from bit 0 of the count
     - 2968 ns, first dump
     - 5
   * - 254 in place of 255
     - 3446 ns, first dump
     - 6 (512 bits and up)

Only the 16384-bit case catches the fault in bit 14, since no random codeword
comes near that many failing bits.

Runs of the change
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff/ede_top_eco.toml``, checks lock, design, bench, coverage and mutants, 2026-12-27
     - SIGNOFF PARTIAL, every check run passed. 12 of 12 runs pass, ``words_per_kcycle`` 1000. Lines 97.73%, branches 96.43%. Mutants 26 of 30 and 20 of 20, with the four survivors of the base top. The replay-skid mutant counted as a hang of ``spare``, although ``spare`` passes on it when repeated, and ``config`` fails on it at 5588 ns as in the base
   * - ``signoff/ede_compare_eco.toml``, checks lock, design, bench, coverage and mutants, 2026-12-27
     - SIGNOFF PARTIAL, every check run passed. 12 of 12 runs pass. Lines 100%, branches 97.49%. Mutants 28 of 30 (one set aside by rule) and 19 of 20, with the three survivors of the base partition
   * - ``signoff/ede_top.toml``, check bench, 2026-12-27
     - SIGNOFF PARTIAL, the bench passed on the unchanged sources, 12 of 12 runs
   * - the top's bench with the inner checkers (the channel group's extra bench) on the patched sources, Verilator, 2026-12-27
     - 12 of 12 runs pass with no fault of any checker, ``saturation`` among them. With the old rule planted in the RTL, ``saturation`` fails at 2074 ns, where group 1's bin 7 shows 4294967293 and 4294967295 is due

The change's sign-off configurations don't run the bench with the inner
checkers, which is an extra bench of the channel group only, so ``saturation``
runs there only by hand as above.

What the results can't show
---------------------------

A capture reset always leaves a gap marker, and a marker read with no page in
progress sends the group to wait without a record. After the second reset of
``cap_reset`` the results show only that a marker was read before the start of
page of the 12th edge could open a page: the page is skipped. They can't show
whether that start of page reached the FIFO, behind the marker, or was
replaced by it, because the marker's count appears only in the status record
of a page that it aborts, and every word after the marker is dropped in wait
either way. The count of the word at the 12th edge is checked only in the
first reset, where a page is in progress.

Decisions on open points
------------------------

The bench takes these readings where the interface specification is silent or
not exact:

* Outputs during reset: the specification says that ``res_valid`` is 0 and no
  credit is granted while ``rst_core_n`` is low. With synchronous resets this
  can only hold some edges after the reset falls, so the bench checks it from
  the 8th clk_core edge on.
* A replay page counts as in progress for a gap marker only once its first
  capture word has been compared. No run lets a marker meet a page that is
  queued with no capture word taken, so the bench depends on this reading
  nowhere.
* The fail log holds 512 records, and one dump gives up to 256. Outside
  ``stalled_dumps`` and the part of ``lost_records`` that dump into a full log
  on purpose, no run dumps into a full log, so no bin is lost where the bench
  does not expect it.
* The histogram's update queue and dump counters are not filled to the
  bounds that the interface specification derives (14 codewords, of which at
  most nine complete during the longest dump with ``res_ready`` high and 11
  under stalls, and 12 dumps behind one codeword). The bench's inner checks
  read peaks of 6 of 14 codewords and 11 of 15 dumps in ``bunched_dumps`` and
  8 of 14 in ``stalled_dumps`` (seeds 1 to 3). The derived bounds assume a
  codeword every 140 cycles, where a capture stream at 900 MHz brings one page
  of N = 1, S = 1 every 166.5 core cycles and the comparator gets ahead of it
  only by what waits in the capture FIFO. A fault that cuts the queue to 8
  entries therefore passes every run, where 5 and 7 fail.
* ``reset_dump`` catches a dump that does not wait for the clear through the
  RTL's assertion ``histogram read and write in one cycle`` and the unknown
  or stale data that the dump then sends. A simulator that turned that data
  into 0 would see only the assertion.
* The capture FIFOs and the groups behind them are alike, so four streams
  that send the same page in the same clk_cap cycles into FIFOs that nobody
  reads must lose the same words. The bench checks that the compared counts
  are equal, without assuming how many words the group holds beyond the
  FIFO's 64.
* No run sends a resync while a page sits at the head of the queue with no
  capture word taken yet. The specification does not say whether such a page
  is aborted or skipped.
* A page that overflowed the replay buffer ends with ``aborted`` and
  ``replay_overflow``. The words compared before it stops are not checked, and
  after the 128-word overflow of ``resync_stuck`` neither is the histogram
  until the next core reset, which also puts the partner's count right. The
  one-word overflow that follows relies on the rule that the dropped word's
  unit returns its full credits when freed, so the partner's count, which went
  to -1, must come back to exactly 512.
* A partner may pause between two codewords of a page, since rule 2 asks
  for consecutive words only inside a unit. ``config`` holds one for 100
  cycles, short enough that the capture FIFO does not fill.
* A capture page may start before its replay page, since a capture word that
  arrives first waits for it. The bench starts one at most 50 core cycles
  early, so the 64-word FIFO can't fill, except in the rounds that fill it on
  purpose.

Checks of the layouts
---------------------

Besides the sign-off command, the project checks its layouts with scripts of
its own. ``make signoff`` runs them all after the sign-off runs, on both
revisions. Each was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail on
   * - ``make scan_sim``
     - traces every chain of a partition's routed database and shifts patterns through all of them in the simulator; at the top (``LEVEL=ede_top``, both revisions) every one of the 132 chains from the top's ``scan_in`` pins to its ``scan_out`` pins through the partitions, with the top's and both partitions' finished netlists and ``clk_cap`` a quarter period behind ``clk_core``
     - a copy of the group's netlist with one scan input tied to 0: ``chain 15: ... 516 wrong from cycle 334 ... FAIL``, ``SCAN FAIL``; at the top, a cut scan input in capture-domain chain 130 (``scan: 131 passed, 1 failed``), ``scan_en`` held at 0 (``0 passed, 132 failed``), an inverter on ``scan_in[5]``, a cut chain in the group's netlist (chains 7, 31, 55 and 79 fail), and one flop of chain 116 clocked from a ``clk_cap`` leaf
   * - ``make xcheck``
     - four-state simulation of the top from reset, twice (capture reset with the core reset and 400 ns later); no control output may be unknown
     - a copy of the RTL whose ``res_valid`` has no reset: ``XCHECK FAIL: 200 unknown control outputs``
   * - ``make check_floorplan``
     - a partition's placed DEF against its plan: outline, macros, pins, utilization, chains
     - the shrunk compare partition against the base plan: ``FAIL: pin res_ready is at 98.88 16.476, planned 118.368 16.476``
   * - ``make check_targets``
     - the top's DEF against the block's targets: aspect ratio, partition row, channels, pin edges, SLVT share, macro count, the top's chains
     - the compare partition's DEF given as the group's: channels of 47.1 um and 38 macros, both ``FAIL``
   * - ``make top-pins``
     - west, south and north pins of the two revisions alike, east pins in the same order
     - a copy of the base DEF with ``rpl0_data[5]`` moved 2 um: ``PINS DIFFER (1 faults)``
   * - ``make flat_timing``
     - the top with every partition's routed netlist and parasitics, each mode at SS and FF, port budgets from the top's own registers
     - a partition's parasitics left out (31,725 unannotated nets), a compare netlist left out (one unlinked cell), the period cut to 900 ps (setup -46.7 ps), ``clk_cap`` removed (4,233 unconstrained endpoints)
   * - ``make clock_report``
     - insertion delay and skew per level, clock and corner, against the clock plan's targets
     - a missing netlist
   * - ``make clock_slew``
     - the slew at every clock-tree pin of each routed level, both modes, SS, FF and TT, against the SDC's clock-path limit
     - the channel group's constraints copied with a clock-path limit of 45 ps: 5,557 ``clk_core`` tree pins over it at SS and one at FF and TT, in both modes
   * - ``make equiv_final``
     - each level's final netlist against its RTL in the equivalence checker, the partitions as black boxes at the top
     - one gate of a copied group or top database swapped (NAND for NOR, AND for OR), two partition pins' nets swapped at the top, a missing database

Every mode's constraints limit the clock-path slew to 80 ps at every level.
``make clock_slew`` reads the slew at every clock-tree pin of each routed
level in both modes at SS, FF and TT, and fails where one is over. The worst
is 73.3 ps, at SS in the base top (run R33). The flat timing's
unparsed-report path was checked by reading the script only, since no bad
input produced one.

Not covered
-----------

* Records that find their group's queue of eight full. For those the
  interface specification does not place the lost-record report in the
  group's order, and no run drops one.
* Page words outside a page, and a partner that breaks rules 2 to 4, at the
  top's ports. The group's own bench sends both words outside a page and
  words without a credit at the group's ports (``limits``).
* Scan shift and the ``shift`` mode. The scan inputs are tied to 0.
* A command in the first cycle after a reset of the channel group. The
  group ignores a packet at the edge that ends its reset, but the group
  bench's model would count it as taken, so the bench sends its first
  packets one edge later (``core_reset``).
* Histogram saturation at 2^32 - 1 on a netlist or at a release. Only the
  ``saturation`` run of the inner checkers reaches it, through the macro
  model of the RTL, and the model's self-test covers the rule. For the
  histogram-bin change it was run by hand, since the change's sign-off
  configurations don't run the inner checkers.
* The inner buses on the netlists, at the top's level and in the compare
  partition's mutant check, whose designs keep none of the names that the
  checkers read. The group's own bench checks the group's ports on the
  group's netlists, so what stays unchecked there is the top's side of those
  buses. At the top, the capture FIFOs' bus into each group is checked only
  through the records.
* The exact value of the wait count, and the cycle-by-cycle parity bound,
  which the RTL's assertion checks.
