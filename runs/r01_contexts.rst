R01: contexts per tile
======================

We chose ``CONTEXTS`` from the first synthesis and the saturating and line-rate bench
runs, as the plan's throughput section sets out. Both values were run on the same RTL
and bench (commit ``516e7f3``), with ``CONTEXTS = 4`` set in a scratch copy of
``rtl/prs_pkg.sv``, through ``signoff run --only bench`` and ``make synth``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 contexts
     - 5 contexts
   * - ``sustained_packets_per_kcycle`` (saturate)
     - 1,084
     - 1,270
   * - Windows dropped at line rate (workload)
     - 148 (run fails)
     - 0
   * - Drops in the mixed-depth run
     - 392
     - 197
   * - Tile cells after synthesis
     - 11,522
     - 13,085
   * - Tile registers
     - 3,376
     - 4,116

With four contexts a context is held about 29.5 cycles per packet at saturation
(32 / 1.084), against the plan's estimate of 27. The extra cycles are the registered
``ctx_done`` in the top, the retire command's column delay and the busy bit that clears
only when that command reaches the tile. Each is a rule of the plan (DR-04, and a
register at both ends of every long wire), so we kept them and took five contexts.

Both tile sizes are far below the planned 24,000 cells. The window and vector registers
dominate the tile, and the field select and the 8-byte extract are shared by all
contexts of a tile, so the logic around them is small. Five is also the value nearer
24,000. We did not pad the tile.

Open: the lookup round trip is 5 cycles in both (``lookup_round_trip_cycles 5``).
