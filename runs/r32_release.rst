R32: release 1.5
================

R32 is one ``make signoff THREADS=8 CPUS=0-7`` from a clean clone of ``5639379`` with
an empty build folder (60 min 37 s), then ``signoff run --release`` for the tile
(``-j 8``) and then the top (``-j 12``), then ``make view-timing THREADS=8``, all on that
build. The make rebuilt release 1.4's top from ``eco/release_1_4.patch``, carried the
reset stretcher onto it in metal and signed off both levels.

The first try
-------------

The first try, at ``6379f20``, stopped after the tile at the start's copy::

    start's sources in build/start_copy
    1 out of 2 hunks FAILED -- saving rejects to file rtl/reset_sync.sv.rej

A comment in ``rtl/reset_sync.sv`` had changed after the patch was written, and the
rehearsal (R31) had reused its copy. The patch was made again against the sources, and
``make ci`` now applies it on every landing (``make start-copy``), so this fault shows
in CI first. The second try is the run below.

Results
-------

::

    SIGNOFF PASS prs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prs_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    func   SS     setup       34.5         0.0 extracted
    func   FF     hold         7.3         0.0 extracted
    final netlists, shortreset: pass

The release runs and the views gave::

    SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS prs_top: 31 passed; not applicable: antenna, rebuilt, faults
    PASS every view slack is at most the top's own and within 10 ps of it

The views give 1.1 to 4.4 ps less port slack than the top at every port group and
corner, as in R29. Every project check passes (``make checks STAGE=final``). The start's ``final.def`` and
the tile's ``final.def`` equal R29's byte for byte, and the top's abstract is the same
file as R29's (``scripts/lef_compare.py``: outline, pins, layers, shapes and
obstructions match). Sign-off ``frozen`` gives 0 cells added, removed, resized or moved
and 20 nets rerouted. The ``shortreset`` run passes on the RTL, on the synthesized
netlists and on the final netlists.

.. list-table:: Release 1.5 against 1.4
   :header-rows: 1

   * - Figure
     - R29 (1.4)
     - R32 (1.5)
   * - Setup at SS, tile / top / flat (ps)
     - +39.2 / +43.8 / +34.6
     - +39.2 / +43.8 / +34.5
   * - Hold at FF, tile / top / flat (ps)
     - +7.0 / +6.8 / +7.3
     - +7.0 / +6.8 / +7.3
   * - Flat setup through the SRAMs (ps, estimate)
     - +42.7
     - +42.7
   * - Scan shift, flat setup and hold (ps)
     - +887.5, +7.3
     - +887.5, +7.3
   * - Throughput, round trip, line-rate drops
     - 1,270 per kcycle, 5 cycles, 0
     - 1,270 per kcycle, 5 cycles, 0
   * - Power at full, quarter and idle load (mW, cells at TT)
     - 32.41, 12.37, 2.82
     - 32.41, 12.37, 2.82
   * - Quarter and idle share
     - 38.2%, 8.7%
     - 38.2%, 8.7%
   * - Gated flops, SLVT share (block)
     - 98.42%, 3.92%
     - 98.42%, 3.92%
   * - IR at full load, top and sum at the tiles' pins (VDD, VSS)
     - 0.77/1.68%, 0.43/0.63%
     - 0.77/1.68%, 0.43/0.63%
   * - Top flops, top cells placed
     - 8,981, 65,880
     - 8,981, 65,880
   * - Spares used, farthest register from a free spare (top)
     - 0, 52.6 um
     - 10, 52.6 um

The top's synthesized netlist of the 1.5 sources has 25,903 cells against 1.4's 25,870.
Besides the stretcher, synthesis mapped the cones of 3,754 register, macro and output
pins outside ``u_reset_sync`` in other but equal ways. The connection list carries only
the pins inside ``u_reset_sync``, ``equiv`` proves the final netlist equal to the new
synthesized one, and the layout took only the ten cells on spares.

What was not checked
--------------------

The items that R31 lists stay unchecked: the clock-gate watch during a short reset, a
short reset inside the synchronizer's window, in shift or capture, or at the end of a
BIST from ``test_mode``.
