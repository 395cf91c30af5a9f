R29: spare cells in every level, the spare-cell base of release 1.3
====================================================================

Spare cells went into the finished layouts of release 1.2 of every level of
both revisions (specification, section Spare cells), and the layouts with
spares were signed off as the base of release 1.3. The runs were made in the
working checkout, with ``build/`` a copy of run R27's build, from commit
``3cb60ee`` on (the sign-off configurations as of ``0ff6428``).

Attempts
--------

A first spare stage worked on the routed database before fill. On the compare
partition (14 clusters of 17 cells at a 28 um pitch, 238 spares) it passed a
whole sign-off run, spare flops with tied clocks included, with sign-off's
frozen placement check against the database before the spares. But the
partitions' timing views, written from the database with spares, moved by
about 0.01 ps, the top's synthesis read them, and the top was then built anew
from synthesis instead of being release 1.2's. The stage therefore moved
behind the final report: it takes each level's finished database, takes the
fill out and puts it back, and writes to the level's ``spares/`` folder, while
the tops are built against the partitions' views of release 1.2. Rebuilt so,
every level's own results equal run R27's byte for byte (DEF, netlist and
views, compared with the dates left out).

Rebuilding the top from a copied build also showed a fault of the top's flow:
where the flow remade the routed database, the ECO's mark from the older
database stayed, the timing ECO was skipped and the top lost its hold buffers.
The ECO now runs again whenever the routed database is newer than its mark.

The reach check was seen to fail: with grid points on the compare
partition's SRAMs dropped, a point of its rows lay 55.8 um from the nearest
spare of a type, over a trial bound of 30 um. Grid points on a block now move
to the nearest free point within half a pitch, and the reach fell to 37 um.
The top's first grid (54 um) gave 42 clusters, 2.2% of its cells, and 72 um
was taken.

The first mix had 17 cells a cluster. The shrunk compare partition's first
change used up its ``AND2`` spares and spares up to 129 um from their pins,
and its pitch was then cut to 26 um. The design review (SR-3, SR-8) found
that the pitch was set after the change was known and that the mix did not
fit the logic. The mix became the 23 cells of the specification, with one
pitch for both compare revisions, and every spare stage and sign-off run of
this record was made again on it.

Spare-cell base
---------------

From ``make spare_report LAYOUT_SET=spares``:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares (tie cells)
     - Cells with spares (release 1.2)
     - Largest reach
     - Largest move of a spare while legalised
   * - ``ede_group``
     - 19
     - 437 (76)
     - 32,032 (31,519)
     - 34.2 um
     - 4.3 um
   * - ``ede_compare``
     - 16
     - 368 (64)
     - 27,085 (26,653)
     - 38.3 um
     - 3.1 um
   * - ``ede_compare_shrunk``
     - 12
     - 276 (48)
     - 26,793 (26,469)
     - 40.7 um
     - 3.8 um
   * - ``ede_top``
     - 27
     - 621 (108)
     - 33,103 (32,374)
     - 81.7 um
     - 4.3 um
   * - ``ede_top_shrunk``
     - 28
     - 644 (112)
     - 34,181 (33,425)
     - 72.0 um
     - 5.4 um

Every spare stage routed its tie nets with no violation left.

Sign-off of the spare-cell base
-------------------------------

``signoff run --record`` of each configuration, partitions at ``-j 4`` side by
side, then the tops at ``-j 6`` (the shrunk top's first run was stopped by the
machine running out of memory with five sign-off runs at once, and was made
again alone):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time (s)
     - Verdict
     - Setup SS, hold FF (release 1.2)
     - Power at TT (release 1.2)
   * - ``ede_group``
     - 1000
     - SIGNOFF PASS (29 passed)
     - +55.7, +3.9 ps (+56.0, +4.4)
     - 35.602 mW (35.601)
   * - ``ede_compare``
     - 910
     - SIGNOFF PASS (29 passed)
     - +99.9, +2.0 ps (+100.0, +2.0)
     - 38.673 mW (38.673)
   * - ``ede_top``
     - 4135
     - SIGNOFF PASS (30 passed)
     - +37.4, +7.3 ps (+37.4, +7.3)
     - 264.701 mW (264.697)
   * - ``ede_compare_shrunk``
     - 879
     - SIGNOFF PASS (29 passed)
     - +57.5, +8.7 ps (+57.5, +9.2)
     - 38.634 mW (38.633)
   * - ``ede_top_shrunk``
     - 4598
     - SIGNOFF PASS (30 passed)
     - +40.0, +12.0 ps (+40.0, +12.0)
     - 267.454 mW (267.449)

Each configuration's frozen check (placement, pins, outline, ports against the
level's release 1.2 database) passes, and so do the late change's own frozen
checks (``signoff run signoff/ede_compare_late_change.toml --only frozen``
and the top's), with the spare flops listed: without that list the logic
check failed on them as added registers ("20 changes: spare_0_0_SDFHx1
(added)", first mix). IR drop is as in release 1.2 at every level (worst rail:
group 0.51%, compare 0.68%, shrunk compare 0.64%, top 1.00%, shrunk top
0.86%).

The falls are on the same worst paths as in release 1.2, by a fraction of a
picosecond: the group's setup path ``u_buffer/written_pointer[0]`` to
``u_credit.pending[10]`` (0.4 ps) and its hold path ``scan_in[1]`` to
``u_encoder.u_backsub/bank[1017]`` (0.5 ps), and the shrunk compare
partition's hold path ``scan_in[19]`` to ``u_log/output_data[1][55]``
(0.5 ps). The routing of the tie nets moved neighbouring wires there.

Own checks
----------

``make own_checks LAYOUT_SET=spares``: every step passes (floorplan,
scan flushes of the three partitions, the spare report with its reach, the
four-state reset check, the block targets of both revisions, pins, flat
timing, clock report, model correlation (1,208 groups, 0 failed), clock
slew, hand-off correlation (616, 0 failed), exit checks, hold buffers, and
equivalence of every level of both revisions). Flat timing of the tops:
base setup +40.8 ps at SS and hold +6.3 ps at FF, shrunk +43.6 and +6.3 ps.
The clock report and the hold buffers are release 1.2's figures, as the tops'
trees did not change.

The first pass of the own checks failed on the spares themselves: the scan
checks counted the spare flops as flops outside every chain ("19 flops in no
chain"), and flat timing counted their tied clock pins as unclocked (119).
Both now leave out a spare flop whose pins are still tied, and say how many;
a spare flop that a change takes counts again. The second pass is the one
above.
