R29: release 1.4
================

R29 is the release run of 1.4: one ``make signoff THREADS=8 CPUS=0-7`` from a clean
clone of commit ``4e0ac63`` with an empty build folder, then on the same build::

    signoff run signoff/prs_tile.toml --release -j 8 --out build/release/prs_tile
    signoff run signoff/prs_top.toml --release -j 12 --out build/release/prs_top
    make view-timing THREADS=8

``make signoff`` took 56 minutes. Both levels were laid out by the stage scripts from
``rtl/``, with the spare cells of R28 and the hold-repair setup margin of R27.

Two earlier tries did not count. The first, on ``4dcceb2``, was stopped in the top's
sign-off when CI's floorplan check failed on the two spare flops of the AXI slave's
group, which its name test took for core flops (fixed in ``589e981``). The second, on
``ca4c8c1``, gave SIGNOFF PASS at both levels, but ``make checks`` failed in the
sampled-input check: 120 SRAM pins in each mode were reported as fed from "pin CON of
_31901_ is not connected". That full adder's ``SN`` output has Liberty arcs from its own
``CON`` output, which this netlist leaves open, and the check followed them as fan-in.
``4e0ac63`` follows only input pins, and R29 started again from an empty build folder.
Its layouts are the same as the second try's (equal final DEFs at both levels).

Verdicts
--------

::

    SIGNOFF PASS prs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs on the same build::

    SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check of ``make checks STAGE=final`` passed, ``make spares`` and the
sampled-input check with its planted netlist among them. ``make view-timing``
passed, every view 1.1 to 4.4 ps below the top's own slack::

    ports  corner check   layout ps   view ps  view - layout
    rx     SS     setup       199.8     197.1           -2.7
    hv     SS     setup       171.2     166.8           -4.4
    axi    SS     setup       503.9     501.4           -2.5
    test   SS     setup        66.1      61.9           -4.2
    rx     FF     hold         22.8      20.7           -2.1
    hv     FF     hold         32.8      31.7           -1.1
    axi    FF     hold          6.8       4.9           -1.9
    test   FF     hold         17.1      15.2           -1.9
    PASS every view slack is at most the top's own and within 10 ps of it

Figures against R25
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R25
     - R29
   * - Tile setup, hold (sign-off, ps)
     - +40.5, +7.1
     - +39.2, +7.0
   * - Top setup, hold (sign-off, ps)
     - +37.6, +8.3
     - +43.8, +6.8
   * - Flat setup at SS, functional mode (ps)
     - +20.4 (an SRAM address)
     - +34.6 (a path in the top); through the SRAMs +42.7
   * - Flat hold at FF (ps)
     - +7.9
     - +7.3
   * - Power at full load, quarter rate, idle (cells, TT, mW)
     - 32.51, 12.44, 2.85
     - 32.41, 12.37, 2.82
   * - Quarter rate against full load: block, top's own, tile
     - 38.3%, 42.4%, 33.6%
     - 38.2%, 42.6%, 33.3%
   * - Tile power at its own workload (sign-off, mW)
     - 2.34
     - 2.35
   * - Gated flops, SLVT share of the block
     - 98.42%, 4.09%
     - 98.42%, 3.92%
   * - IR drop, top VDD and VSS; sum at a tile's pins
     - 0.77%, 1.68%; 0.41%, 0.61%
     - 0.77%, 1.68%; 0.43%, 0.63%
   * - Instances without fill and taps: tile, top, block
     - 16,008, 66,506, 194,570
     - 16,344, 65,880, 196,632
   * - Spare groups and cells: tile, top
     - none
     - 16 and 272, 30 and 510
   * - Farthest register from a spare of every kind: tile, top (Manhattan)
     - \-
     - 24.8 um, 52.6 um
   * - Scan chains through the tiles, top core, AXI
     - 4,112 to 4,120, 2,943, 90
     - 4,144 to 4,152, 2,962 to 2,963, 92
   * - Throughput, round trip, drops at line rate
     - 1,270 per kcycle, 5 cycles, none
     - 1,270 per kcycle, 5 cycles, none

No level's setup or hold fell by more than 5 ps. The top's hold fell by 1.5 ps and its
setup rose, because hold repair on global routes now leaves 35 ps of setup (R27) and
pads fewer paths. Power moved by under 1% at every load.

The top's abstract matches R25's in outline, pin names, directions, layers, shapes and
obstructions (``scripts/lef_compare.py``). The tile's abstract has R25's outline, 1,350
pins and metal obstructions on M1 to M6, the eight M6 bands among them; only the
threshold-implant shapes differ, as they did between R22 and R25, and the top does not
read them.

Not checked
-----------

The SRAM views are typical only, so the SRAM paths' slack is an estimate. No spare was
used in this release; the metal-only mode of the ECO stages was tried on trial 4 of R28
(run R30), not on R29.
