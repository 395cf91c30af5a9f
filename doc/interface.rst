Maewo-EDE interface specification
=================================

Maewo-EDE receives the user data of each NAND page a second time on four
replay links, encodes it with the device's quasi-cyclic LDPC code, compares the
raw page read from the device (user data, parity and spare words) with the
expected words, and reports failing bits on one results stream. This document
specifies what is seen at the ports, fully enough to verify the block from. The
sizes and the floorplan are derived in ``doc/specification.rst``.

Every number below that a testbench needs is stated once, here.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain of
   * - core
     - ``clk_core``
     - 941 ps (1.0625 GHz)
     - replay links, results stream, everything behind the capture FIFOs
   * - capture
     - ``clk_cap``
     - 1111 ps (900 MHz), asynchronous to core
     - capture streams and the capture FIFOs' write side

In functional mode (``func``) both clocks run at these periods, and
``scan_en`` and ``test_mode`` are 0. In scan shift mode (``shift``) both clocks
run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and every clock gate is
open.

Ports of ``ede_top``
--------------------

G is the channel group, 0 to 3. Inputs are sampled on the rising edge of the
clock in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``rplG_valid``
     - in
     - 1
     - core
     - west
     - a replay word is on ``rplG_data``
   * - ``rplG_data``
     - in
     - 128
     - core
     - west
     - page word, or a configuration packet when ``rplG_cfg`` is 1
   * - ``rplG_sop``
     - in
     - 1
     - core
     - west
     - first word of a replay page (ignored with ``rplG_cfg``)
   * - ``rplG_cfg``
     - in
     - 1
     - core
     - west
     - the word is a configuration packet
   * - ``rplG_credit``
     - out
     - 1
     - core
     - west
     - one replay credit in each cycle that it is 1
   * - ``capG_valid``
     - in
     - 1
     - capture
     - south
     - a capture word is on ``capG_data``
   * - ``capG_data``
     - in
     - 128
     - capture
     - south
     - raw page word as read from the device
   * - ``capG_sop``
     - in
     - 1
     - capture
     - south
     - first word of a capture page
   * - ``res_valid``
     - out
     - 1
     - core
     - east
     - a result record is on ``res_data``
   * - ``res_data``
     - out
     - 64
     - core
     - east
     - result record
   * - ``res_ready``
     - in
     - 1
     - core
     - east
     - the fail-memory controller takes the record
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``clk_cap``
     - in
     - 1
     -
     - south
     - capture clock
   * - ``rst_cap_n``
     - in
     - 1
     - async
     - south
     - capture reset, active low
   * - ``scan_en``
     - in
     - 1
     - shift
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - shift
     - north
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 132
     - shift
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 132
     - shift
     - north
     - scan chain outputs

Scan chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 95
lie in the groups (24 each, group G owns chains 24G to 24G+23), chains 96 to 115
in the compare partition, chains 116 to 127 in the top's core domain and
chains 128 to 131 in its capture domain. No chain holds more than 400 flops and
no chain crosses a clock domain. Every scan flop inverts (ASAP7's scan flop
has only an inverted output), so the bit in flop i of a chain, counted from 0
at ``scan_in``, is the bit shifted in XOR (i mod 2), and a bit reaches
``scan_out`` after L shift cycles, inverted when the chain's length L is odd.
The synchronizer flops are not scanned.

The code
--------

A codeword holds 128 user words ``u[0]`` to ``u[127]`` followed by R parity
words ``p[0]`` to ``p[R-1]``, 128 bits each. R, the number of accumulator rows,
is 12, so a codeword is 140 words and the parity overhead is 9.4%. The parity check matrix has one block row for each parity word and one
block column for each word. Its parity part is dual-diagonal with identity
circulants, and its user part is given by the H table.

The H table holds one 64-bit entry for each user column j. Entry j has four
16-bit fields, field k in bits ``[16k+15:16k]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 15
     - valid
     - the field adds a term
   * - 10:8
     - row
     - row within rotator k's quarter, 0 to R/4-1; a larger value makes the field invalid
   * - 6:0
     - shift
     - circulant shift, 0 to 127

Other bits are ignored. A valid field of column j adds ``rot(u[j], shift)`` to
syndrome row ``k*R/4 + row``, where ``rot(x, s)[i] = x[(i + s) mod 128]`` for
bit i. Each syndrome row ``s[i]`` is the XOR of its terms (zero when it has
none), and the parity words are

* ``p[0] = s[0]``
* ``p[i] = p[i-1] XOR s[i]`` for i = 1 to R-1.

Since each rotator owns one quarter of the rows, a code is supported when each
user column has at most one circulant in each quarter.

Pages
-----

A page has N codewords (1 to 8) and S spare words (0 to 32). On a replay link it
is ``128*N + S`` words: the user words of codeword 0 to N-1 in order, then the
spare words. On a capture stream it is ``(128+R)*N + S`` words: each codeword's
user words followed by its parity words, then the spare words. Spare words are
compared as sent and are not encoded.

