R05: floorplan check on a bad input
===================================

``scripts/check_floorplan.py`` holds the placed DEFs and the flow's layer settings to
the floorplan and scan targets. On the placed tile and top of R02 it passed all 27
items. On copies with one tile pin moved to M4 and one north tile mirrored it failed::

    FAIL  every tile pin is on M3 or M5 (1 not, e.g. ['cfg_max_lookups[0]'])
    FAIL  g_tile\[2\].u_tile (east, north) is FN, expected N
    floorplan check: 2 failed

and exited with 1.
