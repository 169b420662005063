R33: where the time goes at 888.9 ps, and a trial layout
========================================================

R33 timed release 1.5's routed layouts (R32) flat at the 1,125 MHz grade's period,
grouped the failing endpoints by class, and then laid both levels out again from the
unchanged RTL with the constraints at 888.9 ps, to judge the first fix of the plan
before any RTL change. The constraints take the period from one variable
(``1789b2a``), and ``scripts/flat_timing.tcl`` now groups failing endpoints
(``e5c71db``). The trial is ``make final LEVEL=prs_tile``, ``make views
LEVEL=prs_tile`` and ``make final LEVEL=prs_top TOP_FLOW=full``, all with
``THREADS=8 CPUS=0-7``, on a clone at ``e5c71db``.

Release 1.5 at 888.9 ps
-----------------------

R32's netlists and extracted wires, linked flat and timed with ``CORE_PERIOD=888.9``::

    RESULT func SS max wns -17.6 tns -175.1 wires extracted
    GROUP func SS top/u_counters 1 -17.6 cells 695.9 levels 22 wires 4.9 sram 0.0 skew 62.3 setup 29.5
    GROUP func SS top/u_retire 10 -13.9 cells 700.4 levels 20 wires 8.2 sram 0.0 skew 57.5 setup 25.2
    GROUP func SS srams/u_bank 10 -9.4 cells 700.9 levels 20 wires 11.0 sram 0.0 skew 68.8 setup 50.0
    GROUP func SS top/u_lookup_xbar 3 -9.4 cells 692.4 levels 24 wires 6.6 sram 0.0 skew 63.0 setup 24.7
    GROUP func SS top_to_tile/u_context 1 -7.2 cells 579.1 levels 15 wires 103.6 sram 0.0 skew 72.1 setup 24.0
    GROUP func SS top_to_tile/u_result_apply 2 -6.0 cells 595.5 levels 16 wires 69.8 sram 0.0 skew 89.9 setup 35.7

That is 27 endpoints. Inside the tiles the worst is +11.6 ps, from a tile to the top
+43.3 ps and at the ports +10.6 ps, and hold at FF is +7.3 ps. Every failing path is
deep logic in the top or entering a tile. Only the two into the tiles carry much wire
(70 to 104 ps), and none starts at an SRAM. Each was left on small RVT cells because repair stops once a path meets
941 ps with its margin. *Speed grade at 1,125 MHz* in the plan has the table and
the fallbacks.

Trial layout at 888.9 ps
------------------------

Synthesis and every repair stage ran at the new period. The tile's synthesis grew from
13,239 to 13,400 cells and the top's stayed at 25,913 (R32's top: 25,903). Both layouts
routed with no overflow and no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - R32 timed at 888.9 ps
     - Trial at 888.9 ps
   * - Tile alone, setup WNS (its own budgets)
     - about -13 (+39.7 at 941 ps)
     - +19.0
   * - Top alone, setup WNS (tile abstracts)
     - about -8 (+43.8 at 941 ps)
     - +34.1
   * - Flat setup WNS, ``func`` at SS
     - -17.6
     - +34.1
   * - Flat hold WNS, ``func`` at FF
     - +7.3
     - +7.1
   * - Counters, worst
     - -17.6
     - +62.1
   * - Retire pick, worst
     - -13.9
     - +89.6
   * - SRAM match addresses, worst
     - -9.4
     - +45.4
   * - Crossbar grant count, worst
     - -9.4
     - +34.1
   * - Parse settings into ``done``, worst
     - -7.2
     - +45.5
   * - Results into ``result_apply``, worst
     - -6.0
     - +55.6
   * - Flat setup WNS timed at 941 ps
     - +34.5
     - +86.2
   * - Cell area with taps, tile and top (um²)
     - 2,775.5 and 8,911.8
     - 2,781.7 and 8,777.4

The group figures come from ``scripts/flat_timing.tcl`` as it now stands, which
reports every group among the 20,000 worst endpoints, splits paths into and out of the
SRAMs, and adds the launching register's clock-to-output time. Timed again with it,
the trial gives::

    GROUP func SS top/u_lookup_xbar 0 34.1 launch 98.1 cells 681.5 levels 20 wires 3.0 skew 43.4 setup 28.7
    GROUP func SS into_srams/u_bank 0 45.4 launch 98.1 cells 617.7 levels 19 wires 5.1 skew 72.6 setup 50.0
    GROUP func SS top_to_tile/u_context 0 45.5 launch 112.1 cells 516.9 levels 14 wires 105.2 skew 85.3 setup 24.0
    GROUP func SS top_to_tile/u_result_apply 0 55.6 launch 86.1 cells 608.4 levels 19 wires 22.6 skew 87.6 setup 28.6
    GROUP func SS top/u_counters 0 62.1 launch 91.0 cells 645.1 levels 23 wires 4.8 skew 56.8 setup 29.0
    GROUP func SS top/u_retire 0 89.6 launch 115.5 cells 567.6 levels 18 wires 20.3 skew 73.0 setup 22.9
    GROUP func SS out_of_srams/u_bank 0 211.8 launch 239.8 cells 372.3 levels 11 wires 17.4 skew 32.9 setup 14.7

The worst result path ends at ``limit_reached`` here, where R32's ended at
``advanced_offset``. The paths are as deep as
before (the counter's is 23 levels, the grant count's 20), so the gain is in cell
sizes and thresholds. The counter's path gained 79.7 ps: 51 ps in its cells, 23 ps in
the launching flop and 6 ps in skew. The top's instances on SLVT rose from 6.1% to
10.4% by the final report's count, which includes fill. The grant count
(``u_lookup_xbar.fill[4][0]`` to ``lookup_grants[1]``, 681 ps in cells) is now the
worst path of the block.

The new script also gives the top's side of each tile input on the worst path through
it. In the trial the results' worst paths took 327 to 374 ps of their 418 ps share,
and in R32 at 888.9 ps 392 to 568 ps, so R32's result paths into tiles 0, 3 and 5 met
941 ps only because their part inside the tile was short.

The first fix meets every timing target, so the RTL stays as it is for the grade. Power
at both clocks, IR, the project checks and the sign-off command were not run on the
trial. They ran on R34.
