R34: the 1,125 MHz grade, rehearsal
===================================

R34 is one ``make signoff THREADS=8 CPUS=0-7`` from a clean clone of ``847261f`` with an
empty build folder (61 min). It is the first full run of the grade: both levels
synthesized, laid out and repaired at 888.9 ps from the unchanged RTL, release 1.5's
``[frozen]`` table gone, the benches and the sign-off power at the new clocks, and the
project's checks with flat timing and power at both periods.

Results
-------

::

    SIGNOFF PASS prs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    func   SS     setup       34.1         0.0 extracted      (flat, 888.9 ps)
    func   FF     hold         7.1         0.0 extracted
    func   SS     setup       86.2         0.0 extracted      (flat, 941 ps)
    workload      32.47    47.82  100.0%                      (941 ps)
                  32.41 reference, +0.2%

Every project check passed. The layout is the trial's of R33: the same flat figures at
both periods, to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Figure
     - R32 (release 1.5, 941 ps)
     - R34 (888.9 ps)
   * - Tile setup, sign-off
     - +39.2
     - +24.1
   * - Top setup, sign-off
     - +43.8
     - +44.3
   * - Flat setup at its period, and at 941 ps
     - +34.5
     - +34.1, +86.2
   * - Flat hold at FF
     - +7.3
     - +7.1
   * - Cells at TT, full, quarter, idle (mW)
     - 32.41, 12.37, 2.82
     - 34.37, 13.05, 2.94 at 888.9 ps; 32.47, 12.34, 2.79 at 941 ps
   * - Top's hold-repair cells (``make power-breakdown``)
     - 6,006
     - 5,899
   * - Top IR, VDD and VSS
     - 0.77%, 1.68%
     - 0.81%, 1.80%
   * - SLVT, block (``make gating``)
     - 3.92%
     - 4.68%

What followed
-------------

The review of the grade (GR16-1 to GR16-10) read the plan while R34 ran. Its answers
changed files that R34 had used, so the release is a new run (R35):

* The sign-off power of the smallest 256x32 at 888.9 ps came out 3.143 mW, so the
  setting for IR became 2.152 mW in place of the 2.144 mW scaled from 941 ps, which
  left each instance 7 µW under its 5.294 mW (GR16-5).
* The flat-timing script now reports every group with its clock-to-output time and the
  top's side of the tile inputs (GR16-1, GR16-4). The top's IR estimate takes the
  scaled SRAM figures, and the stage stamps hash ``CORE_PERIOD`` (GR16-7).

The power table of the 888.9 ps run was written by this run's ``make signoff`` and not
committed. Its figures are those of R35.
