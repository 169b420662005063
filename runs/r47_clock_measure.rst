R47: the top's clock tree in release 1.8, measured
====================================================

R47 measured the clock distribution of release 1.8's routed top (R46, ``247d804``) with
the two new reports of ``b52fdc0``, on a copy of R46's build, before any change to the
tree::

    make clock-tree STAGE=final
    make clock-tree STAGE=7_cts
    make flat-timing STAGE=final
    make flat-timing STAGE=final CORE_PERIOD=941

``make clock-tree`` times the routed top with its tiles' views at SS and FF with the
extracted parasitics, walks both clock trees from their pins, and splits the top's own
clock power from the per-instance power of R46's power runs. ``make flat-timing`` now
also splits the clock paths of the ten worst setup and hold endpoints into their common
and unshared parts, and reads the derate's cost on each from the arrivals with and
without the derates.

Insertion delay
---------------

.. list-table:: Clock arrival at the sinks of R46's top, mean and range in ps
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - Tiles' clock pins (8)
     - 182.2 to 193.2
     - 114.4 to 124.8
   * - SRAM clock pins, by bank (4 each)
     - 410.9 to 421.2 (405.9 to 424.7)
     - 244.4 to 251.1
   * - Receive pin registers (behind the pin gate, 1,036)
     - 390.7 (388.4 to 393.0)
     - 233.0
   * - Dispatch, window repeater and ingress window branches (512 each)
     - 403.7 to 423.6
     - 238.0 to 251.3
   * - Crossbar queue entry branches (32, 27 to 31 registers each)
     - 409.7 to 426.1
     - 245.1 to 254.3
   * - Bank stage branches (match, action, result, bank gate)
     - 407.4 to 426.3
     - 242.8 to 254.7
   * - Retire lanes and output registers (208 to 210 each)
     - 411.3 to 417.1
     - 243.9 to 250.8
   * - Free registers (control, reset, 75 in all)
     - 401.6 to 417.4
     - 244.3 to 253.1
   * - Core clock's port registers (1,469)
     - 397.5 (388.4 to 415.3)
     - 237.7
   * - All core clock registers of the top (8,893)
     - 409.8 (388.4 to 428.9)
     - 244.4 (230.6 to 257.1)
   * - AXI clock's registers (92)
     - 417.0 (414.7 to 418.4)
     - 239.3

The tiles' registers sit 226.8 ps after their clock pin at SS (the tile's own report),
so at about 413 ps, 3 ps after the top's mean. Gated branches of one kind differ by up
to 20 ps from each other.

The tree
--------

The core clock's tree holds 552 buffers (336 BUFx12f, 121 BUFx4, 95 BUFx8) and 126
clock gates: 99 buffers between the pin and the gates and 453 behind them. One buffer
drives nothing (``clknet_leaf_17_clk``), left by release 1.8's pin-gate loop. The tile
pins sit 5 levels deep, the registers 11 to 13. Its wire is 4,023 um above the gates,
mostly on M6 and M7, and 21,162 um below them on M2 to M7. The AXI clock's tree has 19
buffers above its two gates and 6 below them.

Power
-----

.. list-table:: Clock power of the top's own cells at TT and 941 ps (mW), R46
   :header-rows: 1

   * - Part
     - Full load
     - Quarter rate
     - Idle
   * - Root to gates (99 buffers)
     - 1.00
     - 1.00
     - 1.00
   * - Gates (126)
     - 0.13
     - 0.08
     - 0.05
   * - Gate to flops (453 buffers)
     - 3.08
     - 1.04
     - 0.00
   * - AXI clock (19 + 6 buffers, 2 gates)
     - 0.03
     - 0.03
     - 0.03
   * - Total
     - 4.25
     - 2.16
     - 1.09

The power table's Clock column gives 4.24, 2.15 and 1.07 mW, because it takes clock
cells by name and left out the 12 delay buffers at the AXI clock's root (0.016 mW).
From release 1.9 it counts them. At 888.9 ps the total is 4.50, 2.29 and 1.15 mW.

The worst paths' clock paths
----------------------------

.. list-table:: Ten worst flat setup endpoints at 888.9 ps and ten worst hold endpoints at FF, R46
   :header-rows: 1

   * - Paths
     - Slack
     - Common node (arrival)
     - Unshared, launch and capture
     - Derate's cost
     - Reconvergence credit
   * - Bank result registers into a tile's result fields (9 endpoints)
     - +8.6 to +24.6
     - a tree buffer near the root (104.9 ps)
     - 336.8 to 341.9 and 271.5 to 274.3 ps
     - 30.3 to 30.7 ps
     - 14.2 ps
   * - Crossbar fill count into its pointer
     - +21.4
     - a leaf buffer (431.1 ps)
     - 0.9 and 0.7 ps
     - 0.0 ps
     - 62.9 ps
   * - Scan links inside a tile, hold at FF (10)
     - +4.9 and +5.5
     - a buffer of the tile's tree
     - 50.8 to 65.6 and 65.3 to 83.5 ps
     - 5.8 to 7.5 ps
     - 23.1 to 28.2 ps

At 941 ps the same endpoints come in the same order, setup from +60.7 ps, with the same
clock figures.

The worst path's launch clock arrives at 446.9 ps, its capture clock at 367.8 ps, with
14.2 ps of credit. Of the 95 ps that ``make flat-timing`` has long reported as skew, 30
ps are the setup uncertainty, 30.3 ps the derate on the unshared branches and about 35
ps the late result-gate branch. The plan's R33 table read 57 to 90 ps of skew on each
failing group as the derate alone. That overstated the derate by about a factor of
three on the paths inside the top, and by about a factor of two on those into a tile,
which carry the tile's own tree. The plan now says so.

What follows
------------

- The common node of the paths into the tiles lies 105 ps down a 410 ps tree, so most
  of each clock path is unshared. A trunk that carries the clock to each tile column
  before it branches can move the common node down to 126 to 170 ps.
- The late branches, not the derate, set the worst path. Gates placed with their
  registers and a tree balanced below planned taps should bring them to the mean.
- Power above the gates is a quarter of the top's clock power, and it runs at every
  load. Below the gates, 290 of the 453 buffers are BUFx12f.
