Verification
============

We verify Maewo-EDE at its top level, through the ports of ``ede_top``.
Two pieces were written from the interface specification, not from the RTL: a
Python reference model (``model/ede_model.py``) and a self-checking testbench
(``tb/ede_tb.sv`` with its package ``tb/ede_tb_pkg.sv``). The partitions have no
benches of their own. The bench runs in Verilator (``--binary --timing``) and in
the simulator, and uses no DPI and writes no files. A second build of the same
bench adds checkers on the buses between the partitions (section Checkers
inside the block). It runs on the RTL only.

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
skipped page, bin 255 and saturation, and the dump number, all at R = 16, and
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
few bits, up to 80, 200 to 320, or three inverted words. The expected records
are appended to the group's queue as the page is built:

* a fail record for each finished unit with failing bits, with the failing
  count and the first failing bit (lowest bit of the first failing word);
* a histogram update for each finished codeword, never for a spare unit or an
  aborted codeword;
* a status record, with the flags that the page's end gives, and the words
  compared as an exact value or as a window where timing sets it (a capture
  reset or a FIFO overflow);
* 256 bin records for each dump, with the histogram since the last dump.

A unit is finished when it ends before the earliest point at which the page can
stop. The bench refuses a window that holds a unit boundary, so no expected
record depends on timing.

The results monitor drives ``res_ready`` in one of four patterns (always
high, random, toggling every cycle, or long low stretches with short high
ones). It checks that ``res_data`` and ``res_valid`` hold while a record waits,
and compares each record with the head of its group's queue. Groups interleave
freely, and each group's records must come in exactly the order that the
queue holds. Status records are compared in every field but the wait count,
which is summed for the throughput figure. A record that nobody expects is an
error, and so is a lost-record report outside the run that provokes one. In
that run a report of n lost records removes the next n records from the head
of its group's queue without comparing them, so every record that does come
must still be the one due, and at the end the delivered and the lost records
of each group must add up to exactly those that the pages gave. This is the
interface specification's rule that a lost record stands in place of the
records it counts, which holds while no record finds its group's queue of
eight full, and no run lets one do so.

Reset rules are checked at the ports on every reset. Clock edges are counted
from the first rising edge after the reset rises. An input is "at edge k" when
that edge samples it. A credit is "granted at edge k" when the partner samples
it at that edge.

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
     - Packets with unknown opcodes 0 and 9 and a format with S = 50 on every link. After the reset has cleared the histograms, bins 0, 7, 200 and 255 of groups 0 to 3 are loaded with 2^32 - 3 in the macro model, and five one-codeword pages of exactly that many failing bits (300 for bin 255) follow on each group. The dump must show 2^32 - 1 in those bins. Two more such pages and a second dump must show 2 in them, so the dump cleared the full bins.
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
     - N = 1, S = 32 pages back to back, a format packet with S = 45 (taken as 32), S = 1, bit errors in spare words, and dumps that must not count spare units. The last page has no page after it.
     - DR-1 (parity bound assertion), spare units
   * - ``lost_records``
     - ``res_ready`` low for 9,000 cycles and high for 300, over about 40,000 cycles, while every codeword and spare unit fails: 130 pages of N = 1, S = 1 on groups 0 to 2 and 45 pages of N = 2, S = 0 on group 3. Each group must lose records and report them (about 90 on groups 0 to 2 and 18 on group 3 at seed 1), the reported counts must match the records that did not come, and a final dump with ``res_ready`` high must show every codeword. Then two rounds, 1,400 cycles apart: two groups dump with ``res_ready`` low, which fills the log, and the other two dump 700 cycles later into the full log. ``res_ready`` then goes high in 20% of the cycles. The bins of the second pair keep coming while the log frees one place at a time, so each lost-record report must come before the next bin delivered and count exactly the bins dropped before it. Each group of the pair must send at least two reports (42 to 52 at seed 1). Groups 2 and 3 lose bins in the first round, groups 0 and 1 in the second.
     - section Results stream (lost records)
   * - ``resync_stuck``
     - The device cuts a four-codeword page short at word 300, so the engine holds every credit. The bench checks that the partner holds none, then sends the resync without credits: the page is aborted, the next page is skipped, and traffic recovers. Then the partner breaks the credit rule into a full buffer: the page ends with ``replay_overflow``, and a core reset puts the credits right. Last, the partner breaks the rule by exactly one word: a page of four codewords fills the buffer while its capture page is held, and its single spare word comes without a credit. The page must end with ``replay_overflow``, and the partner must hold 512 credits again once the page is freed, with no reset.
     - section The comparator, section Replay links
   * - ``workload``
     - All four capture streams at 900 MHz with no gaps, nine pages back to back per group (N = 8, S = 32 every third page), bit errors, ``res_ready`` always high, about 8,800 capture words per group. No status record may show a gap or a dropped word. Prints ``FIGURE words_per_kcycle N``, 1000 times words compared over words compared plus waiting cycles, for the slowest group. Every expected word is ready before its capture word here (each capture page starts 40 cycles after its replay page), so the run fails when any group's status records show a waiting cycle or the figure is below 1000.
     - DR-1, DR-9, DR-10, DR-18

