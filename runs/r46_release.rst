R46: release 1.8
================

Release 1.8 is the RTL of R45's last step with its checks brought up to date. Its run is
one ``make signoff THREADS=8 CPUS=7-14`` from a clean clone of commit ``247d804`` with
an empty build folder, then ``signoff run --release`` for the tile and then the top, and
``make view-timing``, all on that build. Both final DEFs equal those of R45's last step
byte for byte.

A first run on ``c14d384`` was stopped. Its tile faults check failed one entry,
``floorplan_chain_over_length``, whose expected message named the tile's chain lengths
(507 to 530), which the new flops had moved to 507 to 531. A faults check of the top on
the same design, run beside it, failed three more:

* ``top_sram_enable`` enabled the match SRAMs with the bank's wake, which the new wake
  makes equal to the grant, so the bench no longer saw it. The patch now enables them in
  the cycle after each grant, and the bench fails on it again.
* ``top_scan_reset_one_stage`` found ``make scan-resets`` failing without its fault. The
  capture runs need the last stretcher flop to hold its chain's fill by the middle of the
  load, and the new chain order put it at position 2,327 of 2,964. The mid-load level now
  follows the flop's position. With that, the second capture after a reset two edges
  before the first differed from the reference in three bits, two bank BIST compare bits
  and an action hit that was unknown. They take SRAM read data, and whether the bank's
  stage gate let the first capture's edge through to the SRAM depends on the reset under
  test, so the 124 registers in the SRAMs' read cones are left out of the comparison.
* The two power faults found no power results, because that build had no runs at
  888.9 ps. ``make signoff`` makes them before the sign-off runs, so they are not a fault
  of the checks.

The scan-link fault's expected message no longer names chain 8's length either.

Results
-------

.. code-block:: text

   SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   release: SIGNOFF PASS prs_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   release: SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, rebuilt

``make signoff`` took 77 minutes, with other runs on the machine's remaining cores, and
every project check passed (``make checks STAGE=final`` inside it). ``faults`` passed at
the tile (17 of 17) and the top (19 of 19, and 20 of 20 at the release with the IR
fault). ``make view-timing`` passed, every view between 1.2 and 3.6 ps under the top at each port group and corner.

.. list-table:: Release 1.8 against release 1.7
   :header-rows: 1

   * - Figure
     - R41
     - R46
   * - Standard cells, full load at 941 ps
     - 32.47 mW
     - 29.67 mW
   * - Quarter rate at 941 ps, against full load
     - 38.0%
     - 35.0%
   * - Top's own cells, quarter against full
     - 42.3%
     - 39.5%
   * - Each tile, quarter against full
     - 33.4%
     - 30.2%
   * - Idle at 941 ps
     - 2.79 mW, 8.6%
     - 1.91 mW, 6.4%
   * - Standard cells at 888.9 ps, full, quarter, idle
     - 34.37, 13.05, 2.94 mW
     - 31.40, 10.97, 2.00 mW
   * - SRAMs in their Liberty view, quarter rate at 941 ps
     - 35.7 mW
     - 11.8 mW
   * - Setup, tile and top on their own, 888.9 ps
     - +24.1, +44.3 ps
     - +24.0, +17.9 ps
   * - Setup flat, 888.9 ps and 941 ps
     - +34.1, +86.2 ps
     - +8.6, +60.7 ps
   * - Hold at FF, tile, top and flat
     - +6.8, +6.9, +7.1 ps
     - +4.8, +7.0, +4.9 ps
   * - Hold cells in the top
     - 5,899
     - 5,708
   * - Flops behind gates, SLVT share of the block
     - 98.41%, 4.68%
     - 99.69%, 6.27%
   * - Static IR drop, top worst and sum at the tiles' pins
     - 1.80%, 0.66%
     - 1.67%, 0.51%
   * - Throughput, round trip
     - 1,270 per kcycle, 5 cycles
     - 1,270 per kcycle, 5 cycles
   * - Mutants, own benches, tile and top
     - 28/30 15/20, 28/30 18/20
     - 29/30 16/20 (release run), 29/30 19/20

The abstracts were compared with release 1.7's (``scripts/lef_compare.py`` on the two
builds' LEF views). The top's abstract is equal in outline, pin names, directions,
layers, shapes and obstructions. The tile's outline (95.904 x 57.51 um) and its 1,350
pins with their names, directions, layers and shapes are equal. Only its obstructions
differ, which follow the routed wires inside it.

What the timing gave up, and why:

* Flat setup at 888.9 ps, 25.5 ps: the worst path runs from a bank's result registers
  into a tile's result fields. The registers sit behind the result stage gate, whose
  branch of the tree the clock-tree stage delivered 37 ps after the registers' mean, so
  the launch is that much later than release 1.7's on the bank gate. The top's own worst
  setup (+17.9 ps) is the same path seen through the tile's view.
* Flat setup at 941 ps, 25.5 ps: the same path.
* Hold at FF, 2.2 ps flat and 2.0 ps at the tile: the worst hold path is now a scan link
  inside a tile, from a window register of one context to the same bit of the next
  (+4.9 ps flat, +4.8 ps in the tile's own run). Hold repair keeps 6 ps at its estimate
  of the wires, and the routed wires took a little over 1 ps of it on this link. The
  tile's clock tree changed with the held select and the vector register's flag.

Not run at this release: nothing that release 1.7 ran was left out. The scan-reset
check changed in this release (the SRAM read cones), and was seen to pass on the new
layout and to fail without the fix, as the first run above records.
