R03: west tiles unmirrored
==========================

The first floorplan mirrored the west tiles in Y so that their lookup pins faced the
banks. A trial detailed route of one tile's 1,348 pin nets in the top (one round)
showed the cost:

.. list-table::
   :header-rows: 1

   * - Tile
     - Orientation
     - Router violations
     - Off-track markers on M3
   * - 0
     - MY
     - 12,387
     - 362 RightWayOnGridOnly, 245 width table, 135 rect only
   * - 0
     - R0
     - 5,985
     - none
   * - 3
     - R0
     - 3,456
     - none

The M3 tracks sit at 0.009 + 0.036k um and the M5 tracks at 0.012 + 0.048k um. A
mirrored tile puts both sets on the top's tracks only if its right edge lies at
0.018 mod 0.036 and at 0.024 mod 0.048 at once, which no position satisfies. Wider pins
do not help, since M3 allows only a few widths.

We placed every tile unmirrored (north R0, south MX), commit ``8a30a22``. The lookup
pin group of the two west columns is then at the end of the tile away from the
banks. The placed top's setup WNS moved from +37.9 ps to +52.3 ps, because the shorter
hv paths of the west tiles outweigh the longer lookup wires of column 0.

The design review record lists this as DR-15.
