R54: the first attempt at release 1.10
======================================

R54 is one ``make signoff THREADS=8 CPUS=7-14`` from a clean clone of commit
``c98a71c`` with an empty build folder: the RTL, constraints and flow of release 1.10,
with the bench of that day. It laid both levels out again and met timing, power and
the layout's checks, but sign-off failed at both levels on four things, three of
which were the bench's and one the top's views.

.. list-table:: Sign-off of R54
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - coverage, mutants (both levels)
     - error: ``shortreset`` of the second bench fails with no mutant on
     - the run's sweep of both resets over a register read stopped at 11 cycles after
       queueing, and the read now ends at 11, since the drain before it ends a cycle
       sooner
     - the sweep runs to 13 cycles (``188d9bd``)
   * - crossings (top)
     - unlisted crossing in shift: ``rst_n`` to ``u_reset_sync.u_stage1``
     - shift mode now times ``scan_en`` as data, so its capture edge takes ``rst_n``
       as the functional mode does
     - the reset's ``[[crossing]]`` entry covers both modes (``dbb5375``)
   * - faults (top), ``top_window_gate_reset`` and ``top_bank_gate_open``
     - the command fails without the fault
     - ``make gate-checks`` and ``gate-checks-netlist`` run ``shortreset`` too
     - as above
   * - faults (top), ``top_view_faster``
     - the command fails without the fault
     - ``make view-timing``: the view gave ``test_mode``'s hold at FF 0.3 ps more than
       the top
     - the views' guard is 3 ps (``896c537``)
   * - levels (top)
     - the tile's report says FAIL
     - the tile's coverage and mutants
     - as above

``make view-timing`` on R54's build, with release 1.9's guard of 1 ps::

    test   FF     hold         20.3      20.6            0.3
    FAIL test hold at FF: the view gives 0.3 ps more than the top

The worst path runs from ``test_mode`` into ``u_mbist.running``. In the routed top the
port's driver takes 6.2 ps into its net, and in the wrapper around the view 8.9 ps into
the model's pin, so the view's data arrives 2.7 ps later and its hold slack is 2.3 ps
above the layout's, counted from the mean, where the move gave 2.0 ps of guard. Writing
the view again from release 1.9's functional constraints, and again with release 1.9's
view script, gave the same 20.6 ps, so neither of 1.10's changes to them is the cause.
With a guard of 3 ps every view slack is 1.7 to 5.1 ps under the top's own::

    rx     SS     setup       123.7     119.0           -4.7
    hv     SS     setup       143.6     138.5           -5.1
    axi    SS     setup       412.0     407.4           -4.6
    test   SS     setup        35.7      30.6           -5.1
    rx     FF     hold         15.7      11.6           -4.1
    hv     FF     hold         41.1      38.1           -3.0
    axi    FF     hold         10.6       6.9           -3.7
    test   FF     hold         20.3      18.6           -1.7
    PASS every view slack is at most the top's own and within 10 ps of it

Every other check of sign-off passed at both levels. The layout's figures, which
release 1.10's run repeats because the layout's inputs are the same:

.. list-table:: R54 against release 1.9 (R51), 888.9 ps unless 941 ps is named
   :header-rows: 1

   * - Figure
     - R51
     - R54
   * - Setup: tile, top, flat
     - +24.0, +56.4, +39.9 ps
     - +28.2, +53.2, +41.7 ps
   * - Flat setup at 941 ps
     - +92.0 ps
     - +93.8 ps
   * - Hold at FF: tile, top, flat
     - +4.8, +7.8, +4.9 ps
     - +7.5, +8.3, +7.8 ps
   * - ``scan_en`` in shift, flat, setup and hold
     - not timed
     - +6,084.2 and +35.3 ps, into all 42,259 SE pins and 288 gate pins
   * - Placed cells in the top, in all levels
     - 64,811, 192,939
     - 67,023, 192,175
   * - Power at 941 ps, full, quarter, idle
     - 29.41, 10.24 (34.8%), 1.76 mW
     - 29.64, 10.25 (34.6%), 1.68 mW
   * - Top's own clock power at 941 ps, full and quarter
     - 3.98, 2.03 mW
     - 3.98, 1.92 mW
   * - Hold cells in the top
     - 5,405
     - 5,298
   * - Sustained drops at 1.2, saturate
     - not measured, 1,270
     - 0, 1,290

The first release try of 1.10, a run of ``dbb5375`` started before the view's fault was
understood, was stopped during the top's layout and decided nothing.
