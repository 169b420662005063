R52: a metal-only change on the top with the designed trunk
============================================================

R52 asked whether the ECO stages' metal-only mode still carries a change onto a routed
top whose clock runs on the designed trunk, and whether the change leaves the trunk as
it was. The start was a copy of R51's routed top (release 1.9, ``916d8c5``), and the
change that of R30: the core reset releases two cycles later, on two new flops that
hold the first synchronizer stage's last two samples. The change was a scratch patch to
``rtl/reset_sync.sv`` in a clone, not committed, and the benches were not run on it. A
short simulation of the old and new synchronizer side by side showed the reset still
asserting at the second edge and releasing exactly two cycles later for pulses of five
cycles or more::

    make final LEVEL=prs_top TOP_FLOW=eco ECO_MODE=metal ECO_START=START \
      ECO_SCOPE=u_reset_sync CPUS=0-6 THREADS=4
    signoff run ECO.toml --only frozen,equiv,routing -j 4 --out SCRATCH

``ECO.toml`` is ``signoff/prs_top.toml`` with a ``[frozen]`` table against the start's
DEF that keeps placement, base layers, ports, pins, pin order, outline and clock tree.

First form of the change
------------------------

Written as R30 wrote it, with the new gates behind ``u_stage2_nor``, the connection list
stopped::

    FAULT added register u_reset_sync.u_delay1 reaches no changed pin inside u_reset_sync
    FAULT net _17368_ has a cone deeper than 6 cells or an undriven input

``_17368_`` is the second stage's D pin. Since release 1.5 its cone runs through the
reset stretcher and three inverters, five of the six cells that the connection list
follows, so two more gates took it past the limit. The change was written again with
the delay terms combined ahead of ``u_stage2_nor``, the same logic. The limit stays in
the integration notes' open items.

Result
------

.. list-table:: New cells and the spares that they took
   :header-rows: 1

   * - New cell
     - Spare
     - Distance to its neighbours (um)
   * - ``u_stage2_nor`` (NOR2)
     - ``spare_reset0_nor0``
     - 0.9
   * - ``u_release_nand`` (NAND2)
     - ``spare_reset0_nand1``
     - 0.3
   * - ``u_release_nor`` (NOR2)
     - ``spare_reach2_nor1``
     - 4.1, 62.0
   * - ``u_delay2`` (flop)
     - ``spare_reset0_flop1``
     - 2.2, 59.8
   * - ``u_delay1`` (flop)
     - ``spare_reset0_flop0``
     - 62.5, 1.4
   * - ``u_hold_nor`` (NOR2, synthesis buffered ``in_reset_n`` otherwise)
     - ``spare_reset0_nor1``
     - 6.9, 41.4, 4.7

``reset0`` holds two NOR2, so the third went to ``reach2``. Fourteen nets were routed
again, and the router moved five signal neighbours, none a clock net. Detailed routing
began with 18 violations and ended with none. The patched top keeps the start's
+35.6 ps setup and +8.3 ps hold at its final stage. Sign-off::

    PASS  equiv        6 of 6 items passed, 88 s
    PASS  frozen       7 of 7 items passed, 221 s
    PASS  routing      6 of 6 items passed, 671 s

The 18 trunk cells (root, feeder, three nodes, four tile taps, four register taps, four
delay buffers and the receive tap) kept their master, place and orientation, and the 18
nets that they drive kept their connections, rule and routed segments exactly (a
comparison of the two DEFs). So the metal-only mode carries a change onto release 1.9's
top and leaves the trunk as it was.

Not run on the result: the other sign-off groups, the benches and the netlist
simulations. An earlier try of the same run on R50's start stopped in ``equiv`` and
``frozen`` on R50's name clash, with the same spares, routing and trunk comparison.