N and S come from the page format in force when the page's first replay word
arrives. After a core reset the format is N = 1, S = 0.

Replay links
------------

A replay link carries page words and configuration packets. A word is
transferred in each cycle in which ``rplG_valid`` is 1.

**Credits.** Each page word needs one credit; configuration packets need none.
The group grants 512 credits after a core reset (one per cycle, at most one
pulse a cycle) and then returns credits in whole replay units: 128 once the
comparator has freed the user words of a codeword, and S once it has freed the
spare words of a page. The link partner must keep these rules:

1. Its credit count is zero while ``rst_core_n`` is low and just after it
   rises. It counts the pulses on ``rplG_credit`` and never sends a page word
   without a credit.
2. It begins a codeword only when it holds at least 128 credits, and the spare
   words of a page only when it holds at least S credits, and then sends every
   word of that unit in consecutive cycles.
3. It sends configuration packets only between units, never inside one.
4. The first word of a page has ``rplG_sop`` set, and a page has exactly the
   length that its format gives. The engine takes a page's length from its
   format alone: ``rplG_sop`` inside a page is ignored.
5. At most 11 dump and resync packets wait in a group at once (the page queue
   holds 16 entries, of which pages take at most five), and two dump packets on
   one link are at least 1,400 cycles apart. With ``res_ready`` at 1 that is
   longer than a dump of 256 bins takes when all four groups dump together
   (section Results stream).

Under these rules the 128 user words of every codeword reach the west pins in
consecutive cycles, which the parity bound relies on.

