R12: the top's grid under its IR share, and a routed timing ECO
=============================================================

The routed top of R10 dropped 2.96% on VDD against its 1.5% share, and the
denser grid of R11 cost setup and hold. These runs take the top from its
synthesis to GDS in ``build/ede_top/base`` with the partitions' R09 views and
GDS, 8 threads, about 3 minutes a run. Each was judged with
``signoff run signoff/ede_top.toml --only slack,electrical`` and
``--only power,ir`` before the whole run.

Cause of the drop
-----------------

Before changing the grid we ran the drop on R10's routed database with each
instance's power from its sign-off run (``power/instances.tsv``), rebuilding
only the grid in a scratch session. With the grid unchanged this gave
21.9 mV at (83.2, 169.8), where sign-off had 20.7 mV at the same point, so
grid ideas could be ranked in seconds instead of eight minutes. The rows just
above the partition row hung on 7 um of M5 below the nearest M6 pair
(y = 177.2 um). One M6 pair along the row's north edge brought that region
from 21.9 to 10.1 mV. The worst point then moved to the south strip, where
the capture FIFOs (about 5.5 mW each) and the rows beside them hung on M5
straps every 10.8 um, and where an M5 strap cut by a FIFO's 1 um halo left
rows in the 8 um gap between a FIFO pair 5 um from the nearest via stack.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid change
     - Sign-off drop VDD / VSS
     - Sign-off slack setup / hold
   * - R10 X6
     - M5 and M6 pairs every 10.8 um
     - 2.955 / 2.75%
     - +16.1 / +6.7 ps
   * - A
     - M5 every 5.4 um, M6 pair on the row's north edge, FIFO straps 0.312 um
       wide with a 0.5 um halo
     - 1.571 / 1.564% (at a FIFO, g_group[2] high half)
     - +14.4 / -0.6 ps (``scan_in[26]`` into group 1, SS)
   * - B
     - A, with the groups' scan inputs padded for hold after the tree
     - not run
     - +15.7 / -3.1 ps (``scan_in[53]`` into group 2, SS)
   * - C
     - B, FIFO straps 0.6 um wide, an M7 pair over every FIFO, and a timing
       ECO after detailed routing
     - 1.179 / 0.874%
     - +17.3 / +12.2 ps
   * - D
     - C, with the north M6 pair 1.0 um above the partition row instead of 0.3
     - 1.127 / 1.063%
     - +6.7 / +11.9 ps

In A the FIFOs' own drop (11 mV) came from their M5 straps, which carry each
macro's current up to M6 pairs 10.8 um apart, and from the M6 run out to the
nearest M7 pair, since no M7 pair crossed a FIFO. C widens the straps and
puts an M7 pair over each FIFO, placed from the FIFOs' positions in the
floorplan. C's worst VDD point (8.25 mV at ``clkbuf_leaf_3_clk_cap``,
46.8/27.8 um) lies in the rows beside a FIFO, where an M5 strap stands in the
gap between the FIFO's grid halo (0.5 um) and the rows' halo (1 um) and so
joins no rail.

Hold at the partitions' scan inputs
-----------------------------------

The flow repairs hold after the tree on a trial route, and the routed scan
inputs of the groups came out about 11 ps worse at sign-off. Padding them to
25 ps after the tree (B) added 61 buffers but moved the miss to another input.
C adds a scripted ECO as a hook after detailed routing
(``flow/ede_top/eco.tcl``): it saves the database before the ECO
(``5_2_route_pre_eco.odb``), extracts the routed parasitics, reads the SDC
again so that the port budgets count from the routed clock arrivals, and
repairs timing with 5 ps margins, routing each round in place::

  [INFO RCX-0910] Routed: setup slack -51.362, total -6736.437, hold slack -10.641, pins at or over limits 7.
  [INFO RCX-0911] Round 1 kept: setup slack -4.500, total -4.597, hold slack 7.354, pins at or over limits 1.
  [INFO RCX-0911] Round 2 kept: setup slack 12.884, total 0.000, hold slack 7.372, pins at or over limits 0.

The -51 ps before the ECO is the flow's own extraction of C's route, not seen
at sign-off. Sign-off of C::

  PASS  electrical   13 of 13 items passed
  PASS  slack        48 of 48 items passed
  figures: period_ns=0.941 setup_slack_ns=0.017274 hold_slack_ns=0.012203
  PASS  ir           drop/VDD: 1.1791 % (at most 1.5), 8.25 mV at clkbuf_leaf_3_clk_cap (46.818, 27.81)
                     drop/VSS: 0.87386 % (at most 1.5), 6.12 mV at clkbuf_leaf_33_clk_cap (377.73, 28.08)

