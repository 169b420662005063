R19: release 1.1
================

R19 is the release run of 1.1: one ``make signoff THREADS=8 CPUS=0-7`` from a clean
clone of commit ``93ab325`` with an empty build folder, then on the same build::

    signoff run signoff/prs_tile.toml --release -j 8 --out build/release/prs_tile
    signoff run signoff/prs_top.toml --release -j 8 --out build/release/prs_top

No commit came between the run and the release but this record. ``make signoff`` took
58 minutes, with a CI run (``.ci/run``, empty HOME, a clean clone of the same commit)
beside it on other cores, which passed in 12 minutes 25 seconds.

Verdicts
--------

::

    SIGNOFF PASS prs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release:
    SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The verdict lines are in ``runs/signoff_prs_*.txt`` and ``runs/release_prs_*.txt``.
The top's ``levels`` check read the tile's release report, which says PASS.
Every project check of ``make checks STAGE=final`` passed, the new ones among them::

    final netlists, resets: pass
    final netlists, idle: pass
    final netlists, workload: pass
    planted open gate: reported, pass
    lookups_hold: proof PASS as expected
    fill_taken: proof PASS as expected
    truncated_hold: proof PASS as expected
    truncated_taken: proof PASS as expected
    planted: proof FAIL as expected

What changed against R17
------------------------

The netlists and DEF files of both levels are the same files as in R17, so every
layout, timing, DRC, LVS and project figure repeats. The tile's bench is now its own,
so the tile's sign-off power and the figures that follow from it moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R19
   * - Tile control mutants, own bench, release
     - 65% (13 of 20)
     - 75% (15 of 20)
   * - Tile full mutant draw, own bench, release
     - 90.0% (27 of 30)
     - 93.3% (28 of 30)
   * - Top mutants, own bench, release (all, control)
     - 93.3%, 90.0%
     - 93.3%, 90.0% (28 of 30, 18 of 20)
   * - Tile coverage, own bench (lines, branches)
     - by the top's bench
     - 98.8%, 98.4%
   * - Tile power over the workload window
     - 1.89 mW (top's bench, tile 0)
     - 2.34 mW (tile's bench)
   * - Block power, sign-off
     - 104.8 mW
     - 108.4 mW
   * - Tile IR drop (VDD, VSS)
     - 0.20%, 0.24%
     - 0.20%, 0.25%
   * - IR sum at the tiles' pins (VDD, VSS)
     - 0.37%, 0.56%
     - 0.42%, 0.63%

The tile's survivors by its own bench are the three parse-state mutants that act only
in reset (13, 107, 108), which ``make parse-gate-proof`` proves harmless, and four
clock-gate mutants that only power shows (2, 92, 95, 106), which the gate watch reports
on the RTL. The tile's coverage misses two lines, the branch of the checks' reset
counter for a reset shorter than three edges, which no run gives.

Unchecked
---------

The SRAM views are typical only, so paths through the SRAMs are estimates. GR-7 stays
open (forced gate enables follow the synchronizer's output as ``rst_n`` falls).
``make view-timing`` was not rerun; its figures are those of R17, whose layout R19
repeats.