A page word that arrives while the replay buffer is full is dropped, and its
page is flagged ``replay_overflow``: it is aborted when it comes to comparison,
or shown in its skipped record. The dropped word still takes its place in the
buffer and in the encoder, so later units keep their positions, and its unit
returns its full credits when freed. A page word outside a page (after the
page's last word and before the next ``rplG_sop``) is dropped, and its credit
is returned at once.

**Configuration packets.** Each packet is one word with ``rplG_cfg`` set. It is
decoded in the link's own ingress unit at link rate and acts on that link's
group only, in its place in the link's word order.

.. list-table::
   :header-rows: 1

   * - Opcode ``[127:124]``
     - Packet
     - Fields
     - Effect
   * - 1
     - H-table entry
     - ``[70:64]`` column j, ``[63:0]`` entry
     - writes entry j; codewords whose user word j arrives later use it
   * - 2
     - page format
     - ``[2:0]`` N-1, ``[13:8]`` S (above 32 is taken as 32)
     - applies from the next page whose first word arrives after it
   * - 3
     - resync
     -
     - aborts the page in comparison and resynchronizes capture to replay
   * - 4
     - histogram dump
     -
     - dumps and clears the group's histogram after every codeword sent before it
   * - other
     - none
     -
     - dropped in the ingress unit

The H table is a RAM, so it is not cleared by reset. The tester loads all 128
entries after power-up.

Capture streams
---------------

A capture stream is valid-only: the device can't be stalled. A word is taken
in each ``clk_cap`` cycle in which ``capG_valid`` is 1, and ``capG_sop`` marks
the first word of a page. Each stream feeds a 64-word capture FIFO.

Words that arrive while the FIFO is full are dropped and counted (the full
flag is one cycle late, so a word can be dropped with 63 words held). After a
loss, and after every reset of the FIFO's write side, the FIFO writes a **gap
marker** in the next cycle in which it can write: the marker takes the place of
the word that arrives in that cycle, which is dropped and counted too, or is
written on its own if no word arrives. The marker carries the number of words
dropped by a full FIFO since the last marker, its own replaced word included
(10 bits, saturating). Words offered while the capture side is in reset are
dropped and not counted. The reset's marker is written on its own, with a count
of zero, in the 12th, 13th or 14th ``clk_cap`` cycle after the release, at the
edge at which the port opens, ahead of the first word taken after the reset.

The comparator
--------------

Each group pairs capture pages with replay pages in order. It has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Capture words
     - Replay pages
     - Leaves on
   * - compare
     - compared one a cycle with the expected words
     - compared in order
     - an error (to wait)
   * - wait
     - dropped
     - freed without comparison, each with a status record flagged ``skipped``
     - the resync command reaching the head of the page queue (to hunt)
   * - hunt
     - dropped until one with start of page
     - the first page after the resync waits for it
     - a capture start of page (to compare), or a gap marker (to wait)

After a core reset the group is in **wait**, so the tester sends a resync after
every reset and after every error before it starts a page.

A page starts in compare, or is skipped in wait. A gap marker read in compare
with no page in progress sends the group to wait without a record. A capture
word that arrives before its replay page has started waits for it.

An error in **compare** is a gap marker, a capture start of page on a word other
than the page's first, a page's first word without start of page, or a page
whose replay words overflowed. The group then stops comparing the page at once,
sends an abort marker to the compare partition if a codeword or spare unit was
in progress (which is then neither counted nor logged), sends the page's status
record with ``aborted`` and the cause, frees the rest of the page's replay
words, and goes to **wait**.

A resync command acts at once on a page in comparison: it aborts it as an
error would (``aborted`` set with no cause bit), so a group that is stuck
waiting for capture words of a page that the device cut short recovers. It
then frees every page queued before it, and the units of a page that it cut
as they arrive. A resync in hunt skips the page that waits for its start of
page, and the group hunts again. Capture words are dropped until the resync
reaches the head of the queue and the comparator's input has then been empty
for 16 consecutive cycles; the group then enters **hunt**, also while the
rest of a page that the resync cut is still arriving. A capture start of page
in hunt waits until such a page is freed. The tester therefore sends the
resync only after its capture stream has been idle for at least 200
``clk_core`` cycles, and starts the next capture page no earlier than 200
cycles after the resync.

A capture word waits when its expected word is not there yet (replay data not
yet arrived, or parity not yet written). A status record counts the cycles in
which a capture word was at the comparator's input in compare and was not
taken; waits between two pages count toward the next page's record.

A dump command sent between two codewords of a page acts at that codeword
boundary, and one that meets an error at the same place leaves before it. In
an aborted or skipped page a dump still leaves at its place, also one sent
after a resync inside the page, or right after the abort's status record if
its place comes later. So in a skipped page it leaves before the page's
status record.

The parity of a codeword is written at most 160 ``clk_core`` cycles after its
first user word is at the west pins. The RTL asserts this bound in every run.

Mismatch stream (inside the block)
----------------------------------

Each group sends one mismatch word for each capture word that it compares: the
XOR of the captured and the expected word. The compare partition counts its
set bits. Codeword boundaries, spare units, abort markers, histogram dumps and
status records travel in the same stream, so every event of a group reaches the
compare partition in the group's order. The encodings are in ``rtl/ede_pkg.sv``.

A page that is compared to its end has its status record taken in the cycle
its last word is compared, and the record leaves on the stream in the first
later cycle with no plain word (a word that ends no unit) to send. If a unit's
last word, an abort, a dump or another status record falls due while the
record waits, the record goes first and the comparator takes no word in that
cycle. So a status record follows its page's last word and comes before the
next page's first unit end, possibly after some of that unit's words; only
unit ends and aborts close a unit in the compare partition. An aborted page's
record leaves two cycles after the abort, and a skipped page's when the page
is reached in wait.

Results stream
--------------

``res_valid`` and ``res_ready`` form a valid/ready handshake on ``clk_core``: a
record is transferred in each cycle in which both are 1, and ``res_data`` holds
steady while ``res_valid`` is 1 and ``res_ready`` is 0. ``res_valid`` is never
withdrawn before the transfer, and while ``res_ready`` stays 1 and records are
waiting, one record leaves in every cycle, also in the cycle right after a
stall. Every record is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - type: 1 fail, 2 page status, 3 histogram bin, 4 lost records
   * - 60:59
     - group

**Fail record** (type 1), one for each codeword or spare unit with at least
one failing bit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 58:51
     - page number (8 bits, counts replay pages of the group from 0 after a core reset, wrapping)
   * - 50:48
     - codeword index in the page (0 for a spare unit)
   * - 47
     - spare: the unit is the page's spare words
   * - 46:32
     - failing bits in the unit
   * - 31:24
     - word index of the first failing bit in the unit (0 to 139 in a codeword, 0 to 31 in a spare unit)
   * - 23:17
     - bit index of the first failing bit in that word
   * - 16:0
     - zero

The first failing bit is the lowest-numbered bit of the first word that has a
failing bit.

**Page status record** (type 2), one for every replay page, compared, aborted
or skipped:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 58:51
     - page number
   * - 50:48
     - N-1 of the page
   * - 47:42
     - S of the page
   * - 41:31
     - capture words compared in the page
   * - 30:15
     - cycles in which a capture word waited (saturating)
   * - 14
     - aborted
   * - 13
     - skipped (freed in wait without comparison)
   * - 12
     - gap: a gap marker caused the abort
   * - 11
     - sop_error: a misplaced or missing capture start of page caused the abort
   * - 10
     - replay_overflow: a replay word of the page was dropped
   * - 9:0
     - capture words dropped by a full FIFO, from gap markers read during the page (saturating)

**Histogram bin record** (type 3): a dump sends one for each bin that holds at
least one codeword, in increasing bin order, and one for bin 255 in every case,
which ends the dump:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 58:51
     - bin
   * - 47:40
     - dump number (8 bits, counts the dumps that the group has sent since a core reset, from 0, wrapping)
   * - 31:0
     - codewords in the bin
   * - others
     - zero

Each group's histogram has 256 bins of 32 bits. Each codeword that completes
without an abort adds one to the bin of its failing bits. From release 1.3,
bin k (0 to 254) counts the codewords with 2k or 2k+1 failing bits, and bin
255 those with 510 or more, so a codeword with 300 failing bits goes to bin
150. Releases up to 1.2 count by the earlier rule, bin
``min(failing bits, 255)``. Bins saturate at
``2^32 - 1``. Spare units and aborted codewords leave the histogram alone. A
dump clears every bin, so the dumped histogram holds exactly the
codewords that completed after the previous dump (or the core reset) and
before the dump command in the link's order, and a bin that is not sent held
none. Codewords that complete while a dump runs are held and added after it.
For example, if the codewords since the last dump had 3, 3 and 40 failing bits,
the dump sends bin 1 with 2, bin 20 with 1 and bin 255 with 0.

**Lost records** (type 4): bits 58:43 give the number of the group's records
that were dropped since the last such record (saturating). It is written as
soon as the log has room again, ahead of the group's next record. The one exception keeps
new drops from stalling a group: if no record of the group has left the head
of its queue, written or dropped, since its last lost record, a record that
is waiting goes first. A record dropped because it found the queue full
never reached the head, so it does not end the exception.

Each group's records wait in a queue of eight in front of the fail log. A
dump's bin records leave only in cycles in which that queue is empty, so they
never hold a record back, and they still leave after every record of the
events before the dump. While ``res_ready`` stays 1 the log never fills, and
each group's queue moves at least every fourth cycle, faster than legal
traffic brings records (three per page of 141 capture words at most, or the
skipped records of the four pages that the replay buffer can hold), so no
record is dropped.

The histogram holds up to 14 codewords that complete while dumps run, each
with up to 15 dumps behind it. A dump takes two cycles for each bin of the
groups of 16 bins (0 to 15, 16 to 31, and so on) that codewords have reached
since the last dump, and for bin 255, and it pauses while its bins can't
leave. Its longest run is therefore a dump of 256 bins while all four groups
dump: about 1,120 cycles with ``res_ready`` at 1, at one bin in four cycles
less the turns of the group's own records, in which at most nine codewords
complete. A stalled stream that leaves the full log one free cycle in five
slows it to about 1,430 cycles and 11 codewords. Dumps that a lagging
comparator brings together (capture pages that start late, or a group that
waits until a resync for the rest of a page that the device cut short) have
few codewords between them and take some 40 cycles each. So under the rules
of section Replay links no codeword update and no dump command is lost. A
dump that arrives during the clear after a core reset waits until the clear
has ended.

In every cycle in which the log is full, the record at the head of
the queue is dropped, and a record that finds the queue full is dropped
without entering it. Both are counted. Bin records are no exception: a dump does not wait for
room in the log, and its bins are dropped one by one while the log is full.
If bin 255 is dropped, the end of its dump shows only at the group's next bin
record, which carries a higher dump number. A
dump command that finds 15 dumps behind the histogram's last codeword (31
with no codeword waiting), which takes dumps closer than rule 5 allows, is
skipped: no
bin records are sent, the histogram is not cleared, one record is counted as
lost, and the dump uses no dump number. A codeword update that finds the
histogram's queue full is lost. A core reset clears every histogram, within 256
cycles after the release.

