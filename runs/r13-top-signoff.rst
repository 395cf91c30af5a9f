R13: whole sign-off of every level
==================================

Each level's whole sign-off run, with ``--record``: the channel group and the
compare partition on their R09 layouts with the present bench, the base top
on R12 F, and the shrunk compare partition and top of R14. A first whole run
of the base top (R12 F) ended in errors for power and IR, because the compare
partition's own run, started beside it, had emptied its report folder, which
the top reads for the partition's power. The partitions' runs now come first,
as ``make signoff`` orders them.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failing or open
     - Setup / hold (ps)
     - IR drop
   * - ede_group
     - SIGNOFF OPEN
     - mutants, 24 of 30 (26 needed)
     - +53.6 / +5.3
     - 0.51%
   * - ede_compare
     - SIGNOFF PASS
     -
     - +78.1 / +8.8
     - 0.44%
   * - ede_top (base)
     - SIGNOFF OPEN
     - levels (the channel group's run is OPEN)
     - +16.2 / +7.7
     - 1.13% (VDD), 1.06% (VSS)
   * - ede_compare_shrunk
     - SIGNOFF PASS
     -
     - +50.3 / +2.4
     - 0.34%
   * - ede_top_shrunk
     - SIGNOFF FAIL as run; OPEN with its pending rows
     - slack (-1.2 ps at ``res_ready``), levels
     - -1.2 / +6.6
     - 1.30% (VDD), 0.84% (VSS)

The top's worst setup path in both revisions runs from ``res_ready`` into the
compare partition; see ``r14-shrunk-revision.rst``. Both tops pass lock,
size, structure, placement, design, grid, equiv, rtl, crossings, parasitics,
electrical, corners, bench, coverage, gatesim, macros, power, routing, lvs,
clocks, exceptions, constrained, sdc and mutants (26 of 30 at the top).
DRC passed at the base top in 51 minutes (324 of its 1,620 windows, drawn
by the sign-off command; 134,749 markers in 16 rules that stock blocks break
too are not judged), the first DRC run of the top to finish. The top's levels check reads the channel group's report, which is OPEN
on its mutants, so it stays open at both tops. The shrunk top's DRC passed
too (316 windows, 81 minutes). Its pending rows for slack and levels were
written while its whole run went on, so that run ended on SIGNOFF FAIL; a run
of ``--only slack`` afterwards shows the miss as open under its row::

  OPEN  slack        47 of 48 items passed
        fail setup/func/SS: -0.001174 ns (at least 0), res_ready to u_compare/res_ready; 1 of 12296 endpoints miss

Own checks
----------

Run on the same layouts (``make signoff`` runs them in this order), all
passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Shrunk
   * - flat timing, func SS setup / FF hold
     - +2.8 / +7.0 ps
     - +8.2 / +7.2 ps
   * - flat timing, shift SS setup / FF hold
     - +465.9 / +7.0 ps
     - +469.8 / +7.2 ps
   * - clock tree at SS (clk_core): skew, insertion min to max
     - group 19.6 ps, 239 to 258 ps; compare 10.2 ps, 216 to 224 ps; top with partitions 118 ps, 521 to 620 ps
     - compare 9.6 ps, 215 to 225 ps
   * - clock-tree slew, worst at SS
     - 111 ps at a top buffer input (no limit set)
     -
   * - equivalence of the final netlists with the RTL
     - group, compare, top: pass
     - compare, top: pass
   * - floorplan check: utilization at placement
     - group 48.2%, compare 47.3%
     - compare 56.8%
   * - scan shift simulation
     - 24 and 20 chains pass
     - 20 chains pass
   * - block targets: aspect, channels, SLVT, macros, top chains
     - 4.11, 8.2 um, 0%, 30, 16 chains (longest 318)
     - 4.01, 8.2 um, 0%, 30, 16 chains (longest 318)
   * - pins of the two revisions
     - match
     -
   * - four-state reset check
     - pass
     -

Flat timing and sign-off disagree on the results stream. Flat, with the
compare partition's routed netlist and the flow's extraction, the worst setup
path is ``u_compare`` to ``res_data[10]`` with +2.8 ps, and ``res_ready`` into
the partition has +21.9 ps. Sign-off, with the partition's timing model, gives
``res_data[10]`` +86.3 ps and ``res_ready`` +16.2 ps. On the output path the
two views of the partition (its clock insertion and clock-to-output) differ by
about 83 ps, which was not traced further and is listed as a weakness of the
partition views: both pass, but the output side of the results stream has
less in hand than sign-off shows.