Flat timing of C with every partition's routed netlist and parasitics
(``make flat_timing``, port budgets from the top's own registers as in
sign-off) gives setup +18.2 ps at SS and hold +9.0 ps at FF, both modes.

The global route of C has 783 gcell edges over their adjusted capacity by
830 tracks, all with free tracks, and detailed routing ended clean.

Line ends of the M5 straps
--------------------------

The whole sign-off run of C failed its routing check with 82 M5 violations,
all at y = 168.623 um, between VSS straps and wires into the partitions'
north pins::

  fail rules/Corner_Spacing/M5: 18 ... VSS and _3345_ at 450.708 168.623 um ...
  fail rules/Lef58EolKeepOut/M5: 18 ... VSS and _3809_ at 94.440 168.623 um ...
  fail rules/Metal_Spacing/M5: 46 ... VSS and _3345_ at 450.708 168.623 um ...

With the north M6 pair 0.3 um above the partition row, the M5 straps reached
down to it and ended 0.16 um above the row, where the router's own checks
did not see their line ends. In R10 they ended at 169.5 um. D moves the pair
to 1.0 um above the row, so the straps end at 169.34 um, and the routing
check passes with 0 violations. Sign-off of D::

  PASS  routing      5 of 5 items passed
  PASS  slack        48 of 48 items passed   setup +6.7 ps (res_ready to u_compare/res_ready), hold +11.9 ps (FF)
  PASS  ir           drop/VDD: 1.127 % (at most 1.5), 7.89 mV at clkbuf_leaf_12_clk_core (46.764, 27.81)
                     drop/VSS: 1.0627 % (at most 1.5), 7.44 mV at clkbuf_leaf_12_clk_core (46.764, 28.08)

The ECO of D started from setup -68.0 ps and hold -21.7 ps in the flow's
extraction and kept one round (setup +4.7, hold +8.9 ps); its second round
was undone for too little gain. Setup at sign-off is the thinnest margin of
the top. At D's global route the north strip cut used 38%, 45% and 41% of
the usable M2, M4 and M6 tracks and the south cut over group 3's FIFOs 59%,
66% and 44%, with no overflow in either (``make top-cuts``).

The ECO as a stage of its own
-----------------------------

D's ECO ran as a hook inside the routing session, which holds both corners.
The port budgets count from the register nearest the mean clock arrival, and
with both corners loaded that register is chosen over both; sign-off times
one corner a session. On the shrunk revision (``r14-shrunk-revision.rst``) the
two choices lay about 30 ps apart on the west inputs, and that run missed
setup by 32.7 ps at sign-off where the hook's ECO had reported a met
design. The ECO is now a make stage between detailed routing and fill
(``flow/ede_top/eco.tcl``, called from ``top-route``): three sessions, slow,
fast and slow again, each with one corner's views, on the extracted routed
database. Two things learned on the way: the ECO's own reports need
``extract_parasitics -for_timing``, without which they printed slacks of the
unextracted design; and an attempt to also move the compare partition's
clock pin by delay buffers in the ECO, from the slacks on both sides of the
results stream, was taken out again, because removing a buffer by database
edit left the timing view inconsistent within the session.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Sign-off setup / hold (base)
   * - D
     - hook, both corners, margins 5 ps
     - +6.7 / +11.9 ps
   * - E
     - stage, one corner a session, margins 5 ps
     - +5.7 / +7.9 ps
   * - F
     - E with a 10 ps setup margin
     - 48 of 48 slack items passed; whole run in ``r13-top-signoff.rst``

A trial between E and F padded the compare partition's inputs to 25 ps
instead of 40 ps after the tree. Its tree stage then put five hold buffers on
each ``res_data`` output, and the routed top missed setup by 99 ps there, so
the padding stays at 40 ps. F is the base revision's final layout.

Weaknesses found on the way and left open: the M5 strap in the gap between
a FIFO's grid halo and the rows' halo still joins no rail (the worst IR point
of D and F), and the top's clock tree has up to 111 ps of slew at buffer
inputs at SS in D (135 ps in C, ``make clock_report``), which no constraint
limits. The results stream leaves the compare partition's clock pin a window
of a few tens of ps, which the tree stage hits only by its estimate.
