R25: release 1.3
================

R25 is the release run of 1.3: one ``make signoff THREADS=8 CPUS=0-7`` from a clean
clone of commit ``4c70a78`` with an empty build folder, then on the same build::

    signoff run signoff/prs_tile.toml --release -j 8 --out build/release/prs_tile
    signoff run signoff/prs_top.toml --release -j 12 --out build/release/prs_top
    make view-timing THREADS=8

``make signoff`` took 51 minutes. Both levels were laid out by the stage scripts from
``rtl/``, with no ECO. A first try on ``578b07a`` was stopped during the tile's
sign-off, because its top abstract had 1,575 of 1,597 signal pins in new places: the
pin placer had followed the changed netlist. ``4c70a78`` places the pins from a table
of release 1.2's pins, and R25 started again from an empty build folder.

Verdicts
--------

::

    SIGNOFF PASS prs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs on the same build::

    SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check of ``make checks STAGE=final`` passed, the sampled-input check on
both levels and its planted netlist among them. ``make view-timing`` passed, every view
1.3 to 2.8 ps below the top's own slack::

    ports  corner check   layout ps   view ps  view - layout
    rx     SS     setup       175.5     173.0           -2.5
    hv     SS     setup       207.7     206.0           -1.7
    axi    SS     setup       499.0     496.2           -2.8
    test   SS     setup        50.7      47.9           -2.8
    rx     FF     hold         26.9      24.7           -2.2
    hv     FF     hold         47.3      45.4           -1.9
    axi    FF     hold          9.9       7.9           -2.0
    test   FF     hold         29.2      27.9           -1.3
    PASS every view slack is at most the top's own and within 10 ps of it

Figures against R22
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R22 (1.2)
     - R25 (1.3)
   * - Top setup at SS, hold at FF (ps)
     - +39.0, +8.2
     - +37.6, +8.3
   * - Tile setup at SS, hold at FF (ps)
     - +39.3, +5.2
     - +40.5, +7.1
   * - Flat, func setup at SS and hold at FF (ps)
     - +31.3, +5.7
     - +20.4, +7.9
   * - Flat, shift setup at SS and hold at FF (ps)
     - +884.8, +5.7
     - +888.6, +7.9
   * - Top, synthesized and placed cells
     - 25,881 and 67,122
     - 25,859 and 66,506
   * - Standard-cell power, full load (mW)
     - 33.32
     - 32.51
   * - Quarter rate against full load
     - 38.2% (top's own 42.3%)
     - 38.3% (top's own 42.4%)
   * - Idle (mW)
     - 2.88 (8.6%)
     - 2.85 (8.8%)
   * - IR, top VDD and VSS; sum at the tiles' pins
     - 0.76%, 1.68%; 0.42%, 0.63%
     - 0.77%, 1.68%; 0.41%, 0.61%
   * - Gated flops, SLVT share of the block
     - 98.42%, 4.33%
     - 98.42%, 4.09%
   * - Throughput, round trip
     - 1,270 per kcycle, 5 cycles
     - 1,270 per kcycle, 5 cycles

Flat setup gave up 10.9 ps. The worst flat path runs from the crossbar's round-robin
pointer (``u_lookup_xbar.pointer[1]``) to the address of a match SRAM in bank 1. The top was
placed again from its netlist, where R22 kept 1.1's placement, and the SRAM's view is typical only, so this slack is an estimate with 10%
derates on the SRAM. The top's own setup gave up 1.4 ps on the same kind of path. Hold
gained 2.2 ps flat.

The top's abstract against release 1.2's (``scripts/lef_compare.py``)::

    outline 413.586 x 214.92, 1599 pins against 1599
    ABSTRACTS MATCH: outline, pin names, directions, layers, shapes and obstructions

The tile's pins are the same as in 1.2, and its obstructions differ, since the tile was
routed again with the delay cells for hold.

Power
-----

Run R24 gives the breakdown and the attempts. Against R22, the top's hold buffers went
from 8,856 cells and 0.83 mW to fewer cells at 0.32 mW in the candidate, and its clock
tree from 712 cells and 4.40 mW to 589 cells and 4.24 mW. The targets of 1.3 are missed:
full load 32.51 mW against 30.0, quarter rate 38.3% against 36% and the top's own cells
42.4% against 40%. Idle (2.85 mW) is under R22's 2.88 mW.

What was not checked
--------------------

* The ECO stages were not run in this release, since both levels were laid out again.
* No bench run plays a table write that an AXI reset and then a core reset cut (review
  case RV-3).
* The first try on ``578b07a`` was stopped, and its figures are not used.
