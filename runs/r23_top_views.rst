R23: the top's timing views against its own port timing
=========================================================

R23 writes the top's timing views again from R22's routed top and holds them against
the top with ``make view-timing``. The layout, its extracted wires and the tile's views
are R22's files. Only the views of the top and the check changed (commits ``65ca427``
and ``23c7155``).

Cause
-----

In R22 the views gave 6.8 to 29.7 ps more port slack than the top's own timing. We
read the worst path of each group on both sides. The view's arcs reproduce the top. The
difference lies in where a budget starts. The SDC counts each budget from one reference
register near the mean clock arrival, and the timer takes that register's late arrival
for an input's setup and its early arrival for an input's hold. For outputs it is the
reverse, and the common part of the launch and reference clock paths is credited back.
The wrapper counts the same budget from the mean. On the ``rx_valid`` setup path at SS
the two sides differ only in the input's start::

    layout   446.5  446.5 ^ u_dispatch.win0_data[327]$_DFF_P_/CLK
             376.0  822.5 ^ input external delay
    view     795.7  795.7 ^ input external delay

That is 446.5 ps late arrival against a 419.7 ps mean, or the whole 26.8 ps of the
row. On the ``hv1_data[15]`` setup path the top's required time starts from the early
arrival (383.0 ps) and takes 14.1 ps of reconvergence pessimism back, which leaves
22.6 ps. Every ``hv*`` output gets the same 14.1 ps, because they all leave the
reference register's clock path at the same buffer.

Two ways in the writer of the view were tried first and did nothing. Source latency on
the clocks leaves the written Liberty byte for byte the same. A clock derate moves
only the setup and hold arcs, and by a share of each register's latency rather than a
fixed amount. The clock-to-output arcs are written without derates.

Fix
---

The view session now times the top twice after the view is written, with the SDC's
drivers and scan_en held at 0 as in the top's own timing. It first counts the budgets
from the reference register as the SDC does, and then from the mean clock arrival,
by setting each recorded port delay again without its reference pin. The difference
of the two worst slacks at each port and check is that port's offset. It is added to
the port's arcs in the written Liberty, as follows:

* an input's setup arcs grow by its setup offset and its hold arcs by its hold offset
* an output's late clock-to-output arcs grow by its setup offset
* an output's early clock-to-output arcs (the groups with an ``sdf_cond``) shrink by its
  hold offset
* a port that no functional path passes at a check takes the largest offset of that
  check (the ``scan_in`` setup arcs, for example)

Each move is the offset plus 1 ps and 6% of its size. Moved by the offset alone, the
``rx_*`` setup row came out 0.1 ps and the ``hv*`` hold row 0.2 ps above the top. The
first is the view's own error, and the second the 5% derate that the level above puts
on the moved clock-to-output arcs. The per-port offsets are written beside the view
(``prs_top_CORNER.offsets``), and the view report gives the largest::

    Largest port offset SS max (ps)     36.7
    Largest port offset SS min (ps)     36.7
    Largest port offset FF max (ps)     19.7
    Largest port offset FF min (ps)     19.7

Some ``s_axi_*`` outputs have an offset of -12.2 ps at SS, where the view counted from
the mean had been pessimistic, because the ``axi_clk`` path shared with the reference
register is long. They are moved the other way. The tile's views are written without
offsets and came out as the same files as R22's. The top's LEF is also unchanged.

``make view-timing`` now fails where a view gives more slack than the top at any group,
corner and check, or more than 10 ps less, and where a figure is missing.

Results
-------

.. list-table:: View slack minus the top's own (ps)
   :header-rows: 1

   * - Ports
     - Corner and check
     - Top
     - R22 view
     - R23 view
   * - ``rx_*``
     - SS setup
     - 196.9
     - 223.7 (+26.8)
     - 194.3 (-2.6)
   * - ``hv*``
     - SS setup
     - 201.7
     - 223.5 (+21.8)
     - 197.4 (-4.3)
   * - ``s_axi_*``
     - SS setup
     - 511.5
     - 541.2 (+29.7)
     - 508.7 (-2.8)
   * - test ports
     - SS setup
     - 46.4
     - 72.9 (+26.5)
     - 43.6 (-2.8)
   * - ``rx_*``
     - FF hold
     - 23.4
     - 43.0 (+19.6)
     - 21.1 (-2.3)
   * - ``hv*``
     - FF hold
     - 32.4
     - 39.2 (+6.8)
     - 31.2 (-1.2)
   * - ``s_axi_*``
     - FF hold
     - 7.9
     - 24.6 (+16.7)
     - 5.9 (-2.0)
   * - test ports
     - FF hold
     - 34.3
     - 44.7 (+10.4)
     - 32.2 (-2.1)

On R22's views the check lists all eight rows and exits 1::

    FAIL rx setup at SS: the view gives 26.8 ps more than the top
    FAIL hv hold at FF: the view gives 6.8 ps more than the top

On the new views it passes::

    PASS every view slack is at most the top's own and within 10 ps of it

A copy of the new logs with the ``hv*`` view row lowered by 17.4 ps failed on the band,
and one with the ``s_axi_*`` FF row removed failed on the missing figure.

Commands
--------

The build folder held copies of R22's ``prs_top``, ``prs_tile`` and ``eco`` folders,
and R22's top views were kept apart in ``build/r22_views``::

    make views LEVEL=prs_top -o build/prs_top/13_eco_final.odb SDC_FUNC=constraints/prs_top.func.sdc THREADS=4
    make view-timing TOP_SDC_DIR=constraints THREADS=4
    make view-timing TOP_SDC_DIR=constraints THREADS=4 TOP_VIEWS=build/r22_views CHECKS_DIR=build/checks_r22

The three corners' views took 20 s and the check 11 s. The constraints were read from
``constraints/``, which equals R22's patched copy. On this checkout the patched copy
cannot be made again, because the patch is already in the sources and no longer
applies, so a plain ``make views LEVEL=prs_top`` stops there.

Not checked
-----------

* TT, shift mode, hold at SS and setup at FF were not compared.
* The views were not written by a full ``make signoff`` or ``make handoff`` from an
  empty build folder, and sign-off was not run, because no layout changed.
* Flat timing of the chip against the new views was not run. The offsets hold only for
  budgets counted from the mean clock arrival, as the interface states them.