The parity bound is not visible at the ports. The RTL asserts it in every run.

Results
-------

At the last recorded run, all twelve runs passed in Verilator on the RTL with
R = 12. All of them together take about 2.4 s, plus about 60 s to build, and
``lost_records`` is the longest at about 0.55 s. No design assertion fired in
any run. The simulator was not run on this version of the bench. Earlier
versions passed there too, at R = 16 and at R = 12, and ``both_resets`` also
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
the same 96.1% of lines and 96.0% of branches as the design's own bench.
Every inner checker was seen to fail on a copy of the RTL with one fault. The
design's own bench passed on each copy, except where the table says
otherwise:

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
     - ``random``: at 1730 ns, ``group 1 mismatch stream: completed page's record held past a free cycle (nothing sent)``; the design's own bench stops only on its watchdog at 56509 ns, when the last page's record never comes
   * - bits 126 and 127 of every mismatch word swapped
     - ``random``: at 813 ns, ``group 2 mismatch stream: page 1 word 79 is 80000000000000000000000000000000, 40000000000000000000000000000000 due``
   * - an aborted page's record three cycles after the abort instead of two
     - ``lost_sop``: at 2672 ns, ``group 0 mismatch stream: no aborted page's record two cycles after the abort``; the design's own bench was not run on this copy
   * - histogram bins that wrap instead of saturating
     - ``saturation``: at 1504 ns, group 0 delivers bin 0 of dump 0 with a count of 2 where 4294967295 is due

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The channel group's
configuration runs this bench through the top, so each level draws its own
mutants. The draw follows the RTL's text alone: two runs of the channel
group's check on the same RTL drew the same mutants and gave the same
verdicts. On the current RTL, each level's ``signoff run signoff/NAME.toml
--only mutants``, the channel group's with the extra bench of the inner
checkers, gave:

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
     - 25 of 30 (26 needed)
     - 19 of 20
     - 24 of 30, 19 of 20

The top and the compare partition meet their bars. Earlier, the last parts
of ``config`` and ``lost_records`` caught these mutants of the top:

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

The channel group still misses its bar, now by one. Its mutant check with
the extra bench of the inner checkers catches 25 of 30 and 19 of 20, and the
design's own bench alone 24 of 30 (80%), which is the figure that would bind
at a release. The inner checkers caught one survivor:

* ``unit_active`` set after a unit's last word (the spare-kind term stuck at
  1). The comparator then sends an abort marker for an error right after a
  unit end. The compare partition's unit registers are already zero there, so
  the extra marker closes nothing and no record changes, but the mismatch
  stream checker sees the marker. It failed the extra bench's
  ``resync_stuck`` run at 8612 ns: ``group 0 mismatch stream: abort marker
  with no unit in progress``.

None of the other survivors can be reached by a stimulus that keeps the rules
of the interface specification, and the inner checkers don't change that:

* Page-queue ``entry_in_page`` written in every cycle, not only on a push.
  This rewrites only the entry at the tail, which is free unless the queue
  holds all 16 entries. Pages take at most four of them: a page enters the
  queue with its first word and leaves it when the walk starts it, so every
  queued page but the last has all its words in the 512-word replay buffer,
  beside the words of the page being walked. A full queue therefore needs 12
  waiting dump and resync packets, one more than rule 5 of the interface
  specification allows, since rule 5 counts five places for pages.