As long as none of a group's records finds its queue full, a lost record of n
therefore stands in the group's order exactly in place of the n records that it
counts: the group's records written before it came before those n, and those
written after it came after them.

**Order.** Records of one group other than bin records leave in the order of
the events that caused them: a codeword's fail record, and the page's status
record after those of its codewords. A dump's bin records leave in bin
order after every record of the events before the dump command, and after
the bin records of the group's earlier dumps. Records of events after the dump
command can come before, between or after its bin records. The interleaving
of different groups' records is free.

The fail log holds 512 records, and up to six more wait in its output stage.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - replay buffer banks
     - a comparator read and a replay write in one bank
     - the read goes first; the write waits in a two-word skid, which writes whichever held word is in the other bank, so one read and one write happen every cycle
   * - parity store port
     - a comparator read and a parity write
     - the read goes first and the write waits in the snapshot bank; the parity bound still holds (see the specification's cycle budget)
   * - H table port
     - a user-word read and a configuration write
     - can't meet: a configuration word takes the slot that a page word would have used
   * - credit return
     - a freed codeword and a freed spare unit
     - their credits add up in one counter, which sends at most one credit a cycle
   * - fail log
     - records of several groups in one cycle
     - round robin between groups; one group's records keep their order
   * - histogram
     - a codeword update and a dump
     - the update waits until the dump has finished; no update is lost under the rules of section Replay links
   * - histogram
     - the clear after a core reset and a dump
     - the dump waits until the clear has ended
   * - results stream
     - the log and a lost-record report
     - the order of the results stream is the log's order

Resets
------

``rst_core_n`` and ``rst_cap_n`` are asserted asynchronously and released
through a synchronizer in each clock domain. Either reset resets both sides of
every capture FIFO. While a reset is asserted:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - all core logic is reset: the replay ports ignore their inputs and grant no credits, ``res_valid`` is 0, the capture FIFOs are emptied and the capture ports drop their words; the link partner's credit count is zeroed (rule 1). Packets on the pins in the cycle in which ``rst_core_n`` falls and in the three before it may be lost, and earlier ones act.
   * - ``rst_cap_n`` alone
     - the capture ports drop their words and the capture FIFOs are emptied; core logic keeps running, so a page in comparison sees a gap marker after the release and is aborted
   * - both
     - as ``rst_core_n``

Each reset must be held low for at least 16 cycles of both clocks (18 ns).
After ``rst_core_n`` rises the replay ports open at the 8th, 9th or 10th
``clk_core`` rising edge, depending on the phase of the release and the delay
of the reset path, and ignore the packets sampled before it. The first credit
pulse comes in the cycle that this edge starts, so the link partner sends its
first packet no earlier than the cycle of its first credit pulse. All 512
credits have been granted by the 600th edge. The capture ports open at the
12th, 13th or 14th ``clk_cap`` rising edge after the later of the two resets
rises, and drop the words offered before it.

Ports of the channel group
--------------------------

The channel group ``ede_group`` is placed four times under ``ede_top``, and
this section is its own port contract: what the group accepts at its ports and
what it promises there, at its real capacities. It is written so that a
testbench can drive one group alone. Where a rule of the block's interface
above is stricter than the group needs, the group's figure and the margin are
given in the subsection Capacities against the block's rules.

All ports are on ``clk_core``. We number cycles by the rising edge that starts
them: an output "in cycle n" holds the value that edge n set, and an input "in
cycle n" is sampled at edge n+1. Every functional input, ``rst_core_n``
included, passes one register in the group (the input register), and every
functional output comes straight from a register.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, registered once inside the group
   * - ``rpl_valid``
     - in
     - 1
     - a replay bus word is on ``rpl_cmd`` and ``rpl_data``
   * - ``rpl_sop``
     - in
     - 1
     - first word of a replay page (only with ``rpl_cmd`` = 0)
   * - ``rpl_cmd``
     - in
     - 3
     - command of the word, see the table of commands below
   * - ``rpl_data``
     - in
     - 128
     - page word, or the fields of a command
   * - ``rpl_credit``
     - out
     - 1
     - one replay credit in each cycle in which it is 1, and 0 in every other cycle
   * - ``cap_valid``
     - in
     - 1
     - a capture item is on ``cap_tag`` and ``cap_data``
   * - ``cap_tag``
     - in
     - 2
     - 0 word, 1 word with start of page, 2 gap marker (3 is taken as 0)
   * - ``cap_data``
     - in
     - 128
     - raw capture word, or in a gap marker the dropped count in bits 9:0 (bits 127:10 are ignored)
   * - ``cap_ready``
     - out
     - 1
     - flow control toward the capture FIFO, see section Capture side below
   * - ``mis_valid``
     - out
     - 1
     - a mismatch item is on ``mis_kind`` and ``mis_data``
   * - ``mis_kind``
     - out
     - 3
     - kind of the item, see the table of kinds below
   * - ``mis_data``
     - out
     - 128
     - XOR word, status record or zero
   * - ``scan_en``
     - in
     - 1
     - opens every clock gate of the group; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - not used inside the group; 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - scan chain inputs; held at 0 in functional mode
   * - ``scan_out``
     - out
     - 24
     - scan chain outputs; 0 in the RTL

The scan chains are stitched in the layout, so in the RTL ``scan_in`` reaches
nothing and ``scan_out`` is constant 0. ``scan_en`` must be 0 in functional
operation, because an open gate lets every accumulator row take a term in
every cycle and the parity is then wrong.

Replay side
~~~~~~~~~~~

A replay bus word is taken in each cycle in which ``rpl_valid`` is 1. Its
``rpl_cmd`` says what it is:

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 52

   * - ``rpl_cmd``
     - Command
     - Fields in ``rpl_data``
     - Effect
   * - 0
     - ``RPL_WORD``
     - the whole word
     - a page word; it needs a credit
   * - 1
     - ``RPL_HTABLE``
     - ``[70:64]`` column j, ``[63:0]`` entry
     - writes H-table entry j in the cycle after the command's cycle; a user word j in any later cycle reads the new entry
   * - 2
     - ``RPL_FORMAT``
     - ``[2:0]`` N-1, ``[13:8]`` S (above 32 is taken as 32)
     - sets the format of the pages that start in any later cycle
   * - 3
     - ``RPL_RESYNC``
     - none
     - takes a page queue entry and aborts the page in comparison, see section Comparator states below
   * - 4
     - ``RPL_DUMP``
     - none
     - takes a page queue entry and leaves as a dump marker at its place in the mismatch stream
   * - 5 to 7
     - none
     -
     - ignored, with no credit returned

Commands need no credit, and every other bit of ``rpl_data`` and ``rpl_sop``
is ignored with them. Each command may come between pages or between two
units of a page (after a codeword's user word 127 or before the page's spare
words). A unit is the 128 user words of one codeword or the S spare words of a
page. A dump between two units of a page leaves at that unit boundary, and a
format inside a page applies to the next page only. A command inside a unit is
outside this contract, because the unit then no longer arrives in consecutive
cycles.

**Pages.** A page starts with a page word that has ``rpl_sop`` set while no
page is in progress. Its format (N, S) is the one in force in that cycle, and
the page then has exactly ``128*N + S`` words. ``rpl_sop`` inside a page is
ignored. A page word with ``rpl_sop`` clear outside a page is dropped, and its
credit comes back on ``rpl_credit`` 3 cycles after the word's cycle, or later
if credits are already pending. Pages are numbered from 0 after each reset (8
bits, wrapping), skipped pages included.

**Credits.** The group holds a 512-word replay buffer. After a reset it
grants 512 credits in consecutive cycles, 2 to 513 after the release. It then
returns credits only in whole units: 128 when it frees the user words of a
codeword, and S when it frees the spare words of a page. Freed credits and the
credits of dropped outside words add up in one pending count, and
``rpl_credit`` is 1 in every cycle while that count is above zero, so credits
never come faster than one a cycle. A unit's first credit comes 2 cycles after
the unit is freed when nothing else is pending.

A unit that is compared is freed in the cycle in which the read of its last
word is issued. At most five tokens (expected words and markers) are queued
ahead of the comparator, so this cycle comes no earlier than the mismatch word
of the unit's sixth-last word (user word 122 of a codeword), and at least 4
cycles before the mismatch word of its last word. So the first credit of a
codeword comes at least 2 cycles after the mismatch word of its user word 122,
and it can come before the mismatch word of user word 127. A unit of a skipped
or aborted page is freed without being read as soon as all of its words are in
the buffer, which is 3 cycles after its last word at the port at the earliest.
Units are freed in link order, and no unit is freed earlier than 3 cycles
after its last word was on the port.

A credit pulse in cycle n entitles the partner to one page word in cycle n or
later. The partner must start a codeword only when it holds 128 credits and
the spare words only when it holds S, and send each unit in consecutive
cycles, because the parity bound below relies on it. Within these rules the
partner never holds more than 512 credits.

**Overflow.** A page word that arrives while the buffer holds 512 words is
dropped, and its page is flagged ``replay_overflow``. This happens only when
the partner sent the word without a credit. The word still takes its place in
the buffer and is still encoded, so every later unit keeps its position, and
its unit returns its full credit count when freed. A partner that sent one
word too many therefore holds 512 credits again once the page has been
freed. The flagged page is aborted as soon as it is in comparison and the
comparator is in compare, with no capture word needed (a page started in hunt
is aborted once the capture start of page has moved the group to compare). In
wait the page is skipped, with the flag in its record.

**Page queue.** A page's first word, each resync and each dump take one entry
of a 16-entry queue, in link order. H-table and format commands take none. An
entry is freed as follows: a page's entry when the group starts reading the
page, which is once the page before it has been read or discarded to its end
and taken over by the comparator, a dump's when its marker is queued for the
comparator at its unit boundary, and a resync's as soon as it is at the head
of the queue with the comparator in wait, where every page ahead of it, the
page that it cut included, is being freed. Under the credit rules at most four pages wait in the
queue, because a fifth would need its first word in the buffer beside four
whole pages of at least 128 words each, which is 513 words (the page that is
being read can hold none). The queue therefore always has room for 12 dumps
and resyncs. The group does not check for more, and a seventeenth entry is
outside this contract (the RTL asserts ``page queue overflow``).

Capture side
~~~~~~~~~~~~

``cap_ready`` is not a handshake. The group takes every item in every cycle in
which ``cap_valid`` is 1, whatever ``cap_ready`` is, into an 8-entry skid
buffer in front of the comparator. ``cap_ready`` is 1 in a cycle when the skid
holds at most 2 items in that cycle. An item on the port in cycle n is counted
in the skid from cycle n+2. The partner may put an item on the port in cycle n
only if ``cap_ready`` was 1 in cycle n-d, for one fixed delay d from 0 to 4
cycles, which the partner changes only while it sends nothing. The top's
capture FIFO uses d = 3 (it registers ``cap_ready``, reads two cycles and
registers the item), which fills the skid to at most 7 items. With d = 4 the
skid just fills, and d = 5 overflows it (the RTL asserts ``capture skid
overflow``). After a reset ``cap_ready`` is 0 in cycle 1 and 1 from cycle 2,
but items are taken from the input at edge 2 on (see section Reset of the
group).

The comparator takes at most one item a cycle. What happens to an item
depends on the comparator's state (section The comparator above):

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - State
     - Word (tag 0)
     - Start of page (tag 1)
     - Gap marker (tag 2)
   * - compare
     - waits until its expected word is there, then compared, or an error if that is the page's first word
     - waits until its expected word is there, then compared if that is the page's first word, otherwise an error
     - aborts the page in comparison; with no page, the group goes to wait with no record
   * - wait
     - dropped
     - dropped
     - dropped
   * - hunt
     - dropped
     - kept, and the group goes to compare with it
     - dropped, and the group goes to wait

A capture word that arrives before its expected word (its replay page has not
started, its replay word has not arrived, or its parity is not yet written)
waits at the comparator's input. The skid then fills and ``cap_ready`` falls,
and each cycle of waiting in compare is counted in the page's wait field. A
capture page that lags its replay page costs nothing, because the replay side
simply stops at 512 words for want of credits. An error in compare is a gap marker, a
start of page on a word other than the page's first, a page's first word
without start of page, or a page flagged ``replay_overflow``. The dropped count
of the gap marker that aborts a page becomes that page's dropped field. A gap
marker that aborts no page is counted nowhere.

**Parity timing.** The parity of a codeword is ready at most 156 cycles after
its user word 0 was on ``rpl_data`` (155 after it sat in the input register).
That is the block's bound of 160 cycles less the top's 4 replay stages, and the
RTL asserts it in every simulation. The first parity word can reach the
comparator 3 cycles after the ready, so a capture parity word ``p[0]`` that is
on the capture port 157 cycles or more after user word 0 of its codeword was on
the replay port never waits for parity. The exact ready cycle within the bound
is left free. We measured 140 to 146 cycles after the input register with
capture running, so a capture stream that runs closer behind replay can see a
few waiting cycles per codeword, which are legal and counted.

Mismatch stream
~~~~~~~~~~~~~~~

The group sends at most one item a cycle. Every item is one of these:

.. list-table::
   :header-rows: 1
   :widths: 8 18 36 38

   * - ``mis_kind``
     - Item
     - ``mis_data``
     - Sent for
   * - 0
     - ``MIS_WORD``
     - capture word XOR expected word
     - every user word, and parity words ``p[0]`` to ``p[R-2]``
   * - 1
     - ``MIS_LAST``
     - capture word XOR expected word
     - parity word ``p[R-1]``, which ends the codeword unit
   * - 2
     - ``MIS_SPARE``
     - capture word XOR expected word
     - every spare word but the last
   * - 3
     - ``MIS_SPARE_LAST``
     - capture word XOR expected word
     - the last spare word, which ends the spare unit
   * - 4
     - ``MIS_ABORT``
     - zero
     - an abort while a unit is in progress
   * - 5
     - ``MIS_DUMP``
     - zero
     - a dump command, at its place
   * - 6
     - ``MIS_STATUS``
     - bits 58:0 the page status record, bits 127:59 zero
     - every page, compared, aborted or skipped

Kind 7 is never sent. The status record's bits 58:0 are those of the page
status record in section Results stream, bit for bit. The words compared count
every word that the stream carried for the page, the last word included, and
for an aborted page the words sent before the abort. The wait count depends on
timing, and a wait in the cycle in which a record leaves counts toward the
next page. The cycle in which the group leaves hunt is not counted as a wait.
A unit is in progress from its first XOR word until its last, and only its end
(kind 1 or 3) or an abort marker closes it.

In every cycle in which ``mis_valid`` is 0, ``mis_kind`` and ``mis_data`` are
all zero from cycle F3 of the first reset on. The one exception is cycle F2 of
a later reset (section Reset of the group), in which they can still hold the
item that the reset cut off.

**Order.** Within a page the items come in capture order: for each codeword
its 128 user words, then ``p[0]`` to ``p[R-1]``, then the S spare words, then
the page's status record. Dump markers stand between units at the places of
their commands. After an abort the comparator does nothing else until the
aborted page's record has left. Otherwise it handles at most one thing a
cycle, in this order of priority: a held status record, a status token, a dump
marker, an abort by resync or overflow, a gap marker, a capture word. So a dump
that meets an error at the same unit boundary leaves first.

**Records.** The record of a page that is compared to its end is held in the
cycle in which its last word is compared. It leaves in the first later cycle in
which no plain word (kind 0 or 2) is sent. Only plain words of the next page
can pass it: if a unit end, an abort, a dump or another record falls due
first, the held record goes in that cycle and the comparator takes no capture
word then. The record of an aborted page leaves exactly 2 cycles after the
abort marker, with no item in the cycle between. Where no unit was in progress
no marker is sent, and the record leaves 2 cycles after the cycle that the
marker would have taken. A dump whose place lies after the abort
leaves after that record. A skipped page's record leaves once the group has
discarded the page, which is after its last unit has arrived and the parity
of its last codeword has been written.

**Latencies.** These hold with nothing else due at the comparator:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cause, in cycle n
     - Result
   * - a capture word at the port whose expected word is queued
     - its mismatch word in cycle n+3; the start of page that ends hunt takes n+4, and the words right behind it keep that lag until the capture stream pauses
   * - a gap marker or a misplaced start of page at the port, in compare
     - abort marker in cycle n+3, record in cycle n+5
   * - ``RPL_RESYNC`` at the port with a page in comparison in compare
     - abort marker in cycle n+3, record in cycle n+5
   * - a page word outside a page at the port
     - its credit in cycle n+3
   * - the last word of a completed page on the stream
     - its record in the first later cycle with no plain word

There is no upper bound on the delay from a capture word to its mismatch word,
because the word waits for its expected word as long as the replay side takes.

Comparator states
~~~~~~~~~~~~~~~~~

The states are those of section The comparator above. After a reset the group
is in wait, and every page that starts there is skipped. A resync aborts the
page in comparison at once if the comparator is in compare, with the marker
and record of the table of latencies, even while pages are queued ahead of the
resync. Those pages are then skipped in wait. When the resync reaches the head
of the queue, and the comparator's input has then been empty for 16
consecutive cycles, the group enters hunt, even while the rest of a page that
the resync cut is still arriving and being freed. A capture start of page
that reaches hunt before such a page is freed waits at the comparator's input
until it is, and those cycles are not counted as waits in its page's record. A capture page must start after the group is in hunt, since a
start of page that arrives in wait is dropped.
With nothing ahead of the resync and the capture input empty, and the group
already in wait, the capture port must be idle in the 17 cycles after the
resync's cycle (cycles n+1 to n+17), and the capture page's first word can
come in cycle n+18. One cycle earlier, or with any capture item in those 17
cycles, that start of page is dropped. If the group is still in compare after
a completed page, it takes one more cycle to reach wait, and the first word
can come in cycle n+19. The same holds if the resync aborts a page in compare,
whether it came between pages or between two units of the aborted page, and if
it finds the group in hunt: the group is in wait from cycle n+3, and the first
word can come in cycle n+19.

Reset of the group
~~~~~~~~~~~~~~~~~~

``rst_core_n`` passes one register inside the group, and every other register
resets synchronously from that register's output. Cycle F1 is the cycle that
starts with the first edge at which ``rst_core_n`` is sampled low, and F2 and
F3 follow it. Edge 1 is the first edge at which ``rst_core_n`` is sampled high
again, and it starts cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - During and after a reset
   * - ``rpl_credit``, ``cap_ready``, ``mis_valid``
     - unchanged in cycle F1, 0 from cycle F2 until the release
   * - ``mis_kind``, ``mis_data``
     - zero from cycle F3 on
   * - replay and capture inputs
     - those at the first low edge and later are lost, except that an ``RPL_HTABLE`` at the first low edge is still written; those at edge 1 are ignored, and those at edge 2 and later are taken
   * - ``rpl_credit`` after the release
     - 0 in cycle 1, then 512 credits in cycles 2 to 513
   * - ``cap_ready`` after the release
     - 0 in cycle 1, 1 from cycle 2

``rst_core_n`` must be low at 6 consecutive edges. The longest chain to clear
is the snapshot bank of the back-substitution. It holds five parity entries,
a snapshot in cycle F1 can still load it, and it is cleared only by shifting
zeros while the reset holds its clock gate open. With 5 edges the bank keeps
an entry, and the next codeword's parity is wrong (the RTL asserts ``snapshot
into a bank that is not clear``). The rest of the group clears within two
edges of the internal reset.

