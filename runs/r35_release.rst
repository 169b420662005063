R35: release 1.6, the 1,125 MHz grade
======================================

R35 is one ``make signoff THREADS=8 CPUS=7-14`` from a clean clone of ``faadaa2`` with
an empty build folder (62 min), then ``signoff run --release`` for the tile and then the
top (both ``-j 8``), then ``make view-timing THREADS=8 CPUS=7-14``, all on that build.
It holds the answers to the grade's review (GR16-1 to GR16-10) that R34 did not.

Results
-------

::

    SIGNOFF PASS prs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    func   SS     setup       34.1         0.0 extracted      (flat, 888.9 ps)
    func   SS     setup       86.2         0.0 extracted      (flat, 941 ps)

The release runs and the views gave::

    SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS every view slack is at most the top's own and within 10 ps of it

Every project check passes (``make checks STAGE=final``). Both final DEFs and the
top's final netlist equal R34's byte for byte, so the layout is R33's trial as well.
Only the sign-off power of the top moved, from 113.74 to 113.83 mW, with the SRAM
setting of GR16-5, and the IR drop with it (VSS 1.7997% to 1.8001%).

.. list-table:: Release 1.6 against 1.5
   :header-rows: 1

   * - Figure
     - R32 (1.5, 941 ps)
     - R35 (1.6, 888.9 ps)
   * - Setup at SS, tile / top / flat (ps)
     - +39.2 / +43.8 / +34.5
     - +24.1 / +44.3 / +34.1
   * - Flat setup of the same layout at 941 ps
     - +34.5
     - +86.2
   * - Hold at FF, tile / top / flat (ps)
     - +7.0 / +6.8 / +7.3
     - +6.8 / +6.9 / +7.1
   * - Flat setup into the SRAMs (ps, estimate)
     - +42.7
     - +45.4
   * - Scan shift, flat setup and hold (ps)
     - +887.5, +7.3
     - +844.2 (one core period less), +7.1
   * - Throughput, round trip, line-rate drops
     - 1,270 per kcycle, 5 cycles, 0
     - 1,270 per kcycle, 5 cycles, 0
   * - Cells at TT, full, quarter, idle (mW)
     - 32.41, 12.37, 2.82
     - 34.37, 13.05, 2.94; at 941 ps 32.47, 12.34, 2.79
   * - Quarter and idle share
     - 38.2%, 8.7%
     - 38.0%, 8.5%
   * - Gated flops, SLVT share (block, ``make gating``)
     - 98.42%, 3.92%
     - 98.41%, 4.68%
   * - IR at full load, top and sum at the tiles' pins (VDD, VSS)
     - 0.77/1.68%, 0.43/0.63%
     - 0.81/1.80%, 0.55/0.66%
   * - Top's hold-repair cells, top cells placed
     - 6,006, 65,880
     - 5,899, 64,336
   * - Spare groups, cells and farthest register from a free spare (top)
     - 30, 510, 52.6 um (10 used)
     - 29, 493, 48.6 um (none used)
   * - View against the top, worst difference
     - 4.4 ps
     - 3.1 ps

The IR figures take the SRAMs at 5.294 and 2.118 mW. At 1.25 times full load the top's
worst is 2.25% and the sum 0.83%, against the 3% of the requirements.

What was not checked
--------------------

The items that R31 lists stay unchecked: the clock-gate watch during a short reset, a
short reset inside the synchronizer's window, in shift or capture, or at the end of a
BIST from ``test_mode``. The benches are as in release 1.5, and the mutants that survive
are those of R32, at ``tile_context.sv`` line 126 (see *Mutation survivors* in the
review record). The SRAM views are typical only.