* Ready flag of parity slot 0 set in every cycle in which slot 0 is the slot
  written last (``parity_done`` stuck at 1 for that slot). The last slot
  written resets to 0, so after every core reset slot 0 counts as ready
  before the first codeword's parity is written, and that codeword is the one
  that uses slot 0. That only lets the fetch read the slot sooner, and the
  entries it reads are already written: the fetch reaches a codeword's parity
  only after the codeword's last user word has passed the replay buffer, by
  which time the encoder has begun to write the slot, and the fetch then reads
  an entry at most every other cycle while the encoder writes one in every
  cycle that the port is free. We ran forty one-codeword pages whose capture
  pages led their replay pages by 20 to 59 cycles. On a copy of the RTL with
  the fault and without the design's assertions, we also ran the first
  codeword after the power-up reset and after each of seven core resets as a
  one-codeword page whose capture page led by 0 to 51 cycles, with the inner
  checkers on. Every record and every mismatch word stayed right, and only
  the waiting cycles changed (3 to 59 a page without the fault, up to six
  fewer with it). The specification bounds how long a capture word waits
  for parity but does not fix it, so no check can tell the two apart. With
  the design's assertions on, the same copy stops at once on ``parity slot 0
  written while the comparator still owns it``, but the mutant check runs
  the RTL without its assertions.
* Status record's dropped sum without saturation. A page takes the count of
  the single gap marker that aborts it, so the sum is never above that
  marker's own 10-bit count. The saturation that a test can show is the
  FIFO's, which ``lost_sop`` checks at 1023.
* ``status_pending`` stuck at 0 in the abort logic. The record of an aborted
  page is due two cycles after the abort, when the group is in wait, where no
  abort is raised, so the term never changes the abort.
* ``stage3_hit`` of the encoder without its reset: as ``stage2_hit`` at the
  top below, it is clear after the third reset cycle.
* ``spare_unit_here`` without its sign term (``!unit_gap[10]`` stuck at 1).
  The free pointer never passes the written pointer, because a dropped replay
  word still takes its place, so the sign bit is never set.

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
* The fail log holds 512 records, and one dump gives 256. Outside the last
  part of ``lost_records``, which dumps into a full log on purpose, no run
  dumps more than one group at a time while records wait, so no bin is lost
  where the bench does not expect it.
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
     - traces every chain of a partition's routed database and shifts patterns through all of them in the simulator
     - a copy of the group's netlist with one scan input tied to 0: ``chain 15: ... 516 wrong from cycle 334 ... FAIL``, ``SCAN FAIL``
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
     - insertion delay and skew per level, clock and corner, and the slew at every clock-tree pin against any clock-path limit of the SDC
     - a clock-path limit of 45 ps (105 group and 67 compare pins over it), a missing netlist
   * - ``make equiv_final``
     - each level's final netlist against its RTL in the equivalence checker, the partitions as black boxes at the top
     - one gate of a copied group or top database swapped (NAND for NOR, AND for OR), two partition pins' nets swapped at the top, a missing database

The constraints set no clock-path slew limit, so ``make clock_report`` only
reports the clock-tree slew. The top's tree reaches 111 ps at SS at the input
of a buffer, which no target bounds. The flat timing's unparsed-report path
was checked by reading the script only, since no bad input produced one.

Not covered
-----------

* Records that find their group's queue of eight full. For those the
  interface specification does not place the lost-record report in the
  group's order, and no run drops one.
* Page words outside a page, and a partner that breaks rules 2 to 4.
* Scan shift and the ``shift`` mode. The scan inputs are tied to 0.
* Histogram saturation at 2^32 - 1 on a netlist or at a release. Only the
  ``saturation`` run of the inner checkers reaches it, through the macro
  model of the RTL, and the model's self-test covers the rule.
* The inner buses on the netlists, at the top's level and in the compare
  partition's mutant check, whose designs keep none of the names that the
  checkers read. The capture FIFOs' bus into each group is checked only
  through the records.
* The exact value of the wait count, and the cycle-by-cycle parity bound,
  which the RTL's assertion checks.