After a reset the format is N = 1 and S = 0, pages are numbered from 0
again, 512 credits are granted again, and the comparator is in wait. The H
table is a RAM and keeps its entries. A page in progress on either side is
forgotten and gets no record. Its later replay words have no start of page, so
they are dropped as outside words and their credits are returned. The link
partner must therefore zero its credit count while ``rst_core_n`` is low and
ignore the pulse of cycle F1. Capture items held in the group are lost, and
later capture words are dropped until a resync has brought the group to hunt.

Capacities against the block's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - The group
     - The block's rule, and the margin
   * - page queue
     - 16 entries, at most 4 pages waiting, so 12 dumps and resyncs
     - rule 5 of section Replay links allows 11 and counts five places for pages: margin 1 entry
   * - dump spacing
     - the group: no limit of its own, since a dump takes one queue entry and one cycle of the stream; the compare partition: 14 codewords held while dumps run, each with 15 dumps behind it
     - 1,400 cycles and 11 waiting dumps: at most nine codewords complete during the longest dump with ``res_ready`` at 1 (11 under stalls), margin 5 (3) codewords, and at most 12 dumps come behind one codeword, margin 3 dumps (section Results stream)
   * - capture flow control
     - delay d from ``cap_ready`` to ``cap_valid`` up to 4 cycles, skid of 8
     - the top's FIFO has d = 3 and fills 7: margin 1 item
   * - resync
     - with an empty queue and an empty capture input, capture idle after the resync and the first capture word 18 cycles after it (19 if the group is in compare or hunt, also when the resync aborts a page between two of its units), with no idle time needed before it
     - capture idle 200 cycles before it and the next capture page 200 cycles after it: margin 181 cycles after, and all 200 before
   * - reset length
     - ``rst_core_n`` low at 6 edges
     - 16 cycles of each clock: margin 10 cycles
   * - parity bound
     - 156 cycles from ``rpl_data``, 140 to 146 measured
     - 160 cycles from the west pins, less 4 top stages: no margin at the group's port
   * - first packet after a reset
     - taken at edge 2
     - the block takes packets from its 8th, 9th or 10th edge, the one that starts its first credit pulse, because the top's reset chain is longer
