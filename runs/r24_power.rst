R24: power breakdown and recovery for release 1.3
====================================================

R22 left standard-cell power at 33.32 mW at full load, 12.74 mW (38.2%) at a quarter
of the packet rate and 2.88 mW (8.6%) idle. Release 1.3 aims at 30.0 mW at full load,
36% of that at a quarter rate (and 40% for the top's own cells and each tile), and no
more than R22's idle power. The bench and its workloads were held fixed, so every
figure below comes from the same three runs on a netlist.

Breakdown
---------

``make power-breakdown`` now splits the per-instance power by level, unit and kind,
splits the clock into the buffers above the gates, the gates, the buffers below them
and the ungated branches, and counts the cells that each stage adds. On R22's routed
netlists (``make power-breakdown STAGE=final``, excerpt, mW):

.. list-table::
   :header-rows: 1

   * - Item
     - Full
     - Quarter
     - Idle
   * - Top, clock root to gates (86 buffers)
     - 0.82
     - 0.82
     - 0.82
   * - Top, ungated clock branches (95 buffers)
     - 0.59
     - 0.59
     - 0.59
   * - Top, 614 flops on an ungated clock (register power)
     - 0.90
     - 0.82
     - 0.79
   * - Tiles, clock root to gates (eight tiles)
     - 0.76
     - 0.56
     - 0.07
   * - Top, placement and repair buffers (32,007 cells)
     - 4.90
     - 1.80
     - 0.18
   * - Top, hold buffers (8,856 cells)
     - 0.83
     - 0.26
     - 0.00
   * - Top, clock tree (712 cells)
     - 4.40
     - 2.47
     - 1.41
   * - Tiles, placement and repair buffers (8 x 2,329 cells)
     - 3.64
     - 0.98
     - 0.01
   * - Tiles, clock tree (8 x 172 cells)
     - 3.07
     - 1.43
     - 0.34
   * - Top, synthesized cells (25,545)
     - 7.73
     - 3.02
     - 0.85

The top placed 67,122 cells against 25,875 synthesized. Timing-driven global placement
kept 30,493 buffers, most of them on the spine's long buses between the tiles' pins and
the retire lanes, the crossbar queues and the bank muxes. Hold repair added 8,856, and
6,221 of these were already in place after the tree. In the start below, 4,607 of
the 6,263 hold buffers after the tree delayed the 1,024 ``pin_data`` inputs. The pin
registers are clocked behind their gate about 31 ps after the early arrival of the
reference register, and the input budget starts from that early arrival, so each bit
took five to six BUFx2.

The largest items that do not scale with load are the top's clock above its gates
(0.82 mW), its ungated branches (0.59 mW) and flops (0.79 mW idle), and the tiles'
ungated branch in ``key_issue`` (0.26 mW over eight tiles). The largest at full load
are the retire registers (2.28 mW), the repair buffers of the retire lanes (1.94 mW)
and of the tiles' result extract (1.89 mW), and the tiles' context vectors (1.77 mW).

Attempts
--------

Each attempt changed one setting of the top's flow in a scratch copy of commit
``6d22d97`` (release 1.2's sources folded into ``rtl/``) and was judged after the clock
tree, with wires estimated from the placement and power from the same three bench runs.
A setting that changes the placement moves every item a little, so a change counts
only where the item that it aims at moved.

.. list-table:: Power after the clock tree, estimated wires (mW)
   :header-rows: 1

   * - Attempt and aim
     - Full
     - Quarter
     - Idle
     - Setup WNS (ps)
     - Item aimed at
   * - Start
     - 32.07
     - 12.33 (38.4%)
     - 2.85
     - +29.1
     - \-
   * - No buffers kept from timing-driven global placement (repair buffers)
     - 32.66
     - 12.67 (38.8%)
     - 2.94
     - +17.4
     - repair buffers 4.01 to 4.34
   * - Spare slack given to area and power in every repair (repair buffers)
     - 32.03
     - 12.24 (38.2%)
     - 2.78
     - +28.0
     - repair buffers 4.01 to 3.95
   * - Power recovery after setup repair (cell sizes)
     - 32.07
     - 12.33 (38.4%)
     - 2.85
     - +29.1
     - none, the repair took itself back
   * - A lower price of area against speed (repair buffers)
     - 32.44
     - 12.53 (38.6%)
     - 3.03
     - +32.4
     - within the spread of the start
   * - Top's clock leaves at 90 ps at SS (clock tree)
     - 31.89
     - 12.21 (38.3%)
     - 2.81
     - +39.4
     - clock tree 4.58 to 4.30
   * - Top's clock leaves at 75 ps at SS (clock tree)
     - 31.80
     - 12.17 (38.3%)
     - 2.79
     - +47.2
     - clock tree, total only
   * - Delay cells for hold repair (hold buffers)
     - 31.64
     - 12.19 (38.5%)
     - 2.85
     - +29.1
     - hold 6,263 cells 0.61 to 3,595 cells 0.19
   * - Delay cells, and no tree made later for the tiles (root to gates)
     - 31.61
     - 12.17 (38.5%)
     - 2.84
     - +29.3
     - root to gates 0.87 to 0.85

The same slack of 90 ps at the tile's own tree overflowed the tile's global route by one
track, so the tile keeps 55 ps. The leaves of the top's tree at 90 ps moved power from
the buffers below the gates to those above them, which toggle in every cycle, and came
to 69 ps at the registers. We took 75 ps, with 56 ps at SS, and the delay cells. Both
are in the flow (commit ``ab4e8bd``).

Routed, with both changes (extracted wires, mW):

.. list-table::
   :header-rows: 1

   * - Load
     - R22
     - With both changes
   * - Full load
     - 33.32
     - 32.36
   * - Quarter rate
     - 12.74 (38.2%)
     - 12.38 (38.2%)
   * - Idle
     - 2.88 (8.6%)
     - 2.82 (8.7%)
   * - Top's hold buffers
     - 8,856 cells, 0.83
     - 6,983 cells, 0.32
   * - Top's clock tree
     - 712 cells, 4.40
     - 589 cells, 4.24

What limits it
--------------

Full load misses 30.0 mW by about 2.4 mW. What is left is mostly wire: 8.3 mW of
placement and repair buffers on the spine's buses and the tiles' extract datapath, and
7.3 mW of clock trees over 41,800 gated flops. The attempts on the repair buffers did
not move them beyond the spread of the start, so these buffers are what the timing of
the long buses needs at 941 ps.

The quarter rate stays at 38% of full load and the top's own cells at about 42% of
theirs. About 2.2 mW of the top's power does not scale with load (the clock above the
gates, the ungated branches and the ungated control flops). Round-robin dispatch,
which the requirements set, sends windows to all eight tiles at a quarter rate, so
every tile's root gate stays open most of the time (74% of the full-load root power).
Each change that takes power off the data paths at full load raises the quarter share,
since the non-scaling part then weighs more.

Not done
--------

- No RTL change for power was tried. Release 1.3 was planned as power work in the
  flow, and the time went to the breakdown and the flow attempts above. Gating the top's
  614 control flops or holding the tiles' key mux between lookups is left for a later
  release. Such a change touches logic that the bench sees only through power, so it
  will need new case files or RTL assertions to keep its mutants caught.
- The receive pin registers were not moved ahead on the tree, which would cut their
  hold buffers further. The clock check holds port registers within 30 ps of the mean.
- Power was judged at the tree with estimated wires, and only the last candidate was
  routed and extracted.
