R51: release 1.9
================

Release 1.9 is release 1.8's RTL, constraints and tile with the top's clock distribution
designed from the floorplan (R47 to R50). Its run is one ``make signoff THREADS=8
CPUS=7-14`` from a clean clone of commit ``916d8c5`` with an empty build folder, then
``signoff run --release`` for the tile and then the top, and ``make view-timing``, all
on that build. The tile's DEF equals release 1.8's byte for byte. The top's layout is
trial T9 of R48, whose settings the release commit takes, with the trunk's nets renamed
(R50): every figure of the stage reports and checks below that T9 measured came out the
same.

Results
-------

.. code-block:: text

   SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   release: SIGNOFF PASS prs_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   release: SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, rebuilt

``make signoff`` took 68 minutes, and every project check passed (``make checks
STAGE=final`` inside it). ``faults`` passed at the tile (17 of 17) and the top (19 of
19, and 20 of 20 at the release with the IR fault). ``make view-timing`` passed, every
view between 1.1 and 2.6 ps under the top at each port group and corner. The
abstracts were compared with release 1.8's (``scripts/lef_compare.py``): the tile's LEF
is the same file, and the top's is equal in outline, pin names, directions, layers,
shapes and obstructions.

.. list-table:: Release 1.9 against release 1.8
   :header-rows: 1

   * - Figure
     - R46
     - R51
   * - Flat setup at 888.9 and 941 ps
     - +8.6, +60.7 ps
     - +39.9, +92.0 ps
   * - Setup, tile and top on their own, 888.9 ps
     - +24.0, +17.9 ps
     - +24.0, +56.4 ps
   * - Hold at FF, tile, top and flat
     - +4.8, +7.0, +4.9 ps
     - +4.8, +7.8, +4.9 ps
   * - Mean insertion at the top's registers, SS and FF
     - 409.8, 244.4 ps
     - 388.7, 237.3 ps
   * - Top's own clock power at 941 ps, full, quarter, idle
     - 4.25, 2.16, 1.09 mW
     - 3.98, 2.03, 0.98 mW
   * - Root to gates, gates, gate to flops, full load
     - 1.00, 0.13, 3.08 mW
     - 0.90, 0.13, 2.92 mW
   * - Hold cells in the top (receive bus and its first stage)
     - 5,708 (1,187)
     - 5,405 (1,381)
   * - Standard cells at 941 ps, full, quarter, idle
     - 29.67, 10.38 (35.0%), 1.91 mW (6.4%)
     - 29.41, 10.24 (34.8%), 1.76 mW (6.0%)
   * - Top's own cells and each tile, quarter against full
     - 39.5%, 30.2%
     - 39.2%, 30.2%
   * - Standard cells at 888.9 ps, full, quarter, idle
     - 31.40, 10.97, 2.00 mW
     - 31.12, 10.82, 1.85 mW
   * - Flops behind gates, SLVT share of the block and of the top
     - 99.69%, 6.27%, 17.24%
     - 99.69%, 5.44%, 14.81%
   * - Placed cells, top and block
     - 64,972, 193,100
     - 64,811, 192,939
   * - Static IR drop, top worst and sum at the tiles' pins
     - 1.67%, 0.51%
     - 1.67%, 0.51%
   * - Throughput, round trip, mixed drops
     - 1,270 per kcycle, 5 cycles, 197
     - 1,270 per kcycle, 5 cycles, 197
   * - Mutants, own benches, tile and top (release runs)
     - 29/30 16/20, 29/30 19/20
     - 29/30 16/20, 29/30 19/20, the same survivors

The trunk's routed latencies against the plan, at SS: root 43.6 ps (46), feeder 82.8
(83), centre node 127.0 (126), half nodes 174.4 and 175.8 (170), tile taps 208.3 to
210.7 (205), register taps 237.3 to 240.6 (230), receive tap 208.1 (202), tile clock
pins 216.2 to 218.7 (215). Each is within 11 ps of the plan, later because routed
wires are slower than the tree stage's estimate. The pin registers lead the top's mean
by 37.9 ps at SS, and the core clock's port registers lie within 31.6 ps of their own
mean (44 ps allowed).

The worst flat path at 888.9 ps runs from a parse setting in ``u_cfg_ctrl`` into
tile 4's context (+39.9 ps). Its clock paths part at the centre node, with 277.7 and
285.6 ps unshared, and the derate takes 28.2 ps of them, as the plan's table gives for
parse settings into a tile of the other half (261 and 314 ps, 29 ps). The top's own worst paths (+62.8 ps flat, the retire
pick) and the paths out of the tiles (+53.3 ps) keep more. Hold across the tile edge
fell to +12.9 ps at FF (the tile's reset register, from ``tile_rst_n``), from +47.0 ps,
with no hold cell on it, because the top's registers lead the tiles'.

The top's first release run failed its ``faults`` check in 11 of 20 entries, each with
``No space left on device`` while copying the project for a planted fault: the
machine's disk had filled with the trial builds. After those were deleted, the top's
release run was made again on the same build and passed, and ``make view-timing`` after
it. The tile's release run and ``make signoff`` were not affected.

Not run at this release: nothing that release 1.8 ran was left out. ``make clock-tree``
is new and ran after ``make signoff`` on the same build, at the final, route and tree
stages (the two earlier stages have no power runs, so their power split fails as
designed).
