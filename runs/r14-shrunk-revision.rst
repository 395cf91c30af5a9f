R14: the shrunk revision of the late change
===========================================

The late change takes a full-height strip off the east edge, sized so that
the compare partition rises from 47% to 56%. The netlists and constraints
stay as they are, the channel groups keep their databases, and the compare
partition and the top are laid out again.

Plan
----

``make partitions_shrunk`` sizes every level as the base plan did and moves
the compare partition's east edge to 47/56 of its width, rounded down to the
row grid: 118.368 um becomes 98.928 um, and the top's die 805.518 um becomes
786.078 um (786.1 x 196.0 um, 4.0 times as wide as tall). The channel group's
plan is unchanged to the last figure, and of the compare partition's pins only
the 66 east pins move, with the edge and in the same order.

Frozen netlist
--------------

The first shrunk compare partition was laid out from the same synthesized
netlist, and sign-off's frozen check against that netlist failed with 6,654
register changes, since the scan swap changes every flop's cell. Against the
base layout's final DEF it failed with 6,355, because the chains are stitched
by place, so every scan input differs, and because the base's repair steps
had rebuilt 21 cones of logic. The revision now keeps the base layout's logic:
the stitching takes the base's chain order from its placed database
(``scripts/scan_chains.tcl``, ``SCAN_ORDER``), and no repair step rebuilds
cones (``SKIP_PIN_SWAP``). The frozen check then compares with the base's
placed DEF, before the cones were rebuilt, and passes on both levels::

  PASS  frozen       2 of 2 items passed       (ede_compare_shrunk: logic, ports)
  PASS  frozen       3 of 3 items passed       (ede_top_shrunk: logic, ports, pin order)

Compare partition
-----------------

At 56% the compare partition routed clean and passes its whole sign-off run
(``signoff run signoff/ede_compare_shrunk.toml --record``)::

  SIGNOFF PASS ede_compare_shrunk: 28 passed
  setup +50.3 ps, hold +2.4 ps, die 12,821 um2, power 39.3 mW

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Sign-off setup / hold
   * - 3
     - hook after detailed routing, both corners loaded
     - -32.7 ps at ``res_ready`` (239 endpoints, most on the west inputs) / met
   * - 8
     - stage of its own, one corner a session (slow, fast, slow)
     - -0.8 ps at ``res_ready`` / met
   * - 10
     - as 8, setup margin 10 ps
     - -1.2 ps at ``res_ready`` / met
   * - G
     - as 10, delay buffers at the compare partition's clock pin while they
       raise the worse side of the results stream
     - +21.7 ps / -3.9 ps at ``res_ready`` (FF)
   * - H
     - as G, with a last session at the fast corner
     - -7.9 ps at ``res_ready`` / met

In run 10 the input side of the results stream (``res_ready`` into the
compare partition) missed by 1.2 ps while the output side (``res_data``) had
124 ps in hand: the compare partition's clock pin was early. The partition's
model asks more hold at ``res_ready`` in the shrunk layout than in the base
(the tree stage padded it with 72 buffers against 3), which is what the input
side pays for. G adds delay buffers at the clock pin in the ECO's slow
sessions, which moved the pin later and turned the setup miss into a hold
miss of 3.9 ps at the fast corner; H ends the ECO with a fast session, whose
hold buffers cost 7.9 ps of setup again. Between hold at FF and setup at SS,
``res_ready`` has a window of a few ps that neither the pin's place nor the
padding widens, so G and H were not taken into the flow, and the flow stays
as in run 10. The next step is in the compare partition itself: delay on its
own ``res_ready`` path, which lowers the hold that its model asks at the pin.
Run 10's sign-off of the shrunk top stands as its result, listed as
``ede_top_shrunk:slack`` in ``signoff/pending``; its whole run is in
``r13-top-signoff.rst``.

The pin comparison of the two revisions (``make top-pins``) passes: west,
south and north pins are alike and the east pins keep their order. Flat timing
of the shrunk top with the shrunk compare partition passes in both modes at
both corners (run 10: setup +8.2 ps, hold +7.2 ps). The channel group's GDS
is the same file in both revisions.
