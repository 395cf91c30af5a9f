R03: waiting cycles in the sustained run
========================================

The locked goal is ``bench_words_per_kcycle`` of at least 1000. The first
passing workload run gave 975, with about three waiting cycles in every
codeword::

  group 0: 7922 words compared, 197 waiting cycles
  status g0 page 1 N 5 S 5 compared 705 waited 20

.. list-table::
   :header-rows: 1

   * - Cause
     - Waits before
     - Fix
   * - the token queue (4 entries, 3-cycle return) issued a parity entry's two tokens only with at most 2 reserved
     - 3 per codeword
     - 5 entries
   * - the next page was fetched only after the previous status token was popped
     - about 4 per page
     - the next page is prepared while the previous one finishes
   * - the first page after a resync started only when hunt had found its start of page
     - 4 at that page
     - that page may start in hunt, and is skipped if hunt returns to wait

Waiting cycles fell from 815 to 24 over the four groups and the figure rose to
999, for 455 more cells in the group (synthesis, 28,273 against 27,818). The
24 that remain are page boundaries at which the next page's first capture word
arrives in the cycle right after the previous page's last word: the page's
status record takes the mismatch stream's slot in that cycle.

A status record had to travel between its page's last word and the next
page's first word, because the compare partition closed a unit on it, and it
took a comparator cycle to pop. Now the page's last token carries an end
flag, the comparator takes the status record as it compares that word and
holds it, and sends it in the first later cycle with no plain word to send;
only unit ends and aborts close a unit. The waiting cycles fell from 24 to 0
and the figure rose to 1000 (seeds 1 to 8, 11 and 12 of every run, 110 runs
passing; the previous RTL gave 999 seven times and 998 once on the same
seeds). The group grew 0.9% in synthesis (28,532 cells).

.. list-table::
   :header-rows: 1

   * - RTL
     - Waiting cycles (four groups, seed 1)
     - ``words_per_kcycle``
   * - first
     - 815
     - 975
   * - token queue and page hand-over
     - 24
     - 999
   * - status record in a free slot
     - 0
     - 1000
