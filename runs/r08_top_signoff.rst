R08: first full sign-off of the routed top
==========================================

The top was routed with the eight routed tiles as hard blocks, with the SRAM clock
pins hung on the register tree and the AXI tree delayed to the core tree's mean
arrival (``make final LEVEL=prs_top`` at commit ``71a88b9``, layout of 07:34). A copy of
that layout (``-D layout=build/snap_top2``) went through the whole sign-off run with
``--record`` at commit ``b59f90e``, after the tile's passing run on the same tile GDS
and RTL.

An earlier run on the layout of 07:05 (commit ``5e1d902``) failed gatesim in every run
and start, because the tile's credit check fired before the tile's registered reset
had filled (fixed in ``b59f90e``), failed electrical on ``rst_n`` with no port buffer
and setup by 1 ps at a tile scan input; the layout of 07:34 keeps the ``rst_n`` buffer
and 20 ps of setup in hand. That run was stopped before its DRC, in favour of this one.

Verdict: SIGNOFF FAIL, 27 checks passed, two failed::

    FAIL  drc          fail rule/M9.W.5: 17 of 'Max. width of M9 : 2000nm' at (236.11, 108.81)
                       in prs_top, (111.11, 108.81) in prs_top, (186.11, 108.81) and 14 more
    FAIL  lvs          fail shorts: 61 shorts: _09216_ to net6624, _10851_ to _10940_ to
                       net37031, net19653 to net25136 to net38812 and 56 more

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func
     - +16.3 ps
   * - Hold slack, FF, func
     - +8.1 ps
   * - Clock latency, skew, slew
     - 412 ps, 42 ps, 31.0 ps at TT
   * - Port registers from their mean arrival
     - 14.6 ps
   * - Static IR drop at the workload, fed at the bumps
     - 1.49% (10.4 mV), against the top's 2.0%
   * - Power at TT over the workload window
     - 86.5 mW, of which SRAMs 67.3 mW
   * - Mutants, coverage
     - 29 of 30 and 19 of 20; 100% of lines and branches
   * - Gate-level runs (all twelve, synthesized and final netlists, four starts)
     - 24 of 24, the BIST run among them
   * - Cells in all levels
     - 130,477
   * - Levels
     - pass: the tile's passing run is on the same GDS and RTL

The DRC markers are the M9 straps under the bumps, 6 um wide where M9 allows 2 um.
The flow now draws them 2 um wide (``BUMP_M9_WIDTH``), R09.

Layout figures of the flow's final report: setup WNS +22.0 ps at SS, hold +8.8 ps,
global-route overflow 0, router violations 0, SLVT 10.6% of all instances with fill
(10.75% without), 35,356 um2 of cells with fill and taps.

Flat timing across both levels on the same netlists and extracted SPEF (``make
flat-timing STAGE=final``) now passes: func +2.4 ps setup at SS and +6.9 ps hold at FF,
shift +941 ps and +6.9 ps. The worst func path is a scan input into tile 0.

The LVS shorts are open. The routing check on the DEF is clean, so the shorts are
between shapes that only the GDS holds: the tiles' own metal under the top's wires.
The top routes over the tiles in the M6 bands and in a strip along each tile's pin
edge that the tile's abstract leaves open. Every short joins top-level nets, several of
them three nets at once, which points at one tile shape touching more than one top
wire. The next step is to read the shorts' places from the sign-off's LVS output and
compare the tile's GDS with its abstract in the open strip and bands.
