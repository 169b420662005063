R55: release 1.10
=================

R55 is release 1.10: one ``make signoff THREADS=8 CPUS=7-14`` from a clean clone of
commit ``896c537`` with an empty build folder (1 h 40 min, with R54's last checks and a
CI run on the other cores for part of it), then on the same build::

    signoff run signoff/prs_tile.toml --release -j 8 --out build/release/prs_tile
    signoff run signoff/prs_top.toml --release -j 8 --out build/release/prs_top
    make view-timing THREADS=8 CPUS=7-14
    make clock-tree STAGE=final THREADS=8 CPUS=7-14

Both levels' final DEFs equal R54's byte for byte, as the layout's inputs are the same
and the thread count is pinned, so R54's layout figures are R55's.

Verdicts
--------

::

    SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff exit 0
    SIGNOFF PASS prs_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS prs_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS every view slack is at most the top's own and within 10 ps of it

The faults check runs one more entry at the top than in release 1.9: shift timing with
``scan_en`` held at 1 again, which ``make flat-timing`` must report as untimed.

Release 1.10 against release 1.9
--------------------------------

.. list-table:: 888.9 ps unless 941 ps is named
   :header-rows: 1

   * - Figure
     - R51 (1.9)
     - R55 (1.10)
   * - Setup: tile, top, flat
     - +24.0, +56.4, +39.9 ps
     - +28.2, +53.2, +41.7 ps
   * - Flat setup at 941 ps
     - +92.0 ps
     - +93.8 ps
   * - Hold at FF: tile, top, flat
     - +4.8, +7.8, +4.9 ps
     - +7.5, +8.3, +7.8 ps
   * - ``scan_en`` in shift, flat setup and hold
     - not timed
     - +6,084.2 and +35.3 ps into 42,259 scan flops and 288 gates
   * - Windows dropped at 1.2 packets a cycle, paced; saturate
     - 5 (on 1.9's RTL, R53); 1,270 per kcycle
     - 0; 1,290 per kcycle
   * - Power at 941 ps: full, quarter, idle
     - 29.41, 10.24 (34.8%), 1.76 mW
     - 29.64, 10.25 (34.6%), 1.68 mW
   * - Top's own clock power at 941 ps, full and quarter
     - 3.98, 2.03 mW
     - 3.98, 1.92 mW
   * - Hold cells in the top (behind the receive pins)
     - 5,405 (1,381)
     - 5,298 (2,112)
   * - Mean insertion at the top's registers, SS
     - 388.7 ps
     - 393.3 ps
   * - IR: top worst, tile, sum at a tile's pins
     - 1.67%, 0.17%, 0.51%
     - 1.68%, 0.18%, 0.54%
   * - Placed cells: tile, top, all levels
     - 16,016, 64,811, 192,939
     - 15,644, 67,023, 192,175
   * - SLVT: tile, top, block
     - 0.71%, 14.81%, 5.44%
     - 1.34%, 14.11%, 5.79%
   * - View against the top
     - 1.1 to 2.6 ps under
     - 1.7 to 5.1 ps under

The top's mean insertion sits 0.3 ps from its target, the tile pins' mean (221.2 ps)
plus the tile's planned 226.8 ps less the 55 ps lead. The top grew by 2,212 placed cells.
The hold cells behind the receive pins rose by 731 while the total fell by 107, the
kind of spread between layouts that the integration notes list as open.

Mutants
-------

The design's own bench kills 29 of 30 of the full draw and 16 of 20 of the control
draw at the tile's release, and 27 of 30 and 17 of 20 at the top's (bars 26 and 14).
In ``make signoff``, with the second benches, 29 of 30 and 18 of 20 at the tile and
29 of 30 and 18 of 20 at the top. The tile's survivors are release 1.9's. Three of the
top's are new with the RTL of 1.10:

* ``after_pick[3]`` inverted in tile 6's key former (29) moves one tile's pick order.
  The tile's bench fails on it in six of its nine runs with the same change in a
  scratch copy of the RTL.
* The reset value of retire's ``released`` flags inverted (99) shows in no reachable
  state, since the flags clear at the first edge after reset.
* The second lane's release term held at 0 for tile 1's context 4 in dispatch (10), at
  the release only, leaves that context busy for good after a retire in a pair. The
  second bench's ``shortreset`` run kills it in ``make signoff``. After the release
  run the design's own bench got a read of ``STATUS`` after each heavy run drains
  (``b50f506``), and with the change in a scratch copy of the RTL ``saturate``,
  ``mixed``, ``tablewrite`` and ``order`` now fail::

      ERROR cycle 8153: read of 000c gave 0000000a, expected 00000002 under mask 00000008

  ``signoff run signoff/prs_top.toml --only design,bench,coverage,mutants`` on that
  commit then gives the top's own bench 28 of 30 and 17 of 20 of the same draw, with
  mutant 10 caught by the ``order`` run, and coverage and both mutant bars pass.

Not checked
-----------

Neither the top's growth in cells nor the receive bus's rise in hold cells was traced
to its cause. The paced run covers one
start phase in the design's bench; other phases and rates were run only in R53's
scratch bench.
