R41: release 1.7, the reset coverage and the faults under sign-off
===================================================================

R41 is one ``make signoff THREADS=8 CPUS=7-14`` from a clean clone of ``91af181`` with
an empty build folder (61 min), then ``signoff run --release`` for the tile and then the
top (both ``-j 8``, pinned to cores 7 to 14), then ``make view-timing THREADS=8
CPUS=7-14``, all on that build. The commit holds the reset runs of R36 and R37, the
tile-bench cases of R38, the gating levels and SRAM orientation of R39 and the fault
entries of R39 and R40. The RTL, the constraints and the layout scripts are release
1.6's.

Results
-------

::

    PASS  faults       17 of 17 items passed, 83 s
    SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    PASS  faults       19 of 19 items passed, 229 s
    SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release runs and the views gave::

    PASS  faults       17 of 17 items passed, 85 s
    SIGNOFF PASS prs_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  faults       20 of 20 items passed, 317 s
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS every view slack is at most the top's own and within 10 ps of it

``faults`` is now judged at both levels, where R35 had no entry and found it not
applicable, so each level counts one check more than in R35. The top's IR fault runs
only at the release, on the IR reports that ``make signoff`` kept (``make
ir-reports``).

Both final DEFs equal R35's byte for byte (SHA-256 ``35a37daa...`` for the tile and
``05fc0639...`` for the top), as the RTL and the layout scripts are unchanged, and
``runs/signoff.csv`` was written again with the same figures. Every project check
passes (``make checks STAGE=final``), the new ones among them:

::

    1_synth netlists, shortreset: pass
    final netlists, shortreset: pass
    planted open gate: reported, pass
    BIST from axi after the resets: done after 2571 edges, mbist_done 1, mbist_fail 1, STATUS 0x00000006, BIST_FAIL_MAP 0x00000200
    u_reset_sync.u_held3 is at position 921 of chain 10
    tile level: 19 of 19 gates behind u_root_gate.u_icg

.. list-table:: Release 1.7 against 1.6
   :header-rows: 1

   * - Figure
     - R35 (1.6)
     - R41 (1.7)
   * - Setup at SS, tile / top / flat at 888.9 ps (ps)
     - +24.1 / +44.3 / +34.1
     - the same
   * - Flat setup at 941 ps, hold at FF flat (ps)
     - +86.2, +7.1
     - the same
   * - Cells at TT at 888.9 ps, full, quarter, idle (mW)
     - 34.37, 13.05 (38.0%), 2.94 (8.5%)
     - the same
   * - IR sum at the tiles' pins, VDD and VSS
     - 0.55%, 0.66%
     - the same
   * - Gated flops, SLVT (block)
     - 98.41%, 4.68%
     - the same; every gate in its level (``make gating``)
   * - Mutants, release bar, tile and top (own bench)
     - 28/30 and 15/20; 28/30 and 18/20
     - the same
   * - Mutants, sign-off bar with the second benches
     - 29/30 and 18/20; 30/30 and 19/20
     - the same
   * - ``faults``, tile and top
     - not applicable
     - 17 of 17; 19 of 19 and the IR fault at the release
   * - Reset runs on the RTL and both netlists
     - ``shortreset`` of 1.5, ``resets``
     - with the rows of R36, ``scan-resets`` and ``bist-resets`` (R37)

``make signoff`` took 61 minutes against R35's 62, with power now run once before the
two sign-off runs and once more in the checks.

What went unchecked
-------------------

The limits that the reset runs, the mutants and the faults found are in
*Limits of the verification* in the integration notes. The release counts only the
design's own bench for mutants, and sign-off does not let that bench bind the gate
watch, so the gate-enable survivors of the survivor table stay at the release bar.
