R45: power recovery, third attempt
==================================

R44 met the quarter and idle shares but left full load at 30.93 mW, with the vector
groups costing the tiles as much clock tree as they saved and the SRAM clocks late.
The third attempt took the groups out again and added what R44's breakdown left. Each
step below was laid out and measured at 941 ps like R43 and R44. The run's steps are
named by letter in the table.

A. The vector groups taken out, each context's vector back behind its one gate.
B. The parse settings back on the free clock. Behind the configuration unit's gate they
   launched 38 ps after the mean into the longest wires of the block, to tile 4's
   ``cfg_start_offset``, which A left at -0.6 ps on the top's own views.
C. The SRAMs under the stage gates left as sinks of the tree. The clock-tree stage no
   longer takes them off and hangs them beside a leaf: with the leaf hanging off a gate,
   the SRAMs came 67 ps (A) to 150 ps (R44) after the registers, and as sinks of the
   tree they came within 8 ps.
D. The pin gate's clock moved up the tree after it is built, one buffer at a time, while
   the pin registers lead the registers' mean by at most 35 ps at SS.
E. As D, with the held segment and window gates hung on the pin gate's net. Taken out:
   the hold cells moved to the dispatch's window registers (7,766 in all).
F. The retire and dispatch event counts under their units' control gates, the counters'
   event register behind its own gate, and the top's ``hv0_data`` and ``hv1_data``
   registers loading only with a vector, each port showing its register ANDed with its
   valid flag.
G. As F, with the tile's ``hv_data`` register treated the same way, and the pin gate's
   move also bounded by the core clock's port registers staying within 32 ps of their
   mean. In F the move took two buffers and left those registers 40.9 ps off their mean,
   against the 44 ps of sign-off's clock check.

A flow setting was tried once beside them, to see whether the hold cells followed the
hold margin: at 4 ps instead of 6 the top took 6,629 (run of F's sources without D), so
the margin stays.

Results
-------

.. list-table:: Standard cells at TT, 941 ps, routed netlists (mW), and the top's hold cells
   :header-rows: 1

   * - Step
     - Full
     - Quarter
     - Idle
     - Top's own, quarter share
     - Tiles, full
     - Hold cells, top
   * - R44
     - 30.93
     - 11.07 (35.8%)
     - 2.05
     - 39.9%
     - 14.96
     - 6,865
   * - A
     - 31.06
     - 10.97 (35.3%)
     - 2.34
     - 41.0%
     - 14.81
     - 7,126
   * - C
     - 30.53
     - 10.66 (34.9%)
     - 2.11
     - 40.4%
     - 14.81
     - 6,247
   * - D
     - 30.73
     - 10.78 (35.1%)
     - 2.15
     - 40.7%
     - 14.80
     - 6,059
   * - F
     - 30.23
     - 10.44 (34.5%)
     - 1.93
     - 39.8%
     - 14.80
     - 6,348
   * - G
     - 29.67
     - 10.38 (35.0%)
     - 1.91
     - 39.5%
     - 14.36
     - 5,708

G meets every power target of release 1.3 at 941 ps. The tile's vector register
without its return to zero took the tiles from 14.80 to 14.36 mW, and the top's vector
ports from 1.68 to 1.43 mW of retire registers. The top's clock root, which the new
gates share, moved between 0.82 and 1.23 mW from one layout to the next with no change
aimed at it, as much as any single change here; the top's quarter share in G has
0.5 points in hand.

Flat timing of G (``make flat-timing STAGE=final``): setup +8.6 ps at 888.9 ps, hold
+4.9 ps at FF. The setup path runs from a bank's ``result_tag`` to tile 5's result
fields, and its launch clock behind the new result gate arrives 37 ps after the
registers' mean. Release 1.7 had +34.1 and +7.1 ps.

The pin registers lead the mean by 17.6 ps after the move of one buffer, which took
their hold cells from 3,130 (C) to 1,069, about one a bit. A second buffer was refused
by the port bound. The hold cells left on the receive bus are the derate on the paths
that the pin registers do not share with the reference register, which the port window
does not let the pin registers outrun. From one layout to the next the top's hold cells
moved by 400 to 1,700 with no change aimed at them.

Checks that each newly closing gate is seen to close
----------------------------------------------------

Each was run once on a copy of the RTL with the gate held open, in the ``idle`` and
``workload`` runs of the second bench (``make gate-checks RTL_DIR=... GATE_RUNS="idle
workload"``), and each failed in both:

.. code-block:: text

   bank wake as any queue holding a request:
     lookup_xbar.sv:201: bank wake 1111 against grants 0011
   lane stage clocked for every wave:
     retire.sv:257: lane 1 stage 0 clocked west of its vector's column
   tile vector register clocked in the cycle after a retire:
     prs_tile.sv:311: Assertion failed in ...u_tile.output_gate_after_retire
   dispatch control gate enabled by 1:
     gate prs_tb.dut.u_dispatch.u_control_gate.u_icg.u_gate_watch open on an idle block
   match gate open while the bank pipeline holds a lookup:
     tcam_bank.sv:225: match SRAMs clocked without a lookup, table write or BIST

The last row first passed: no check saw a match gate held open for the pipeline's
cycles, which only power shows. The banks then got assertions of their three stage
gates, stated from the grant and the valid bits, and the same copy failed.

Both benches passed on the RTL of G with the figures of release 1.7 (1,270 packets per
kcycle, a 5-cycle round trip, 197 drops in the mixed run, 16-cycle write response), and
``make gate-checks`` passed in all five runs.
