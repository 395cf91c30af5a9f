Runs
====

Each row is a run that decided something; its record is the file named in
the first column. Timing is at SS (setup) and FF (hold) with the constraints'
derates and uncertainty; at placement the clock is ideal. "Area" is the
standard-cell area of the placed level without fill, or the die where noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - R01 (``r01-group-first-synthesis.rst``)
     - ede_group, R = 16
     - synthesis
     - +10 (estimate)
     -
     -
     -
     -
     - 26,288 cells
   * - R05 (``r05-partitions-first-placement.rst``)
     - ede_group
     - global route
     - +48.4
     - 0
     - +11.9
     - 0
     - 0 (router, for information)
     - 4,838 um2 placed cells; die 181.0 x 112.3 um
   * - R05
     - ede_compare
     - global route
     - -13.7 at placement, +71.7 at global route
     - -13.7 at placement
     - not recorded
     - 0
     - 0 (router, for information)
     - die 135.6 x 112.3 um
   * - R06 T3 (``r06-top-trial.rst``)
     - ede_top, planned partition abstracts
     - global route
     - +88.7 (top's own paths)
     - 0
     - +10.1
     - 31 tracks on 31 gcell edges; strip cuts 0
     -
     - die 954.1 x 183.6 um
   * - R07 (``r07-partitions-at-129.rst``)
     - ede_group
     - routed, GDS, whole sign-off
     - +56.5 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 5,196 um2 cells; die 157.2 x 129.6 um
   * - R07
     - ede_compare
     - routed, GDS
     - +74.4 (routed, extracted)
     - 0
     - +8.9
     - 0
     - 0 (router)
     - die 118.4 x 129.6 um
   * - R09 (``r09-partition-signoff.rst``)
     - ede_group
     - whole sign-off, OPEN (mutants)
     - +53.6
     - 0
     - +5.3
     - 0
     - 0
     - 5,211 um2 cells; IR 0.51%
   * - R09
     - ede_compare
     - whole sign-off, PASS
     - +78.1
     - 0
     - +8.8
     - 0
     - 0
     - die 15,340 um2; IR 0.44%
   * - R11 A (``r11-top-ir-trial.rst``)
     - ede_top, straps every 5.4 um
     - routed
     - -5.4 (sign-off)
     -
     - -3.3 (sign-off)
     - 1,389 gcell edges
     - 0 (router)
     - IR 1.26%; not taken into the flow
   * - R10 X6 (``r10-top-to-gds.rst``)
     - ede_top
     - routed, GDS, whole sign-off (IR fails)
     - +16.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 859 gcell edges, none in the strip cuts
     - 0 (router); sign-off drc not finished
     - die 802.9 x 196.0 um; IR 2.96%
   * - R08 B4 (``r08-top-with-views.rst``)
     - ede_top, partition views
     - global route
     - -296 (res_ready)
     - -332
     - met
     - none in the strip cuts
     -
     - die 802.9 x 196.0 um
   * - R08 N4
     - ede_top, narrowed
     - global route
     - -11.7
     - -103
     - met
     - none in the strip cuts
     -
     - die 784.1 x 196.0 um
   * - R06 T4
     - ede_top, east edge moved in
     - global route
     -
     -
     -
     - 29 tracks on 29 gcell edges; strip cuts 0
     -
     -
   * - R12 A to F (``r12-top-grid-and-eco.rst``)
     - ede_top, denser grid, FIFO straps, timing ECO
     - routed, GDS
     - A +14.4, C +17.3, F +16.2 (sign-off)
     - 0
     - A -0.6 (SS), C +12.2, F +7.7 (sign-off)
     - none in the strip cuts
     - C: 82 M5 spacing faults at sign-off; D, F: 0
     - IR A 1.57%, C 1.18%, D and F 1.13% (VDD)
   * - R13 (``r13-top-signoff.rst``)
     - ede_top base, channel group, compare partition
     - whole sign-off of every level
     - top +16.2
     - 0
     - top +7.7
     - none
     - 0 (sign-off DRC on 324 windows)
     - top OPEN (levels); group OPEN (mutants); compare PASS
   * - R14 (``r14-shrunk-revision.rst``)
     - ede_compare and ede_top, shrunk revision
     - routed, GDS, whole sign-off
     - compare +50.3; top -1.2 (``res_ready``)
     - top -1.2
     - compare +2.4
     - none
     - 0
     - compare 98.9 x 129.6 um at 56%; top 786.1 x 196.0 um
   * - R15 (``r15-model-correlation.rst``)
     - partition timing models against flat timing
     - analysis on the R13 and R14 layouts
     - res_data[10]: sign-off +86.3, flat +2.8 (the sign-off command's reading of output budgets)
     -
     -
     -
     -
     - 1,208 port groups compared, none over 5 ps unlisted
   * - R16 (``r16-top-clock.rst``)
     - ede_top, both revisions: clock slew bound, trunk repeaters, output padding after routing
     - routed, GDS
     - base +16.5, shrunk +13.8 (flow's extraction)
     - 0
     - base +12.9, shrunk +14.9 (FF)
     - 
     -
     - tree slew 71 and 76 ps against 80 (was 111 and 142)
   * - R17 A (``r17-clean-signoff.rst``)
     - every level, commit ced36a9, clean checkout
     - whole sign-off, stopped at the shrunk top
     - top +16.1 (sign-off)
     - 0
     - top +12.7
     - none
     - 0
     - top FAIL: 14 port registers 54 ps before the mean at SS
   * - R17 B (``r17-clean-signoff.rst``)
     - every level of both revisions, commit 33f31fb, clean checkout
     - whole sign-off and the project's own checks
     - top +22.8, shrunk +0.6; group +56.0, compare +100.0, shrunk compare +57.5 (sign-off)
     - 0
     - top +11.5, shrunk +12.5; group +4.4, compare +2.0, shrunk compare +9.2 (FF)
     - none
     - 0
     - group OPEN (mutants 25 of 30), tops OPEN (levels), compares PASS; IR top 1.11%, shrunk 1.22%
   * - R18 (``r18-group-inner-checkers.rst``)
     - channel group, bench with checkers inside the block
     - function checks and mutants
     -
     -
     -
     -
     -
     - mutants 25 of 30 (26 needed)
   * - R19 (``r19-release.rst``)
     - every level, ``signoff run --release``, commit 33f31fb
     - release bars
     -
     -
     -
     -
     -
     - group FAIL (mutants 24 of 30), compare and shrunk compare PASS, top FAIL (levels), shrunk top stopped on a full disk
   * - R20 (``r20-port-padding.rst``)
     - ede_top, both revisions: data ports padded on the routed database, the ECO's clock step first; output budgets tried again
     - routed, GDS; sign-off slack, clocks and electrical
     - top +26.0, shrunk +18.7 (sign-off)
     - 0
     - top +5.9, shrunk +9.9 (FF)
     - none
     -
     - hold buffers 7,435 to 4,757 (base), 7,987 to 7,223 (shrunk)
   * - R21 (``r21-clean-signoff.rst``)
     - every level of both revisions, commit fee24ee, clean checkout
     - whole sign-off and the project's own checks
     - top +26.0, shrunk +18.7; group +56.0, compare +100.0, shrunk compare +57.5 (sign-off)
     - 0
     - top +5.9, shrunk +9.9; group +4.4, compare +2.0, shrunk compare +9.2 (FF)
     - none
     - 0
     - group OPEN (mutants 25 of 30), tops OPEN (levels), compares PASS; IR top 1.11%, shrunk 1.18%
   * - R22 (``r22-release.rst``)
     - every level, ``signoff run --release``, commit fee24ee
     - release bars
     -
     -
     -
     -
     -
     - group FAIL (mutants 24 of 30), compare and shrunk compare PASS, top and shrunk top FAIL (levels only)
   * - R23 (``r23-clean-signoff.rst``)
     - every level of both revisions, commit 6ceea51, clean checkout, the channel group with its own bench
     - whole sign-off and the project's own checks
     - top +26.0, shrunk +18.7; group +56.0, compare +100.0, shrunk compare +57.5 (sign-off)
     - 0
     - top +5.9, shrunk +9.9; group +4.4, compare +2.0, shrunk compare +9.2 (FF)
     - none
     - 0
     - every level PASS, every own check PASS; group mutants 26 of 30 by its own bench; databases equal to R21's
   * - R24 (``r24-release.rst``)
     - every level, ``signoff run --release`` on the layouts of R21, commit 6ceea51
     - release bars
     -
     -
     -
     -
     -
     - every level PASS: group, compare and shrunk compare, top and shrunk top
   * - R25 (``r25-top-clock-diagnosis.rst``)
     - both tops of release 1.1 (layouts of R21), clock trees read sink by sink
     - routed
     -
     -
     -
     -
     -
     - skew 89.0 / 133.1 ps at SS set by G1 against G2 and the compare partition; the builder's estimate off by up to 72 ps at the pins
   * - R26 (``r26-top-clock-spine.rst``)
     - both tops, trials A to G of the designed clock spine, of hold repair after routing and of the ECO's hold aims
     - routed (A: tree stage)
     - sign-off +37.4 / +40.0 (G)
     - 0
     - sign-off +7.3 / +12.0 (G)
     - 0
     -
     - G: skew 47.8 / 55.3 ps, top's registers 435 to 484 ps, hold buffers 3,776 / 4,028
   * - R27 (``r27-clean-signoff.rst``)
     - every level of both revisions, commit 49de71f, clean checkout, release 1.2
     - whole sign-off and the project's own checks
     - top +37.4, shrunk +40.0; group +56.0, compare +100.0, shrunk compare +57.5 (sign-off)
     - 0
     - top +7.3, shrunk +12.0; group +4.4, compare +2.0, shrunk compare +9.2 (FF)
     - none
     - 0
     - every level PASS, every own check PASS; skew 47.8 / 55.3 ps; partitions' databases equal to R21's
   * - R28 (``r28-release.rst``)
     - every level, ``signoff run --release``, release 1.2
     - release bars
     -
     -
     -
     -
     -
     - every level PASS

   * - R29 (``r29-spare-cells.rst``)
     - every level of both revisions with spare cells, the spare-cell base of release 1.3
     - whole sign-off and the project's own checks
     - top +37.4, shrunk +40.0; group +55.7, compare +99.9, shrunk compare +57.5 (sign-off)
     - 0
     - top +7.3, shrunk +12.0; group +3.9, compare +2.0, shrunk compare +8.7 (FF)
     - none
     - 0
     - every level PASS, every own check PASS; 2,737 spare cells in 119 clusters in the base block (2,668 in 116 in the shrunk one), no cell of release 1.2 moved
   * - R30 (``r30-histogram-eco.rst``)
     - both compare partitions, the histogram-bin change in metal; release 1.3
     - whole sign-off and the project's own checks; release bars
     - top +37.7, shrunk +40.0; group +55.7, compare +99.9, shrunk compare +57.5 (sign-off)
     - 0
     - top +7.3, shrunk +12.0; group +3.9, compare +2.0, shrunk compare +8.9 (FF)
     - none
     - 0
     - every level PASS, every own check PASS, every release run PASS; 12 spares, 60 rewired pins and 75 nets a revision; a clean make signoff_build reproduces every layout
   * - R31 (``r31-release-1.4.rst``)
     - every level of both revisions laid out again after the resync and dump-record mends; release 1.4
     - whole sign-off (make signoff from a clean checkout) and the project's own checks; release bars
     - top +23.5, shrunk +63.0; group +81.8, compare +47.6, shrunk compare +36.7 (sign-off)
     - 0
     - top +10.0, shrunk +10.7; group +2.4, compare +6.5, shrunk compare +10.0 (FF)
     - none
     - 0
     - make signoff: compare partitions PASS, group FAIL (mutants, then PASS with its new test), tops FAIL (levels, on the group); every own check PASS once the model-correlation list was mended; release runs PASS at every level (the tops at their second run, after the compare partitions were run again); cells placed: group 31,508, compare 27,153, top 33,060 (shrunk 26,935 and 35,551)
   * - R32 (``r32-whole-signoff.rst``)
     - release 1.4 rebuilt from a clean checkout and judged whole; the group bench's parity test
     - whole sign-off (make signoff from a clean checkout) and the project's own checks; the group's release bars
     - top +23.5, shrunk +63.0; group +81.8, compare +47.6, shrunk compare +36.7 (sign-off)
     - 0
     - top +10.0, shrunk +10.7; group +2.4, compare +6.5, shrunk compare +10.0 (FF)
     - none
     - 0
     - make signoff: every level of both revisions PASS, every own check PASS, 7,533 s; layouts identical to R31's; the group's release run with its new test PASS, mutants 27 of 30
   * - R33 (``r33-release-1.5.rst``)
     - the compare partition of both revisions and both tops laid out again after the sparse histogram dump; release 1.5
     - whole sign-off (make signoff from a clean checkout) and the project's own checks
     - top +22.8, shrunk +10.1; group +81.8, compare +84.0, shrunk compare +41.1 (sign-off)
     - 0
     - top +5.9, shrunk +15.1; group +2.4, compare +6.4, shrunk compare +10.8 (FF)
     - none
     - 0
     - make signoff: every level of both revisions PASS, every own check PASS but model correlation (a fault of the check, mended), 6,107 s; compare placed at 47.3% (48.2% in a first try, which failed the floorplan check); cells placed: compare 27,390 (shrunk 27,311), top 31,942 (shrunk 34,103)
   * - R34 (``r34-release-1.5-signoff.rst``)
     - release 1.5 judged whole after the model-correlation fix, on R33's build
     - whole sign-off (make signoff_checks) and the project's own checks; the compare partitions' release bars
     - as R33
     - 0
     - as R33
     - none
     - 0
     - every level of both revisions PASS, every own check PASS, 5,383 s; release runs of both compare partitions at 38ae7a0 PASS (30 passed), mutants 30 of 30 and 20 of 20

Bench and mutant runs are in ``r02-bench-first-run.rst``,
``r03-sustained-rate.rst`` and ``r04-mutants.rst``.
