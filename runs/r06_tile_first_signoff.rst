R06: first full sign-off of the routed tile
===========================================

The tile was taken through clock tree, global and detailed routing, fill and GDS
(``make final LEVEL=prs_tile`` at commit ``a377bf1``) and then through the whole
sign-off run (``signoff run signoff/prs_tile.toml -j 6``). The run took about nine
minutes.

Verdict: SIGNOFF FAIL, 24 checks passed, three failed::

    FAIL  coverage     fail branches: 89.286 % (at least 90), 50 of 56 covered
    FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
    ERROR record       runs/signoff.csv has no row for prs_tile

Every layout, timing and deck check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func
     - +74.9 ps
   * - Hold slack, FF, func
     - +6.7 ps
   * - Clock latency and skew at SS
     - 225 ps, 17 ps
   * - Clock slew at TT
     - 30.8 ps (limit 60)
   * - Router violations, DRC markers judged
     - 0, 0
   * - Static IR drop at the workload
     - 0.22% (1.56 mV), against the tile's 0.4%
   * - Power at TT over the workload window
     - 2.43 mW
   * - Utilization
     - 50.0%

Cause of the two function misses: the tile's design description gave its bench only
the ``workload`` run, so the tile's own coverage and mutants were judged on one run of
twelve. With all twelve runs (commit ``cec4c85``) the tile's coverage passes and 26 of
30 mutants are caught, with eight survivors that are being answered with better tests.

The record check needs a run with ``--record``, which is made once the function
checks pass.
